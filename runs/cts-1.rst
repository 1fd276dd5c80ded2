.. ============================================================
.. cts-1.rst : dummy loads and the tree's root
.. ============================================================

=========================================
Run cts-1: dummy loads and the tree root
=========================================

1. Fault
========

The first tree was built on the placed database (setup slack 38 ps,
78,552 cells) with the SS and FF libraries loaded, clock wires estimated
on M5 and a BUFx8 and BUFx12 buffer list. The builder stopped after the
topology was made:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx6_ASAP7_75t_SL.

With SLVT barred it stopped the same way on CKINVDCx5p33_ASAP7_75t_L. Both
masters are in the database, and a one-corner session with the same
database inserts dummy loads without complaint, so the builder looks up
the dummy cell in the second corner's library.

2. Fix
======

The tree is built with ``-dont_use_dummy_load``. The tree that followed
is listed in the first column below.

3. Root at the array's centroid
===============================

The builder puts the root at the centre of the register spread, at
(116.5, 103.7) um, on the same x as the correlator array's centroid at
(117.3, 77.1) um and 27 um north of it. A BUFx12 was then placed at the
centroid ahead of the builder, which built the tree below it. It cost
80 ps of insertion and pushed the ingest registers on the west port out
to 49 ps early, over the 45 ps limit:

.. code-block:: text

   core_clk        7178      326.7      409.4      452.4
   west          75      -49.2       -2.2     49.2    45.0  FAIL
          furthest: u_ingest/beat_point[1]$_SDFF_PP0_ at -49.2 ps

The root buffer was dropped, and the builder's own root is kept. The two
trees, before timing repair and with the SRAM gates off the tree, are
compared below (SS, clock wires on M5).

==============================  ================  ================
Figure                          Builder's root    Root at centroid
==============================  ================  ================
Mean insertion                  330.2 ps          409.4 ps
Insertion range                 276.6 to 355.2    326.7 to 452.4
West port registers             -27.3 to +0.2     -49.2 to -2.2
North port registers            -8.2 to +1.7      -5.6 to +20.0
Latency buffers                 2                 8
==============================  ================  ================

The next run is cts-2.
