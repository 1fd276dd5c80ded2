.. ============================================================
.. route-2.rst : hold repair on the routed database
.. ============================================================

==========================================
Run route-2: hold repair after routing
==========================================

1. Attempt
==========

Run route-1 left one hold miss at FF on extracted wires, 2.6 ps on the
scan input ``scan_in[13]`` into the peak search chain. A repair session
read the routed database with the route SPEF for both corners, locked
every placed cell, and ran ``repair_timing -hold -hold_margin 5``. It
found two endpoints and added two buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
       final |       0 |       2 |            0 |    +0.0% |   6.003 |   0.000 | u_occasion_combiner/real_by_181[0][57]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 2 hold buffers.

The wires of the new buffers' nets were destroyed, the global route was
finished incrementally, and the detailed router was started on 5
threads.

2. Fault
========

The router stopped 15 minutes in, at 20% of its first iteration, on a
pin that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_conj_product/reference_sum\[11\]$_SDFF_PP0_/SE does not have access point

3. Next step
============

The repair is not part of the flow, and the hold miss stays open. Two
ways are left. The repair can be run again with the wires of the nets
on every pin without an access point destroyed as well, or with every
wire destroyed and the guides kept. Or the hold margin of the repair on
global route wires in ``route.tcl`` can go from 10 to 15 ps, which needs
a full route of about 85 minutes.

The figures of the routed database are those of run route-1.

==============================  ==============  ==============
Figure                          route-1         route-2
==============================  ==============  ==============
Hold at FF, extracted           -2.6 ps         not reached
Hold buffers added              125             2
Router violations               0               stopped
==============================  ==============  ==============
