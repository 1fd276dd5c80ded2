.. ============================================================
.. signoff-1.rst : first sign-off run on the routed base outline
.. ============================================================

==================================================
Run signoff-1: first sign-off of the routed block
==================================================

1. Run
======

The routed database of run route-1 (W = 207.36 um, ``LANES`` = 7, clock tree
of run cts-3) was finished with fill cells, streamed to GDS and judged by
``signoff run signoff/tfoe.toml`` with every check. This was not a ``make
signoff`` from a clean checkout: the stages were run one at a time, and the
clock tree script was changed after cts-3 (see section 3), so a rebuild from
the committed scripts gives a slightly different database.

The tool's verdict line was:

.. code-block:: text

   SIGNOFF FAIL tfoe (not signed off): 18 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, parasitics, slack, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

2. Results
==========

The checks and their outcome are listed below.

=============  =========  ======================================================================
Check          Result     Figure or first failing item
=============  =========  ======================================================================
lock           pass
design         pass
bench          pass       occasion 45,359 cycles, report latency 45,422, 19 passes
coverage       pass       lines 99.5%, branches 98.1%
mutants        pass       90% of all, 90% of control
size           pass       81,753 synthesized cells
placement      pass       80,362 placed cells, 10,652 um^2 of cells
macros         pass
grid           pass
routing        pass       0 router violations, 369,449 um of signal wire
drc            pass       0 violations beyond a stock block's markers
lvs            pass
corners        pass
clocks         pass       insertion 285 ps at SS, skew 78 ps, port-register skew 34.6 ps
sdc            pass
constrained    pass
exceptions     pass
goals          pass       report latency margin 1,646 cycles
electrical     fail       52 pins over the 320 ps slew limit, worst 382 ps at SS, in lane 1
slack          fail       setup -1.2 ps at SS (5 endpoints, rpt_ready to the report FIFO);
                          removal -38.2 ps in shift mode at SS (core_rst_n to the reset
                          synchronizer)
parasitics     fail       1 of 81,269 nets without parasitics: ingest_clock_delay_0
rtl            error      the written netlist has a net and an instance of the same name,
                          ingest_clock_delay_0, which Yosys refuses
equiv          error      same cause as rtl
structure      error      same cause as rtl
crossings      error      same cause as rtl
gatesim        error      same cause as rtl
power          error      same cause as rtl
ir             error      same cause as rtl
record         error      no row in runs/signoff.csv yet
=============  =========  ======================================================================

Hold at FF in functional mode was +7.6 ps, at SS +23.7 ps. Utilization as
the tool measures it (over the core box, notch included) was 45.7%.

3. Cause and fix
================

The clock tree stage adds two delay buffers ahead of the ingest clock gate to
bring the west port registers toward the mean arrival. In cts-3 the buffer and
the net it drives had the same name. The Verilog netlist that sign-off writes
is then illegal, and the SPEF node of that net is read as a pin of the
buffer, so the net has no parasitics. Every check that reads the netlist
failed to start. The clock tree script now gives the net a name of its own.
On a copy of the database with that net renamed, structure, crossings and
equiv passed.

The slew misses sit on one high-fanout net in lane 1, and the setup miss on
the report FIFO's write enable, both within reach of an ECO on the routed
database. The removal miss is in shift mode only: the tester drives
``core_rst_n`` with no minimum delay, and the reset synchronizer's clock
arrives 285 ps after the pin. A delay on the reset input path is needed, since
the flow repairs hold in functional mode only.
