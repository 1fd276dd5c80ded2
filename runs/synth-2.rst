.. ============================================================
.. synth-2.rst : cell count of the full RTL at 8 lanes
.. ============================================================

=====================================
Run synth-2: cell count at 8 lanes
=====================================

1. Result
=========

Synthesis at SS with LVT and SLVT gave 88,237 cells and 10,876 um^2,
against the plan's estimate of 50,000 cells. The cells of each unit are
listed below, from ``build/tfoe/synth/unit_cells.rpt``.

======================  ========  ===========
Unit                    Cells     Area (um^2)
======================  ========  ===========
correlator_array        52,473    6,395.5
occasion_combiner       16,816    2,117.0
conj_product            6,352     808.6
peak_search             4,680     573.5
tracking_filter         3,789     468.9
report_quantizer        836       109.4
ingest                  828       120.2
snapshot_store          709       69.3
sequencer               550       69.3
reg_port                495       64.9
correlation_store       349       34.9
registers               308       38.8
reset synchronizers     30        4.7
top level               22        1.6
Total                   88,237    10,876.3
======================  ========  ===========

SLVT cells were 17.6% of the total. The lanes take 6,560 cells each, and
the occasion combiner is over twice its estimate of 7,000.

2. Decision
===========

``LANES`` went to 7, the accepted value nearest to 50,000 cells. The
8-lane netlist was still placed once (run place-1) and met timing with
52 ps to spare.
