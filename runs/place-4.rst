.. ============================================================
.. place-4.rst : placed base outline at 7 lanes
.. ============================================================

=====================================
Run place-4: placed base outline
=====================================

1. Setup
========

The run took the 7-lane RTL through every stage to detailed placement
with ``make place``, at W = 207.36 um. Timing is at SS (0.63 V, 100 C)
with the 5% derates, the SRAMs' 10% and 27 ps of setup uncertainty, on
ideal clocks and wires estimated from placement. The stage times on 8
threads are listed below.

=============  ==========  ===========================================
Stage          Time        Database
=============  ==========  ===========================================
synth          4 min 45 s  ``build/tfoe/synth/1_synth.odb``
scan           9 s         ``build/tfoe/scan/tfoe_scan.odb``
floorplan      85 s        ``build/tfoe/floorplan/tfoe_floorplan.odb``
global-place   230 s       ``build/tfoe/place/tfoe_global.odb``
place          79 s        ``build/tfoe/place/tfoe_place.odb``
=============  ==========  ===========================================

2. Results
==========

The placed figures are listed below, from ``place.rpt`` and
``floorplan.rpt``.

==================================  ==============
Figure                              Value
==================================  ==============
Cells, synthesis                    81,753
Scan flops                          7,241 in 16 chains (15 x 477 or 478, 81)
Cells, placed                       78,552
Worst setup slack                   +38.2 ps
Total negative slack                0
Worst hold slack, ideal clocks      +24.9 ps
SLVT share                          11.7%
Utilization, floorplan              50.4%
Utilization, placed                 49.9%
Global route overflow               0
==================================  ==============

Removing the synthesis buffers before placement took more area than
repair added back, so the placed cells are 1.9% smaller than the scan
netlist. Global routing used 28% of M2 and under 7% of M4 to M7.

The worst setup paths are listed below. No endpoint fails, so the
report of failing paths by unit is empty.

==========================================================  ===========
Path                                                        Slack (ps)
==========================================================  ===========
core_rst_n to rpt_valid, through the reset synchronizer     +38.2
u_core_rst_sync stage to rpt_valid, core_clk                +61.6
occasion_combiner magnitude (absolute_real to mag_values)   +74.8
occasion_combiner rotation (sin_code to rotated_real)       +76.0
reg_req to the register port's held address, reg_clk        +1,892.5
==========================================================  ===========

The reset gate on rpt_valid is the tightest path. The core reset
synchronizer sits by core_rst_n on the south edge, at (127, 1) um, and
its output runs about 170 um to the rpt_valid gate by the north edge
and 130 um to the est_ready gate by the west edge.

All 81 reg_clk flops lie in the east pocket, east of 0.886W. The grid
has 30 VDD straps on M5 over the 167 um from the snapshot block to the
array's east edge, and 5 over the remaining 40 um.

The floorplan check passed all eight items, and ``make early`` gave
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passed.

3. Not checked
==============

Hold was seen on ideal clocks only. The shift-mode constraints were
read by the early run, but the flow repairs against the functional
ones, with scan_en and test_mode left free.
DRC, antennas, IR drop and the clock tree belong to later stages.
