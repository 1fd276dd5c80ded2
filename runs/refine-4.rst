.. ============================================================
.. refine-4.rst : speed grade with the port registers' own buffers
.. ============================================================

=================================================================
Run refine-4: speed grade laid out with port buffers on the tree
=================================================================

1. Run
======

In run refine-2 the project's clock report on the speed grade's ECO
database put ``u_report_quantizer/read_pointer``, a north port register,
42.1 ps after the mean clock arrival against its limit of 40.7 ps, so
``make signoff-fast`` ended in an error although sign-off run signoff-18
passed (40.36 ps against 40.69). Run refine-4 finds the cause, changes the
ECO round (commit 3718685) and lays the grade out again from its clock-tree
database to sign-off.

The run used the clone of run refine-3 under ``/var/cache`` (commit
ab9cd7c) and its build, in which the grade's synthesis, scan, floorplan,
placement and clock tree had been built at commit 16e9ab8 and equal run
refine-2's by hash. From ab9cd7c to 3718685 only ``flow/scripts/eco.tcl``
changed among the grade's stage inputs; it was copied into the clone after
the grade's route stage had started and before its ECO round. The steps:

.. code-block:: text

   make GRADE=fast OUTLINE=reduced GRADE_BUILD=build/tfoe_fast route
   make build-fast              (ECO round, second round, finish, views)
   make signoff-fast SIGNOFF_ARGS=--record SIGNOFF_JOBS_tfoe_fast=12 MEMORY_SIGNOFF_12=30
   make fast-checks             (beside the sign-off run)
   make OUTLINE=reduced eco     (the reduced outline's round with the new script, section 6)

2. Cause
========

The clock-tree stage's port group (``flow/scripts/cts.tcl``) centres the
port registers on the mean arrival by hanging their branches on the tree
driver whose arrival fits. On the grade it hung 27 of the report
quantizer's north registers on ``clknet_5_29_0_core_clk_regs``, a net of
the fifth tree level that also drives 10 clock buffers. On the tree
stage's placement estimates, read with a probe script on the clock-tree
database, 16 of them had 65 to 69 ps of clock slew at SS, 32 to 42 um from
the net's BUFx12, at +12.7 to +14.5 ps of the mean.

Once routed, the ECO round's sink-slew split (finding G8) put the slow
registers of such a net behind a BUFx8 in series. That buffer delays them
by its own delay, about 41 ps with 27 registers on it, so the registers
that the port group had centred moved late by as much. In run refine-2
``read_pointer`` came out at +42.1 ps behind the split. The split acts on
every level; on the reduced outline's routed database of run refine-3 the
same detection finds one slow register, which is not a port register
(section 6).

3. Change
=========

Commit 3718685 gives the slow port registers of a net on the ungated tree a
buffer of their own (``flow/scripts/eco.tcl``). The buffer is first put in
series, which gives its delay to its registers while its new net has no
wire, and then hung on the ungated tree at the point, a driver or a sink
pin of a tree net, whose arrival on the routed wires plus that delay
centres the registers on the mean, with 0.1 ps added for every um from the
point to the buffer, as the clock-tree stage chooses its taps. The other
slow registers keep the buffer in series, and the round reports the port
register furthest from the mean before and after it.

4. Speed grade
==============

The route stage took 75.6 minutes at a peak of 30.3 GB. Its routed DEF and
SPEF equal run refine-2's, and its global-route and routed databases differ
in bytes, as the reduced outline's did in run refine-3. The report equals
run refine-2's: setup +12.4 ps at SS, hold +7.3 ps at FF, no router,
antenna, slew or capacitance violation.

The first ECO round (35.9 minutes, 31.3 GB) reported:

.. code-block:: text

   port register furthest from the mean at SS: -18.8 ps (u_peak_search/meas_quality\[1\]$_SDFFCE_PP0P_)
   Port registers split from clknet_5_14_0_core_clk_regs: 1 on u_core_rst_sync/clknet_5_14_0_core_clk_regs_port_split9810,
     hung on clknet_5_10_0_core_clk_regs at clkbuf_leaf_179_core_clk_regs (centre +4.7 ps, in series -3.8 ps, buffer 28.9 ps, 0.6 um from the point)
   Port registers split from clknet_5_28_0_core_clk_regs: 1 on clknet_5_28_0_core_clk_regs_port_split9811,
     hung on clknet_5_23_0_core_clk_regs at clkbuf_leaf_138_core_clk_regs (centre -0.0 ps, in series +10.9 ps, buffer 31.8 ps, 107.9 um from the point)
   Port registers split from clknet_5_29_0_core_clk_regs: 27 on clknet_5_29_0_core_clk_regs_port_split9812,
     hung on clknet_5_21_0_core_clk_regs at clkbuf_5_21_0_core_clk_regs (centre +6.0 ps, in series +21.2 ps, buffer 41.1 ps, 98.3 um from the point)
   Clock branches split for sink slew: 0 in series, 0 registers; 3 of port registers, 29 registers
   Router violations: 0
   Antenna violations: 0
   Extracted, port register furthest from the mean at SS: +37.8 ps (u_report_quantizer/read_pointer$_SDFFE_PP0P_)
   After the round, extracted
     slew violations 0, capacitance violations 0
     setup at SS worst 12.2 ps, hold worst -14.9 ps

The hold miss started the second round (35.9 minutes, 31.3 GB), which
split nothing, added 25 hold buffers and ended with no router or antenna
violation at +12.2 ps setup and +10.1 ps hold, the furthest port register
at +37.3 ps.

The choice's own estimate missed the extracted figure by about 31 ps: it
put the 27 registers' centre at +6.0 ps, and ``read_pointer`` came out at
+37.3. The estimate times the buffer's new nets as having no wire, so it
leaves out the 98.3 um from the chosen point and the wire to the 27
registers; the same estimate put the buffer in series at +21.2 ps, where
run refine-2 measured +42.1. The 0.1 ps per um that the choice adds for
distance did not keep it from a far point.

5. Sign-off and own checks
==========================

Sign-off run signoff-20 (``--record``, 12 jobs, 47.8 minutes at a peak of
23.5 GB) wrote the grade's figures to ``signoff.csv``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1372 s
   PASS  frozen       4 of 4 items passed, 588 s
   PASS  routing      5 of 5 items passed, 1957 s
   SIGNOFF PASS tfoe_fast: 30 passed; not applicable: antenna, levels, faults, record

==========================================  =====================  ==========================
Figure                                      signoff-20             signoff-18 (run refine-2)
==========================================  =====================  ==========================
verdict                                     SIGNOFF PASS           SIGNOFF PASS
setup at SS, TT, FF (func)                  +12.2, +102.7,         +12.2, +102.6,
                                            +147.3 ps              +147.2 ps
hold at SS, TT, FF                          +14.7, +13.3, +9.7 ps  +14.7, +13.3, +9.5 ps
port skew at SS, TT, FF (core_clk)          36.1, 29.7, 26.5 ps    40.4, 31.5, 27.2 ps
port skew limit                             40.69 ps               40.69 ps
clock pin slew at TT                        44.2 ps                44.0 ps
static IR drop, power                       0.94% (6.6 mV),        0.94%, 72.0 mW
                                            72.0 mW
utilization, growth, SLVT (own check)       54.42%, 0.99%, 11.28%  54.42%, 0.98%, 11.28%
==========================================  =====================  ==========================

The register furthest from the mean is still ``read_pointer``, now behind
the port buffer. ``make signoff-fast`` ended without an error: after the
sign-off run it ran the utilization check, the project's clock report on
the ECO database and the model comparison, all passed:

.. code-block:: text

   west          75       -8.0       +9.2      9.2    40.7  PASS
   north         38      -11.9      +37.3     37.3    40.7  PASS
   scan          30      -18.6       +8.4     18.6    40.7  PASS
   CLOCK REPORT PASS

``make fast-checks`` passed: the scan shift through every chain of the
final netlist and its fault cases, chain 15 against the base scan netlist's
and its fault case, the four-state run, the register-port reset bench and
the pins against ECO 1's list (222 pins). The grade's ``[frozen]`` table
starts from ECO 1's final database of run refine-3.

6. Reduced outline's round with the new script
==============================================

The ECO round's script is an input of every level's ECO stage. A probe that
runs the new script's detection and stops before any change found, on the
reduced outline's routed database of run refine-3, one slow register on
``clknet_4_2__leaf_core_clk_regs`` and no slow port register, so that round
splits as before. ``make OUTLINE=reduced eco`` then ran the whole round with
the new script on that database (40.3 minutes). It split the one register
in series, reported the port register furthest from the mean at -24.3 ps
before and -24.5 ps after the round, and ended at +40.8 ps setup and +10.0
ps hold. Its ECO database and SPEF equal run refine-3's byte for byte
(``python3 scripts/build_hashes.py --files tfoe_reduced/eco/tfoe_eco.odb
tfoe_reduced/eco/tfoe_eco.spef --check runs/refine-4.sha256``: 2 of 2
equal), so the reduced outline's final database, and ECO 1, which starts
from it, are those of the present flow. The base outline was not routed on
this machine, and its round was not run with the new script.

7. Gate timeline and what was not run
=====================================

==============================  ========  ======  ======  =====  =======  ====
Stage                           Start     Waited  Length  Claim  Peak     Exit
==============================  ========  ======  ======  =====  =======  ====
route-tfoe_fast                 00:57:43  0.0     75.6    32 GB  30.3 GB  0
eco-tfoe_fast                   02:13:59  0.0     35.9    32 GB  31.3 GB  0
eco-again-tfoe_fast             02:49:57  0.0     35.9    32 GB  31.3 GB  0
signoff-tfoe_fast               03:41:06  0.0     47.8    30 GB  23.5 GB  0
eco-tfoe_reduced                04:33:47  0.0     40.3    32 GB  30.9 GB  0
==============================  ========  ======  ======  =====  =======  ====

Not run: ``make signoff`` from a clean checkout. On this machine the
router's rounds alone, which take turns in the pool, come to about 6.5
hours for the four levels: the grade's route and two ECO rounds 147
minutes and the reduced outline's route and round 107 (measured here and in
run refine-3), ECO 1's round 14, and the base outline's route and round
about 120 (25.0 and 29.1 minutes in run refine-2 on a machine whose router
was about 2.2 times as fast). With synthesis, the stages before routing and
four sign-off runs of 45 to 57 minutes, the run would take about 9 to 10
hours, more than one working session on this machine. The base outline was
not built, and the reduced outline and ECO 1 keep the layouts and sign-offs
of runs refine-2 and refine-3.
