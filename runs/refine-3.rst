.. ============================================================
.. refine-3.rst : reduced outline rebuilt, ECO 1 with held nets
.. ============================================================

============================================================
Run refine-3: ECO 1 routed with every other net held
============================================================

1. Run
======

Run refine-2 (``refine-2.rst``) signed off the base outline, the reduced
outline and the speed grade, but ECO 1 missed its target of rerouted nets:
its stage routed the patch's 9 nets afresh, and the detailed router
rerouted 53 more around them (62 against 60). Run refine-3 rebuilds the
reduced outline and lays ECO 1 out again with the router held to the
patch's nets.

The machine of this run was new, with no build of an earlier run on it. The
run started in a clean clone of commit 16e9ab8 under ``/var/cache``, with
``build/`` linked to an empty folder. 16e9ab8 adds check_setup's
single-item lines to the flow's constraint check, which changes an input
of every stage. The steps and the commits pulled into the clone were:

============  ===============================================================
Commit        Step
============  ===============================================================
16e9ab8       ``make -k -j3 scan eco1-synth fast-scan``, then
              ``make -k -j3 build-reduced-final build-fast``
8d07bb9       ECO 1 stage holds every other net (pulled before ECO 1's
              round; changes ECO 1's stage inputs only)
88a9bd9       nets near the new cells are left to the router
0fb5eb8       register-port reset check's simulation limit of 1,200 s
ab9cd7c       nets near the patch's route guides are left to the router
============  ===============================================================

The router on this machine took about twice as long as in run refine-2 (the
reduced outline's route 68.3 minutes against 31.7, its ECO round 39.0 against
19.2). The speed grade's route was stopped while it waited for the pool, so
that ECO 1 could be built and signed off in the session, and neither the
grade nor the base outline was built again.

2. Reduced outline
==================

Every file of the reduced outline up to its final database, and ECO 1's and
the grade's synthesis and the grade's scan, floorplan and placement, were
compared with run refine-2's hash list (``python3 scripts/build_hashes.py
--files ... --check runs/refine-2.sha256``):

* equal: the base scan netlist and database, the reduced outline's
  floorplan, placement and clock-tree databases, its routed DEF and SPEF,
  its ECO SPEF, its final DEF and netlist, ECO 1's synthesis netlists and
  patch, and the grade's synthesis to placement (24 files);
* different: the reduced outline's global-route, route, ECO and final
  databases (4 files).

The databases' wires, cells and parasitics are therefore those of run
refine-2, whose sign-off run signoff-16 passed, but the database files
differ in bytes from its. What differs in them was not found. The base
outline's final database, which the reduced outline's ``[frozen]`` table
starts from, was not built, so the reduced outline was not signed off again.
The reduced outline's round reported, as in run refine-2, +40.8 ps of setup
and +10.0 ps of hold at FF after one clock branch split.

3. ECO 1
========

``flow/scripts/hold_wires.tcl`` gives every routed signal net but the
patch's a special copy of its shapes, detaches its wire, takes off its
guides and clears its pins' chosen access points; the detailed router then
routes only the patch's nets, and the nets are given back their own wires
unchanged. The detailed router's write-back crashed on a held net's pin that
kept its access point from the earlier route, hence the clearing.

The first round (commit 8d07bb9) held all 83,257 other routed nets. It
ended with no router or antenna violation, and in 8.9 minutes at 9.4 GB
against 15.3 minutes and 31.7 GB in run refine-2, but its sign-off run
(stopped after the first 17 checks) failed ``lvs`` on two shorts:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 776 s
         fail shorts: 2 shorts: acc_write to reg_rst_sync_n,
         clknet_leaf_154_core_clk_regs to the inside of
         u_reg_port/held_request$_SDFF_PP0_ to u_registers/_032_

The new cells had been placed over held wires: the router takes special
shapes as fixed and does not check them against the cells' pins and
blockages. The second round (commit 88a9bd9) left to the router every net
with a wire over or within 0.3 um of a new cell, 32 nets, and held 83,225.
It ended with no router or antenna violation, and its sign-off run passed
``lvs`` and ``frozen`` but failed ``routing`` (stopped after 29 checks):

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 2519 s
         fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt:
         net1893 and u_reg_port/net5003 at 198.135 89.466 um,
         net7097 and u_reg_port/net6787 at 198.459 50.389 um

Both are between a patch net's new wire and a held wire, a rule that the
router did not check against the special shapes. A second pass of the
router, with the nets near the patch's new wires left to it, stopped on
the guides made again for nets held in the first pass (DRT-0218, on a small
trial block), so it was not used. The third round (commit ab9cd7c) leaves
to the router, in one pass, every net with a wire within 0.3 um of a new
cell or of the patch's route guides, inside which its new wires lie:

.. code-block:: text

   Nets routed afresh: 9, 6 with wires destroyed
   Nets held as special: 82861, 1462073 shapes
   Nets left to the router near the given boxes: 396
   Cells added: 4
   Start cells moved in legalization: 0
   Router violations: 0
   Antenna violations: 0
   Setup at SS worst 40.8 ps, hold worst 16.9 ps at SS and 10.0 ps at FF

The round took 13.9 minutes at a peak of 11.2 GB. Sign-off's ``frozen``
counted 16 nets rerouted, all among the patch's 9 and the 396 left to the
router, since a held net leaves the round with its own wire.

The first round's own checks also failed ``make reg-reset-eco1-netlist``:
the gate-level simulation went past its limit of 300 s beside the sign-off
run, which had 12 jobs, and was stopped after case d3. The limit is now
1,200 s.

4. Sign-off
===========

Sign-off run signoff-19 judged the third round with ``--record``, at 12
jobs, which wrote ECO 1's figures to ``signoff.csv``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 625 s
   PASS  lvs          7 of 7 items passed, 848 s
   PASS  routing      5 of 5 items passed, 1917 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS tfoe_reduced_eco1: 30 passed; not applicable: antenna, levels, faults, record

==========================================  =====================  ==========================
Figure                                      signoff-19             signoff-17 (run refine-2)
==========================================  =====================  ==========================
verdict                                     SIGNOFF PASS           SIGNOFF FAIL on ``goals``
nets rerouted (at most 60)                  16                     62
cells added, removed, resized, moved        3, 0, 1, 1             3, 0, 1, 1
setup at SS, TT, FF (func)                  +40.8, +153.0,         +40.8, +152.7,
                                            +201.8 ps              +201.9 ps
hold at SS, TT, FF                          +17.4, +16.9, +10.0    +15.5, +16.3, +10.0 ps
port skew at SS, TT, FF (core_clk)          23.1, 19.8, 18.0 ps    22.8, 19.6, 17.8 ps
clock pin slew at TT                        32.0 ps                32.0 ps
worst pin slew at TT                        237.3 ps               not recorded here
static IR drop, power                       1.58%, 64.6 mW         1.58%, 64.6 mW
utilization, growth, SLVT (own check)       54.16%, 0.50%, 10.67%  54.16%, 0.50%, 10.67%
==========================================  =====================  ==========================

Setup and port skew moved by at most 0.3 ps from run refine-2's, and hold
at SS and TT came out 1.9 and 0.6 ps better; the paths of the two runs were
not compared.

5. Own checks
=============

``make eco1-checks`` passed on the third round's netlist: the register-port
reset bench on the patched RTL and on the ECO netlist, its fault run on
release 1.0's RTL (which failed the ``l`` cases and no other), the four-state
run, the scan shift through all 16 chains and its two fault cases (chain 7
with a flop dropped, and the new flop's clear on the NOR2 of finding E6,
each failing its own chain alone). The sign-off step's utilization check,
clock report and model comparison ran with it (section 4).

6. Gate timeline and what was not run
=====================================

The memory gate's record (``python3 scripts/gate_timeline.py
build/.memory/peaks.txt``), router rounds and sign-off runs:

==============================  ========  ======  ======  =====  =======  ====
Stage                           Start     Waited  Length  Claim  Peak     Exit
==============================  ========  ======  ======  =====  =======  ====
route-tfoe_reduced              18:23:50  0.0     68.3    32 GB  29.8 GB  0
eco-tfoe_reduced                19:32:10  0.0     39.0    32 GB  31.0 GB  0
eco-tfoe_reduced_eco1, first    20:13:16  0.0     8.9     32 GB  9.4 GB   0
signoff-tfoe_reduced_eco1       20:36:37  0.0     19.5    30 GB  20.5 GB  143
eco-tfoe_reduced_eco1, second   21:02:59  0.0     8.8     32 GB  10.1 GB  0
signoff-tfoe_reduced_eco1       21:25:53  0.0     48.0    30 GB  23.8 GB  143
eco-tfoe_reduced_eco1, third    22:13:55  0.0     13.9    32 GB  11.2 GB  0
signoff-19                      22:42:33  0.0     44.7    30 GB  22.4 GB  0
==============================  ========  ======  ======  =====  =======  ====

Exit 143 marks the sign-off runs of the first two rounds, stopped once
their ``lvs`` and ``routing`` checks had failed. ``make signoff-eco1`` of
the third round, with the utilization check, the clock report (port
registers within 24.5 ps of the mean against 45.2) and the model
comparison, ended without an error at 23:31. Every other stage claimed 3 GB and peaked under 2.3 GB.

Not run: the base outline and the speed grade past placement, their
sign-off, ``make level-checks`` (which needs every level), and
``make signoff`` from a clean checkout.
