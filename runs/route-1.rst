.. ============================================================
.. route-1.rst : first global and detailed route
.. ============================================================

=======================================
Run route-1: global and detailed route
=======================================

1. Global route
===============

The clock tree database of run cts-3 was routed globally with signals on
M2 to M7, the clock on M4 to M7 and a 0.25 adjustment on every layer.
Pin access took 4 minutes 23 seconds on 5 threads and the global route
11 seconds. No layer overflowed, as the tool's report shows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              787367        218405           27.74%             0 /  0 /  0
   M3             1034975        265566           25.66%             0 /  0 /  0
   M4              792249         60900            7.69%             0 /  0 /  0
   Total          4803393        625289           13.02%             0 /  0 /  0

On global route wires, the clock gating check of lane 4 failed by 15 ps.
That gate sits in the middle band, where the placer spilled part of the
lane, so its enable crosses from the lane's registers. Three cells were
resized. Hold at FF missed by 17.4 ps on 123 endpoints, mostly scan
inputs of the tracking filter, and took 125 hold buffers. The ASAP7
technology LEF has no antenna rules, so ``check_antennas`` found none.

2. Detailed route
=================

Detailed route ran on 5 threads with seed 42 and took 1 hour 6 minutes.
The violations left after each iteration are listed below. The first
iteration's were mostly end-of-line keep-outs on M2.

===========  ==========  ==========
Iteration    Violations  Time
===========  ==========  ==========
0            20,673      22 min 46 s
1            2,233       25 min 43 s
2            1,181       11 min 35 s
3            61          4 min 47 s
4 to 7       7 to 3      37 s
8            0           22 s
===========  ==========  ==========

The routed design has 369,448 um of wire (M2 110,348, M3 160,432, M4
53,451, M5 17,929, M6 26,768 and M7 519) and 807,449 vias. The whole
stage took 84 minutes.

3. Timing
=========

The figures after each step are listed below. The last column is timed
on the extracted SPEF, which was read for each corner.

==============  ==============  ===================  ==================
Check           Global route    After repair         Extracted
==============  ==============  ===================  ==================
Setup at SS     -15.0 ps        +5.0 ps              +22.0 ps
Hold at SS      -17.0 ps        +16.9 ps             +4.0 ps
Hold at FF      -17.4 ps        +6.2 ps              -2.6 ps
Cells           80,237          80,362               80,362
==============  ==============  ===================  ==================

Setup came out 17 ps better on extracted wires than on global route
estimates. Hold at FF came out 9 ps worse, and one endpoint misses:

.. code-block:: text

   Startpoint: scan_in[13] (input port clocked by core_clk)
   Endpoint: u_peak_search/running_value[14]$_DFFE_PP_
                               189.0  189.0   clock network delay (propagated)
                                -2.6   slack (VIOLATED)

The chain head's register sits 42 ps later on the tree than the mean
arrival that the scan input counts from, and the 10 ps hold margin of the
repair on global route wires did not cover the change to extracted
wires. Run route-2 tried a hold repair on the routed database.

4. Clock on extracted wires
===========================

With the route SPEF in place of the estimates, the clock report's
measurement gives the figures below. They confirm the M5 estimate of
run cts-3 and not the platform's 51 ohm/um.

.. code-block:: text

   core_clk        7178      211.6      305.8      343.9
   west          75      -12.0      +21.1     21.1    45.0  PASS
   north        137      -12.0      +10.6     12.0    45.0  PASS

The SRAM clock pins lead their drivers by 74 to 106 ps at SS on these
wires, against 27 to 65 ps estimated at the tree and an aim of 60 ps.
Setup at SS still holds 22 ps, so the extra lead is left.

The SPEF reader reported a node of the ingest gate's delay stage as a
missing pin:

.. code-block:: text

   [WARNING STA-1652] build/flow2/views/tfoe_ss.spef line 1999495, pin ingest_clock_delay_0:8 not found.

The stage's buffer and its output net had the same name, so a node
``ingest_clock_delay_0:8`` reads as a pin of the buffer. The clock tree
stage now names the net ``ingest_gate_clock_N``. The views of this run
were written before that change and carry the clash.

5. Checks
=========

Router violations and antenna violations were both 0 after detailed
route. Utilization after the repair on global route wires was 51.05%
(limit 52%), cell growth from the scan netlist 0.38% and the SLVT share
11.45%.
