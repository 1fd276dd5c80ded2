.. ============================================================
.. refine-1.rst : every level laid out from the fits on A
.. ============================================================

============================================================
Run refine-1: every level from the RTL with the fits on A
============================================================

1. Run
======

Commit 5f0c378 changes the peak search, whose parabolic fits now use the fit
amplitude A = floor(sqrt(Sr^2 + Si^2)) of the peak and its four neighbours in
place of the search magnitude M (specification, section 3.7). Every
netlist changes with it, so run refine-1 lays every level out afresh from a
clean clone of that commit, with ``build/`` linked to an empty folder under
``/var/cache``, on the machine of 15 cores and 47 GB. It ran the stage
targets of ``make signoff`` one level at a time, so that each level is
signed off as soon as it is built, with the memory gate sharing the pool
between them:

.. code-block:: text

   make -k -j3 scan eco1-synth fast-scan
   make build-reduced-final; make build-eco1; make signoff-eco1 SIGNOFF_ARGS=--record
   make build-reduced; make signoff-reduced SIGNOFF_ARGS=--record
   make build-fast; make signoff-fast SIGNOFF_ARGS=--record
   make build-base; make signoff-base SIGNOFF_ARGS=--record

The three lines of levels ran side by side from 04:55 UTC, the base outline
20 minutes after the others. The base outline's line was stopped at 06:07,
after its clock tree, while its route waited for the pool, so that the
router's rounds of the tapeout level and the speed grade would end within
the session. Its route, ECO round, views and sign-off are still to run.

2. Synthesis and scan
=====================

Synthesis of the RTL sources gives 83,746 cells and 10,356.3 um^2, 272 um^2
more than the RTL before the change (10,084.1 um^2): the peak search grew
from 576.4 to 785.5 um^2 and the occasion combiner from 2,117.0 to
2,187.2 um^2. The speed grade's copy gives 83,910 cells and 10,392.3 um^2 at
813.8 ps. Scan insertion stitched 7,623 flops on the base netlist and 7,725
on the grade's, each with 81 in the ``reg_clk`` chain. The synthesis and scan
hashes are in ``refine-1.sha256``, and a development checkout's base
synthesis of the same RTL equals them.

3. Placement and clock tree
===========================

The placed report and the clock-tree stage gave the figures below (SS
setup, hold the worst of SS and FF; hold at placement on ideal clocks).

===================  ============  ============  ============  =====================  ============  ============
Level                Placed setup  Placed hold   Utilization   Cell and tap area      Tree setup    Tree hold
===================  ============  ============  ============  =====================  ============  ============
``tfoe``             +55.3 ps      +23.4 ps      50.7%         10,892.8 um^2          +7.7 ps       +7.3 ps
``tfoe_reduced``     +51.8 ps      +24.7 ps      53.1%         10,896.0 um^2          +39.5 ps      +7.8 ps
``tfoe_fast``        +5.0 ps       +23.1 ps      53.3%         10,974.9 um^2          +0.3 ps       +9.1 ps
===================  ============  ============  ============  =====================  ============  ============

The grade's port registers lay between -8.3 and +28.5 ps of the mean clock
arrival on the west port and between +5.3 and +21.3 ps on the north port,
against 40.7 ps (``scripts/clock_report.tcl`` on the tree's database).

4. Route and ECO rounds
=======================

Both routes ran at 14 threads with no global-route overflow and ended with
no router or antenna violation. The figures are the flow's own, on the
extracted routed database and after the ECO round.

=========================================  ====================  ====================
Figure                                     ``tfoe_reduced``      ``tfoe_fast``
=========================================  ====================  ====================
global route, setup after repair           +15.5 ps              -5.0 ps
routed, setup                              +36.6 ps              -2.6 ps
routed, hold (worst of SS and FF)          -1.2 ps               +3.8 ps
routed, slew violations                    0                     20
ECO round, setup                           +36.5 ps              +10.8 ps
ECO round, hold                            +9.7 ps               +7.5 ps
ECO round, cells new, resized or moved     20                    46
ECO round, nets rerouted                   246                   51
route, minutes (gate)                      42.3                  43.0
=========================================  ====================  ====================

The grade's routed worst path runs inside the conjugate product (from
``k1[43]`` to ``rounded_imag[13]``, -2.6 ps), with a capture clock 65 ps
earlier than the launch; the round's setup repair took it to +10.8 ps, and it
split three clock branches (19 registers) for clock slew. The reduced
outline's round stopped once on DRT-1231 at
``u_sequencer/subcarrier[1]$_SDFFE_PP0P_/SI`` and routed clean at its second
attempt with that pin's net routed afresh. Both attempts also routed afresh
the nets of the two pins in ``flow/eco_reroute_pins.reduced``, which name
release 1.0's stops on cells that this netlist keeps. Whether this layout
needs them was not tested.

ECO 1's round on the reduced outline's final database replaced
``u_reg_port/held_request`` under its name and added the scan mux's AO22 and
inverter and a tie cell, routed 9 nets afresh and ended with no router or
antenna violation at +36.9 ps setup and +9.7 ps hold (FF), at its first
attempt. It waited 64 minutes for the pool behind the grade's route and ECO
round.

5. Own checks
=============

``make eco1-checks`` and ``make fast-checks`` passed, each fault case
failing as it should: the register-port reset bench on ECO 1's RTL and on
both final netlists, the four-state runs, the scan shift through all 16
chains of ECO 1's and the grade's final netlists, chain 15 of the grade
against the base scan netlist's (81 flops in its order), and the grade's
pins against the committed list of ECO 1. ``make pin-compare-eco1`` on the
built lists of the reduced outline and ECO 1 passed (222 pins). The LEF and
pin list of the reduced outline, ECO 1 and the grade equal the committed
views byte for byte. The checks that need the base outline's final netlist
or pin list were not run.

6. Sign-off of the speed grade
==============================

Sign-off run signoff-13 (``make signoff-fast SIGNOFF_ARGS=--record``,
6 jobs, 07:41 to 08:14 UTC) failed one item of the ``clocks`` check and
passed the 28 others that apply:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1026 s
         fail port_skew/func/SS/core_clk: 0.046476 ns (at most 0.04069),
         u_conj_product/k3[19]$_SDFF_PP0_/CLK at 0.3375, mean 0.291;
         1 of 141 port registers over
   SIGNOFF FAIL tfoe_fast (not signed off): 28 passed; failed: clocks;
   not applicable: lock, antenna, levels, faults, record

The register is the last flop of scan chain 0, so it launches ``scan_out[0]``
and counts as a port register in functional mode. The clock-tree stage
groups only the registers of the west and north ports, and the project's
clock report checks only those two (75 and 38 registers, within -5.2 and
+38.5 ps of their mean), so nothing placed the scan-out registers near the
mean. The same item passed at TT (38.8 ps) and FF (35.0 ps). The fix belongs
in the clock-tree stage's port group and in the clock report, which should
take every register that the sign-off command counts as a port register of
``core_clk``; it changes a stage that every level shares, so it is left to
the next run of all levels. The ``lock`` check was not applicable because
the clone had no lock beside it, and ``record`` wrote the grade's rows of
``runs/signoff.csv`` without comparing them.

The figures of the run, against the limits of the grade, are given below.

=========================================  ==============================  ==============
Figure                                     Value                           Limit
=========================================  ==============================  ==============
setup, SS, TT and FF (func)                +10.8, +102.9, +148.5 ps        not negative
hold, SS, TT and FF                        +24.6, +16.1, +7.5 ps           not negative
port skew of ``core_clk``, SS, TT, FF      46.5, 38.8, 35.0 ps             40.69 ps
clock slew at TT                           37.9 ps                         60 ps
static IR drop                             0.94% (6.6 mV) at 72.0 mW       3%
DRC, LVS, router violations                0, clean, 0
line and branch coverage                   99.5%, 98.5%                    90%
mutants, all and control                   28 of 30, 18 of 20              85%, 70%
utilization (own check)                    54.47%                          56%
cell growth from the scan netlist          1.16%                           15%
SLVT share                                 11.14%                          32%
=========================================  ==============================  ==============

7. Sign-off of ECO 1
====================

Sign-off run signoff-14 (``make signoff-eco1 SIGNOFF_ARGS=--record`` at 3
jobs, beside signoff-13, with the pool's budget raised to 42 GB for the two,
07:50 to 08:48 UTC) failed three items of the ``clocks`` check and passed the
28 other checks that apply:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1354 s
         fail port_skew/func/SS/core_clk: 0.048248 ns (at most 0.04521),
         u_peak_search/freq_half_den[1]$_DFFE_PP_/CLK at 0.2524, mean 0.3006;
         2 of 240 port registers over
         fail slew/func/TT: 110.69 ps (at most 60),
         u_conj_product/reference_real_digits[17]$_SDFF_PP0_/CLK; 1 of 7627 pins over
         fail slew/shift/TT: the same pin
   SIGNOFF FAIL tfoe_reduced_eco1 (not signed off): 28 passed; failed: clocks;
   not applicable: lock, antenna, levels, faults, record

``u_peak_search/freq_half_den[1]`` is the first flop of scan chain 12, which
takes ``scan_in[12]``, so the cause of the port skew is that of section 6.
``u_conj_product/reference_real_digits[17]`` sits at x = 13.9 um on the leaf
net ``clknet_4_2__leaf_core_clk_regs`` (18 pins), whose BUFx12 lies at
x = 82.0 um. The ECO round that buffers such sinks (``CLOCK_SINK_SLEW``)
runs only on the speed grade. ECO 1 holds the reduced outline's clock tree
(``frozen``), so the reduced outline has the same pin. Its ECO targets
passed: 3 cells added, none removed, 1 resized and 1 moved, 60 nets rerouted
(limit 60), clean at the first attempt.

=========================================  ==============================  ==============
Figure                                     Value                           Limit
=========================================  ==============================  ==============
setup, SS, TT and FF (func)                +36.9, +154.3, +204.5 ps        not negative
hold, SS, TT and FF                        +24.5, +13.9, +9.7 ps           not negative
port skew of ``core_clk``, SS, TT, FF      48.2, 35.3, 28.0 ps             45.21 ps
clock slew at TT                           110.7 ps on one pin             60 ps
static IR drop                             1.57% (11.0 mV) at 64.6 mW      3%
DRC, LVS, router violations                0, clean, 0
line and branch coverage                   99.5%, 98.7%                    90%
mutants, all and control                   29 of 30, 18 of 20              85%, 70%
utilization (own check)                    54.17%                          56%
cell growth from the scan netlist          0.53%                           15%
SLVT share (own check)                     10.66%                          32%
=========================================  ==============================  ==============

8. Gate timeline and what was not run
=====================================

The memory gate's record (``python3 scripts/gate_timeline.py
build/.memory/peaks.txt``) gives the router's rounds below; every other
stage claimed 3 GB and peaked under 2.3 GB.

==========================  ========  ======  ======  =====  =======
Stage                       Start     Waited  Length  Claim  Peak
==========================  ========  ======  ======  =====  =======
route-tfoe_reduced          05:04:54  0.0     42.3    32 GB  29.9 GB
eco-tfoe_reduced            05:47:13  0.0     28.3    32 GB  30.9 GB
route-tfoe_fast             06:15:30  50.7    43.0    32 GB  30.0 GB
eco-tfoe_fast               06:58:33  0.0     22.4    32 GB  31.4 GB
eco-tfoe_reduced_eco1       07:21:09  64.4    18.0    32 GB  32.3 GB
==========================  ========  ======  ======  =====  =======

ECO 1's round peaked at 32.3 GB, above its 32 GB claim. Not run: the base
outline's route, ECO round, views and sign-off; the reduced outline's
sign-off; the pin comparison of the two outlines, the scan-shift and
four-state runs on the base final netlist, and the hash list of every level
(``make build-hashes-record``).
