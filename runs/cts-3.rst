.. ============================================================
.. cts-3.rst : west port registers and the legalization order
.. ============================================================

==========================================
Run cts-3: west port registers
==========================================

1. Fault
========

With the SRAM branches of run cts-2 in place, the west port failed the
clock report (SS, clock wires on M5):

.. code-block:: text

   west          75      -45.1       -0.9     45.1    45.0  FAIL
          furthest: u_ingest/beat_point[1]$_SDFF_PP0_ at -45.1 ps

2. Cause
========

The early registers are the ingest skid registers in the west column.
Their gate hangs from the first level of the builder's gate tree, and
the ingest tree under it is three levels deep, so they arrive ahead of
the lane and combiner trees. Measured step by step, the earliest west
register was 11.5 ps ahead of the mean after the tree, 28.0 ps after the
SRAM branches loaded the taps, and 45.1 ps once the tree buffers were
legalized, which moved them by up to 10 um.

3. Fix
======

The tree is now legalized straight after it is built, and every arrival
is measured on legal positions. After the SRAM branches are hung, BUFx8
stages go in front of the ingest gate, at most two, until the earliest
west register is within 25 ps of the mean. One stage was added:

.. code-block:: text

   Earliest west port register 25.8 ps ahead of the mean
   Earliest west port register 11.8 ps ahead of the mean

4. Result
=========

The stage took 4 minutes on 6 threads. The figures of the clock tree
database are listed below, with clock wires estimated on M5.

==============================  ================  ================
Figure                          Before            After
==============================  ================  ================
Setup at SS                     +10.0 ps          +1.4 ps
Hold at SS                      +14.4 ps          +7.2 ps
Hold at FF                      +4.9 ps           +9.4 ps
Hold buffers                    699               669
Mean insertion, core_clk        346.7 ps          356.9 ps
West port registers             -45.1 to -0.9     -10.9 to +27.1
North port registers            -4.3 to +24.1     -10.9 to +17.4
Cells                           80,266            80,237
SLVT share                      11.5%             11.5%
Utilization                     51.03%            51.03%
==============================  ================  ================

The reg_clk buffers lie between 0.901W and 0.955W, inside the east
pocket.

5. Open
=======

``scripts/clock_report.tcl`` estimates clock wires with the platform's
51 ohm/um, not M5's 19. On this database it then reads a mean insertion
of 408.0 ps and fails the west port:

.. code-block:: text

   west          75      -35.0      +55.2     55.2    45.0  FAIL
          furthest: u_ingest/beat_data[20]$_SDFF_PP0_ at +55.2 ps

Which of the two estimates holds is settled only on the extracted,
routed database.
