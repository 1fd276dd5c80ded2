.. ============================================================
.. eco-1.rst : repair and renaming on the routed database
.. ============================================================

==============================================
Run eco-1: ECO on the routed database
==============================================

1. Attempt
==========

Run signoff-1 left three kinds of miss on the routed database of route-1: a
net named like its driver (ingest_clock_delay_0), 52 pins over the slew
limit on one net of lane 1, and 5 setup endpoints at -1.2 ps behind
``rpt_ready``. An ECO session read the routed database and its SPEF at both
corners, renamed the net, locked every placed cell and ran ``repair_design``
and ``repair_timing -setup -setup_margin 5``:

.. code-block:: text

   Nets renamed apart from instances: 1
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   Nets rerouted: 1

The flow's own timing, on the route's SPEF, saw no setup miss even with a
5 ps margin, where sign-off's fresh extraction saw -1.2 ps.

2. Fault
========

The incremental detailed route stopped at 20% of its first pass on the same
pin as the hold repair of route-2, which the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_conj_product/reference_sum\[11\]$_SDFF_PP0_/SE does not have access point

That pin is on ``scan_en``, whose wires would all have to be destroyed and
routed again to give the router a fresh access pattern there.

3. What was kept
================

The ECO stage (``flow/scripts/eco.tcl``) now only renames nets that share an
instance's name, which changes no wire or cell, and the finish stage reads its
database. The slew and setup misses stay listed in ``signoff/pending``. The
next repair round needs the ``scan_en`` wires destroyed with the touched nets,
or the repair margins raised in the routing stage before a new full route.

4. Later
========

From run clean-1 on, the ECO stage repairs on the routed database whenever a
slew, capacitance, setup or hold miss is left within its margins, and it
routes the nets of every new or moved cell again. After a DRT-1231 stop it
destroys the stopped pin's net as well and starts again. In clean-1 it
buffered the lane-1 net and added 23 hold buffers, and routed them with no
violation (clean-1.rst, section 3).
