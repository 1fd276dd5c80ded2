.. ============================================================
.. clean-1.rst : make signoff from a clean checkout
.. ============================================================

==========================================
Run clean-1: every stage from a checkout
==========================================

1. Run
======

``make signoff`` ran in a fresh clone with ``build/`` linked to an empty
folder, 8 threads a stage and no home folder. The clone was made at commit
eb51092. While placement was running, the clone was brought to commit 006feba,
which changed only ``cts.tcl``, ``route.tcl``, ``eco.tcl`` and a new density
script, none of which had run yet. Every stage therefore ran as 006feba has it.
The whole target took 2 hours 26 minutes (8,770 s).

=================  ==========  ===========================================
Stage              Time        Result
=================  ==========  ===========================================
synthesis          4 min       81,753 cells
scan               less than   16 chains
                   1 min
floorplan          2 min
placement          4 min       database equal, byte for byte, to place-4's
clock tree         4 min       setup +1.4 ps, hold +7.2 ps (as cts-3)
route              75 min      0 violations; detailed route 50 min
ECO                21 min      24 cells, 22 nets routed again, 0 violations
finish and views   9 min
sign-off           35 min      verdict below
own checks         2 min       scan shift, four-state, utilization, clocks
=================  ==========  ===========================================

The stage times add up to 157 minutes, 11 more than the measured length of
the whole target. They were not kept with the log's time stamps, so which of
them is long is not known.

The placed database equals that of place-4, so synthesis, scan, the floorplan
and placement repeat exactly. The clock tree gave the figures of cts-3.

2. Causes found in signoff-3
============================

**Port budgets.** Run signoff-3 saw -1.2 ps at ``rpt_ready`` where the flow
saw +22 ps. The port delays count from the mean clock arrival at the
registers, and the SDC takes that mean when it is read. The routing stage read
the SDC before the SPEF, so the mean came from a netlist without wire loads. A
session on route-1's database timed the same path both ways:

.. code-block:: text

   SDC, then SPEF:            450.0000  732.9095 v input external delay    21.9857 slack (MET)
   SPEF, SDC, SPEF again:     450.0000  756.1011 v input external delay    -1.2058 slack (VIOLATED)

Every stage now reads the SDC after the parasitics that it times on, and reads
the parasitics once more for the SDC's loads. An early mean also made the
input ports look early for hold, so the flow had put four hold buffers on
``rpt_ready``. Two are left.

**Slew.** The 52 pins over the slew limit are the loads of ``net5713``, a
net of 104 pins in lane 1 driven by the placement buffer ``place5713``
(BUFx10). Its slew on global route wires was below the 20% margin that the
routing stage now keeps, yet the extracted slew was 409 ps. The ECO round
buffers it on the extracted SPEF.

3. Route and ECO
================

Global route used 13.0% of the resources and had no overflow. The detailed
route took 50 minutes and reached 0 violations after iteration 6 (20,750,
2,214, 1,148, 34, 2, 2, 0). The figures of the flow's own timing are listed
below, in functional mode. After the ECO, the stage reports the worse of the
two hold corners only.

================  ============  ============  ==========  ==========
Check             Global route  After repair  Extracted   After ECO
================  ============  ============  ==========  ==========
Setup at SS       -15.0 ps      +27.2 ps      +41.5 ps    +40.3 ps
Hold at SS        +10.6 ps      +13.2 ps      -6.2 ps     >= +9.9 ps
Hold at FF        +3.4 ps       +6.2 ps       -0.3 ps     >= +9.9 ps
Slew violations   -             -             48          0
================  ============  ============  ==========  ==========

The ECO stage found 48 slew violations and hold under its 10 ps margin. It
locked every placed cell and ran ``repair_design`` and ``repair_timing``. Only
the new cells moved in legalisation. The tool's lines:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 20 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   Cells new, resized or moved: 24
   Nets whose wires were destroyed: 22 (0 named after a DRT-1231 stop)
   Router violations: 0

The incremental detailed route stopped on no pin. The retry after a DRT-1231
stop (``flow/scripts/eco.sh``) was run afterwards on route-1's database, with
4 threads. Its first attempt stopped on DRT-1231 at
``u_conj_product/reference_sum[11]$_SDFF_PP0_/SE``, as in run eco-1. The second
attempt destroyed ``scan_en``'s wires as well, and routed clean in about an
hour with about 28 GB of memory. An earlier try of the same retry ran beside
clean-1's detailed route, and the kernel stopped it for want of memory. The
figures below are the flow's own, and that database was not given to
sign-off.

.. code-block:: text

   Routed database, route SPEF
     slew violations 53, capacitance violations 0
     setup at SS worst -1.2 ps, hold worst 7.6 ps
   Cells new, resized or moved: 25
   Nets whose wires were destroyed: 32 (1 named after a DRT-1231 stop)
   Router violations: 0
   After the round, extracted
     slew violations 0, capacitance violations 0
     setup at SS worst 12.0 ps, hold worst 10.0 ps

4. Sign-off
===========

The sign-off run inside ``make signoff`` failed on three checks. Nothing
failed under the pending rows for slack and slew, so those rows themselves
failed. The record check failed as well, because setup had moved from the
recorded -1.2 ps to +40.6 ps:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row tfoe:electrical:*: remove the row
   FAIL  slack        39 of 40 items passed
         fail pending/setup/func/SS: nothing fails under the pending row tfoe:slack:setup/func/SS: remove the row
   FAIL  record       18 of 19 items passed
         fail setup_slack_ns: 0.040559, recorded as -0.001169 (within 0.0181)
   SIGNOFF FAIL tfoe (not signed off): 26 passed; failed: slack, electrical, record

The project's own checks in the same target all passed: scan shift (16
chains), four-state, utilization and clocks. The two rows and the row for this
run were then removed from ``signoff/pending``. Run signoff-4 ran every check
again on the same build with ``--record``, which renewed ``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tfoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are listed below.

==============================  ==================  ==================
Figure                          signoff-3           signoff-4
==============================  ==================  ==================
Setup at SS, func               -1.2 ps             +40.6 ps
Setup at TT and FF, func        -                   +150.9 and +206.5 ps
Hold at FF (worst corner)       +7.6 ps             +9.9 ps
Pins over the slew limit        52                  0
Power on the workload           64.5 mW             64.5 mW
Static IR drop                  1.17%               1.16% (8.1 mV)
Port skew                       34.6 ps             35.0 ps
Cell area                       10,652.5 um^2       10,649.3 um^2
Wire length                     369,449 um          369,500 um
==============================  ==================  ==================

The sign-off DRC ran on 89 of the die's 441 windows, which is its default
sample. The worst setup path is the one that failed before. It now has two
hold buffers on the port and a later reference register:

.. code-block:: text

   Startpoint: rpt_ready (input port clocked by core_clk)
   Endpoint: u_report_quantizer/slot_data[1][4]$_DFFE_PP_
                    0.0184    0.0006    0.3069 ^ u_occasion_combiner/odd_sum_real[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.4500    0.7569 v input external delay
        1    0.5298    0.0088    0.0220    0.7798 v hold6733/Y (BUFx2_ASAP7_75t_L)
        1    0.5910    0.0089    0.0209    0.8008 v hold6728/Y (BUFx2_ASAP7_75t_L)
                                           1.0864   data arrival time
                                           1.1269   data required time
                                           0.0406   slack (MET)

The worst hold path is a scan link inside the occasion combiner, at FF:

.. code-block:: text

   Startpoint: u_occasion_combiner/spectrum_imag[3][15]$_DFF_P_
   Endpoint: u_occasion_combiner/spectrum_imag[3][16]$_DFF_P_
                       0.0218    0.0001    0.1842 v u_occasion_combiner/spectrum_imag[3][16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1743   data required time
                                           0.0099   slack (MET)

5. Own checks
=============

The utilization script and the clock report gave the figures below, on the
final and the routed database.

.. code-block:: text

   utilization            51.04%    52.0%  PASS
   cell growth             0.35%    15.0%  PASS
   SLVT share             11.47%    32.0%  PASS
   west          75      -11.7      +21.2     21.2    45.0  PASS
   north        137      -11.7      +10.9     11.7    45.0  PASS

The density map of the placed database (``make density-map``) gave a densest
10 um bin of 64.7%, no bin over 70%, and 32.5% in the north band above the
macros.
