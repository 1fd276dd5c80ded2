.. ============================================================
.. eco1-2.rst : second run of ECO 1 on the reduced outline
.. ============================================================

==========================================
Run eco1-2: ECO 1 with the fixes of eco1-1
==========================================

1. Run
======

Run eco1-2 made the two fixes of run eco1-1 (``runs/eco1-1.rst``, section 6)
and ran the ECO 1 chain of make again on the same start, the reduced
outline's final database of release 1.0's clean-checkout build, as committed
in 0e4836f:

.. code-block:: text

   make OUTLINE=reduced ECO=eco1 finish views
   make OUTLINE=reduced ECO=eco1 SIGNOFF_ARGS="--release -j 6" signoff-outline

The patched synthesis and the patch script's comparison were unchanged. The
new flop now takes the old register's name,
``u_reg_port/held_request$_SDFF_PP0_``, and the stage routes afresh only the
patch's 9 nets.

2. ECO stage
============

.. code-block:: text

   Fill cells removed in the patch window: 510
   Cells added: 4
   Start cells moved in legalization: 0
   Nets routed afresh: 9
   Router violations: 0
   Antenna violations: 0
   Setup at SS worst 20.5 ps, hold worst 22.1 ps at SS and 9.5 ps at FF

The stage took 23 minutes at 8 threads with a peak of 28.1 GB. The detailed
route went through 74, 56, 55, 6, 6 and 0 violations in 17 minutes and routed
clean at its first attempt, with no list of pins. The clear path of the new
flop is as in eco1-1: the held request is clear 331.7 ps after the pin falls
at SS, and the worst path through the clear, to
``u_reg_port/acc_wdata[14]``, arrives at 527.5 ps against the bound's
884.1 ps (356.6 ps of slack).

The built LEF abstract and pin list equal those of the reduced outline of
release 1.0, byte for byte, and were committed as ``views/tfoe_reduced_eco1.*``.

3. Sign-off
===========

Sign-off run signoff-8 (``--release -j 6``) passed every check but the
goals:

.. code-block:: text

   FAIL  goals        7 of 9 items passed, 0 s
           fail cells_moved: 1 (at most 0)
           fail cells_resized: 1 (at most 0)

The cell targets had been written for eco1-1's naming, in which the new flop
was a cell added and the old one a cell removed. Under the old name the same
flop counts as one cell resized and moved, and the scan mux and tie as three
cells added, with none removed. The patch is the same four cells, so the
targets were restated in those terms before the next run: at most 3 added,
none removed, and at most 1 resized and 1 moved. ``[frozen]`` placement still
holds every other start cell in place, since only the replaced register is
excepted. The nets target of 60, set before eco1-1, was kept.

Sign-off run signoff-9 (``--release -j 6``) on the same build passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 194 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tfoe_reduced_eco1: 31 passed; not applicable: antenna, levels, faults

Nothing was left unrun. The window of the interface description rests on
the sign-off timing of the new clear. ``constrained`` finds no unconstrained
endpoint in either mode and notes that ``reg_rst_n`` is timed by its
``set_max_delay`` alone, and ``slack`` gives the new flop's clear as the
worst removal path of every corner:

.. code-block:: text

   removal/func/SS  pass  0.054753 ns (at least 0), u_reg_rst_sync/stage2_n$_DFF_PN0_/QN to u_reg_port/held_request$_SDFF_PP0_/RESETN
   removal/func/TT  pass  0.034919 ns (at least 0), u_reg_rst_sync/stage2_n$_DFF_PN0_/QN to u_reg_port/held_request$_SDFF_PP0_/RESETN
   removal/func/FF  pass  0.025953 ns (at least 0), u_reg_rst_sync/stage2_n$_DFF_PN0_/QN to u_reg_port/held_request$_SDFF_PP0_/RESETN

The figures, against the reduced outline of release 1.0, are listed below.

==============================  ======================  ======================
Figure                          ``tfoe_reduced`` (1.0)  ``tfoe_reduced_eco1``
==============================  ======================  ======================
Setup at SS, TT and FF, func    +20.2, +133.5,          +19.9, +135.4,
                                +194.9 ps               +194.6 ps
Hold at SS, TT and FF           +22.5, +16.0, +9.0 ps   +22.5, +16.4, +9.1 ps
Power on the workload           64.5 mW                 64.5 mW
Static IR drop                  1.12% (7.8 mV)          1.12% (7.8 mV)
Port skew, clock skew           40.2, 79.8 ps           40.1, 79.5 ps
Cells placed, cell area         80,504, 10,666 um^2     80,507, 10,666 um^2
Coverage, lines and branches    99.5%, 98.1%            99.5%, 98.1%
Mutants caught                  29 of 30, 18 of 20      97%, 90%
Cells added, removed            -                       3, 0
Cells resized, moved            -                       1, 1
Nets rerouted                   -                       52
==============================  ======================  ======================

The own checks in the same command passed: utilization 53.33% (limit 56%),
growth 0.51%, SLVT 11.43%, port registers +3.2 to +43.7 ps west and +15.9 to
+24.2 ps north, and the SS model within 2.4 ps of flat timing
(``make model-compare``). ``make eco1-checks`` passed on this build: the
register-port reset bench on the patched RTL and on the ECO netlist, its
fault run on release 1.0's RTL (the nine ``l`` cases fail and no other), the
four-state simulation of the patched RTL, and the scan shift through all 16
chains of the ECO netlist with its two fault cases, chain 7 with a flop
dropped and the new flop's clear moved to the NOR2 of finding E6, each of
which fails its own chain alone. ``make pin-compare-eco1`` finds every pin
equal to the reduced outline's.

4. Register port before and after
=================================

The cells of the request hold register in the reduced outline's final
netlist and in ECO 1's are listed below.

==============================  ================================  ==========================================
Cell                            Release 1.0                       Release 1.1 (ECO 1)
==============================  ================================  ==========================================
``held_request$_SDFF_PP0_``     SDFHx1, D, SI and SE              DFFASRHQNx1, D from the scan mux, RESETN
                                                                  on ``reg_rst_sync_n``, SETN on the tie
``held_request_scan_mux``       -                                 AO22x1: scan_en and the chain's previous
                                                                  flop, inverted scan_en and the old D net
``held_request_scan_inv``       -                                 INVx1 on the scan_en net of the old SE pin
``held_request_tie``            -                                 TIEHIx1
==============================  ================================  ==========================================

5. Not run
==========

No clean-checkout ``make signoff`` of the three levels ran to its end (the
plan and its length are in ``memory.rst``), so release 1.1 is not recorded.

