.. ============================================================
.. base-1.rst : base outline rebuilt with the reg_ack bound
.. ============================================================

===============================================
Run base-1: base outline with the reg_ack bound
===============================================

1. Run
======

The functional SDC gained a ``set_max_delay`` of one ``reg_clk`` period
(4,069 ps) from ``reg_rst_n`` to ``reg_ack`` (specification, section 6.2).
The placement, clock tree, route and ECO stages read that SDC, so the base
outline was rebuilt from them with ``make finish views`` in a build folder
that held run clean-1's synthesis and scan databases. The floorplan was
rebuilt as well, because ``floorplan.tcl`` now takes the outline as a
variable. Every stage ran at 8 threads.

The floorplan, placement and clock tree stages ran with the scripts of
commit 98d6511 and the route with those of 8c96ff4. Both equal those of
commit d85fd7a for these stages, with which the ECO, finish and views
stages ran.

2. Result
=========

Each database was compared, byte for byte, with that of clean-1. All of them
are equal, so the new bound changed no decision of placement, repair, the
clock tree or the router, and the ECO round, which adds neighbouring nets only
after a DRT-1231 stop, ran as in clean-1.

==============  ===========================  ==================================
Stage           Database                     Figures
==============  ===========================  ==================================
floorplan       equal to clean-1's           utilization 50.4% at the floorplan
placement       equal to clean-1's           setup +38.2 ps, hold +24.9 ps
clock tree      equal to clean-1's           setup +1.4 ps, hold +7.2 ps
route           equal to clean-1's           0 violations; extracted setup
                                             +41.5 ps, hold -6.2 ps, 48 slew
ECO             equal to clean-1's           24 cells, 22 nets, 0 violations;
                                             setup +40.3 ps, hold +9.9 ps
==============  ===========================  ==================================

The ECO report:

.. code-block:: text

   Cells new, resized or moved: 24
   Nets whose wires were destroyed: 22 (0 of neighboring cells, 0 named after a DRT-1231 stop)
   Router violations: 0
   After the round, extracted
     slew violations 0, capacitance violations 0
     setup at SS worst 40.3 ps, hold worst 9.9 ps

The route took 67 minutes (08:00 end), the detailed route 50 minutes, and the
ECO 40 minutes with 29 GB of memory. Sign-off of this build is run signoff-5.
