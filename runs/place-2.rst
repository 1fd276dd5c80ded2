.. ============================================================
.. place-2.rst : die side after the move to 7 lanes
.. ============================================================

=====================================
Run place-2: die side at 7 lanes
=====================================

1. Fault
========

The first placement at 7 lanes kept the die side of the 8-lane netlist,
W = 211.68 um. Timing was met (27 ps of setup slack), but the floorplan
check failed:

.. code-block:: text

         planned 48.0%, placed 47.9% with taps, cell growth -1.9%
   FAIL  utilization at the planned value
           scan netlist fills 48.0% of the notched core, not 50%

The scan netlist had shrunk from 11,438 to 10,612 um^2, and the
floorplan report gave the side that the 50% rule now asks for:

.. code-block:: text

   W by the 50% rule       207.30 um

2. Fix
======

W is 207.36 um, the next multiple of the row height. The regions and
macro rows of the plan still fit, as the table below shows.

===========================  ===============  ===============
Item                         Needed (um)      At 207.36 (um)
===========================  ===============  ===============
Snapshot block height        87.36            0.44W = 91.24
Correlation row height       42.0             0.22W = 45.62
Correlation row width        111.6            0.586W = 121.51
===========================  ===============  ===============

The next run is place-3.
