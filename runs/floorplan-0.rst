.. ============================================================
.. floorplan-0.rst : notch rail and pin edge faults
.. ============================================================

=====================================
Run floorplan-0: notch rail and pins
=====================================

1. Setup
========

The floorplan and placement scripts were first run on a development
netlist that had the block's full port list, the 16 SRAM wrappers and
about 74,000 cells of arithmetic, while the RTL top level was still
being written. The netlist is not kept. W was 190.08 um, then
198.72 um.

2. Faults
=========

The power grid check stopped the floorplan stage. The rail that lay on
the south edge of the notch was cut off from the grid:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.540um, 123.651um) - (0.648um, 123.669um), layer: M1.
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_455_1_5146/VSS at location (25.542um, 123.660um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The routing blockage over the notch starts on that rail's center line, so
pdngen dropped every via onto it, and its taps and end caps hung from it
alone.

Once placed, the floorplan check failed every pin:

.. code-block:: text

   FAIL  pins on their sides and spans
           core_clk at (120.06, 0.00) is off the south span 0.60W to 0.90W

``place_pin`` takes the location as the pin center, so each pin reached
0.12 um outside the die.

3. Fix
======

The row just below the notch now starts at the notch's east edge, as
the notch rows do, so the last rail west of it lies one row lower and
meets the straps. Pins are placed with ``-force_to_die_boundary``.

The outcome is listed below.

=====================================  ==============  ==============
Item                                   Before          After
=====================================  ==============  ==============
VSS shapes off the grid                4               0
Pins on their edge                     0 of 222        222 of 222
=====================================  ==============  ==============

The development netlist missed timing by 390 ps in its own arithmetic,
so its timing was not looked at.
