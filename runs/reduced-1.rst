.. ============================================================
.. reduced-1.rst : first build of the reduced outline
.. ============================================================

==========================================
Run reduced-1: the reduced outline
==========================================

1. Run
======

The reduced outline was built with ``make OUTLINE=reduced`` into
``build/tfoe_reduced``, from the base outline's scan netlist, at 8 threads a
stage. The floorplan keeps the notch, the rows, the macros, their halos, the
straps' positions and every north, west and south pin of the base outline,
and moves the east edge in to 199.065 um, 0.96W rounded down to the 1 nm
manufacturing grid. The east pins keep their y and their order on the new
edge. The floorplan, placement, clock tree and route stages ran with the
scripts of commit 98d6511, which equal those of d85fd7a for these stages.

2. Floorplan to route
=====================

The figures below are the flow's own, at SS with functional constraints. The
placement report divides by 0.895 times the die's width squared, a formula of
the base outline, so its utilization (54.2%) overstates the reduced figure.
Over the reduced notched core, 0.855 W^2, the placed database holds 52.3%
(``scripts/check_floorplan.tcl``).

===========  ====================  ==================================================
Stage        Time                  Result
===========  ====================  ==================================================
floorplan    2 min                 52.8% of 0.855 W^2 with taps and macros
placement    6 min                 setup +23.0 ps, hold +20.8 ps, 78,597 cells,
                                   no global route overflow
clock tree   5 min                 setup +3.4 ps, hold +18.1 ps at SS, +9.2 ps at FF,
                                   80,417 cells
route        67 min                0 violations after 6 iterations; detailed route
                                   49 minutes, 28.2 GB at its peak
===========  ====================  ==================================================

The placement density map of the reduced database has its densest 10 um bin
at 64.4% and none over 70%. The north band holds 14,162 cells on 34.9% of its
sites, against 13,210 on 32.5% in the base outline.

The route stage's own timing:

================  ============  ============  ==========
Check             Global route  After repair  Extracted
================  ============  ============  ==========
Setup at SS       -19.0 ps      +13.0 ps      +20.2 ps
Hold at SS        +13.2 ps      +19.3 ps      +1.9 ps
Hold at FF        +4.2 ps       +4.7 ps       -0.2 ps
Slew violations   -             -             21
================  ============  ============  ==========

The 21 slew misses are the loads of one net in lane 1, as in the base outline,
up to 331 ps against the 320 ps limit.

3. ECO
======

The ECO round repairs the slew net and hold under its 10 ps margin with one
buffer and 43 hold buffers. Its incremental detailed route then stopped on
DRT-1231, a pin without an access point, on nets that the round had not
touched. The stops, in order:

==========  =====================================================  ==========  =============================
Attempt     Pin                                                    Net pins    Script
==========  =====================================================  ==========  =============================
1           ``u_correlator_array/g_lane[2].u_lane/k3[17]/SE``      36          touched nets only
2           ``u_correlator_array/g_lane[6].u_lane/term_valid/SI``  23          the pin's net added
3 (new)     ``u_correlator_array/g_lane[2].u_lane/k3[17]/SE``      36          neighbors' nets in the
                                                                               first attempt
==========  =====================================================  ==========  =============================

Each attempt took about 25 to 30 minutes up to the stop. Adding the nets of
every cell within half a micron of a changed cell to the first attempt did not
prevent the stop at the same pin, and raised the router's first-pass
violations from 226 to 1,655. The ECO script therefore adds those nets only
after a DRT-1231 stop (commit d85fd7a). An attempt that read the script while
it was being rewritten stopped on a Tcl error and is not counted.

The run went on from the routed database with the committed script. Its first
attempt stopped at the same scan-enable pin and its second at the same scan
input. The third attempt, with both pins' nets and the nets of 489 cells next
to changed ones destroyed, routed clean in about 35 minutes:

.. code-block:: text

   Routed database, route SPEF
     slew violations 21, capacitance violations 0
     setup at SS worst 20.2 ps, hold worst -0.2 ps
   Cells new, resized or moved: 44
   Nets whose wires were destroyed: 533 (489 of neighboring cells, 2 named after a DRT-1231 stop)
   Router violations: 0
   Antenna violations: 0
   After the round, extracted
     slew violations 0, capacitance violations 0
     setup at SS worst 20.7 ps, hold worst 9.5 ps

The three attempts together took about 100 minutes, and each of them needs
about 28 GB, so the ECO of the reduced outline is the longest stage of a
rebuild. A first attempt that reroutes the two pins' nets from the start
would save about an hour; the pins come from this run and are not known to
the flow ahead of it.
