.. ============================================================
.. fast-trial.rst : trial of the tapeout RTL at 813.8 ps
.. ============================================================

=======================================================
Run fast-trial: the tapeout RTL placed at 1228.8 MHz
=======================================================

1. Run
======

Run fast-trial synthesized the tapeout RTL, release 1.0's RTL with ECO 1's
patch alone, at the speed grade's period of 813.8 ps, inserted scan and placed
it on the reduced outline with the released floorplan:

.. code-block:: text

   make fast-trial

The scan stage kept ECO 1's request hold register,
``u_reg_port/held_request$_DFF_PN0_`` (DFFASRHQNx1, no scan twin), behind a
mux on ``scan_en`` at its place in the ``reg_clk`` chain. Chain 15 came out
with 81 flops in release 1.1's order (``scripts/chain_compare.py``). The
placement stages read ``constraints/tfoe_fast.sdc`` ahead of the functional
SDC and ``constraints/tfoe_fast_placed.sdc`` after it, which puts a clock
latency of -60 ps on the 16 macro clock pins and on their clock gates, so
that SRAM address, data and enable paths and the gate enables meet the lead
that the clock-tree stage gives the SRAMs. ``scripts/placed_report.tcl``
wrote the figures below from the placed database.

2. Result
=========

Synthesis gave 81,754 cells and 10,084 um^2, the same count as ECO 1's
synthesis at 904.2 ps, so the ABC period changed no mapping here. Placement
repair met the period with ideal clocks:

.. code-block:: text

   Setup at SS      worst     10.4 ps   total        0.0 ps
   Hold at SS       worst     25.4 ps   total        0.0 ps   ideal clocks
   Hold at FF       worst      7.2 ps   total        0.0 ps   ideal clocks

   Launch -> capture (slack under 50 ps)        Endpoints   Worst ps
   port core_rst_n -> port rpt_valid                    1       10.4
   occasion_combiner -> occasion_combiner              63       16.6
   core_rst_sync -> port rpt_valid                      1       18.0
   port rpt_ready -> report_quantizer                   1       48.8

   Group                          Worst ps    Inside ps
   rpt_ready in                       48.8        288.0
   est_* in                           75.5        351.3
   rpt_valid, rpt_data out            10.4        326.4
   est_ready out                     106.5        320.3
   SRAM inputs and gate enables      215.4            -   960 endpoints

   Cells               78904
   SLVT share          11.66 %
   Cell and tap      10623.4 um2
   Utilization         52.34 %

The worst paths are grouped by cause as follows:

* The reset gate of ``rpt_valid`` (+10.4 and +18.0 ps). The pin's
  ``set_max_delay`` of one core period leaves 363.8 ps to the port, against
  454.2 ps at 904.2 ps, from the reset pin through the synchronizer's clear
  arc and the gate in front of the north output buffer.
* The occasion combiner's rotation and magnitude logic (+16.6 ps, 63
  endpoints within 50 ps), register to register.
* ``rpt_ready`` into the report FIFO's credit and slot enables (+48.8 ps,
  288.0 ps inside the block with the setup time).
* The SRAM inputs and gate enables pass with 215.4 ps to spare after the
  60 ps lead, so the lead costs no SRAM path its budget.

Nothing failed at placement, so the trial shows no path that placement,
sizing and Vt choice cannot meet with ideal clocks. The trial does not see
what the clock tree, hold repair and routing add. On the released tapeout
outline the same report gives 336.7 ps inside the block for ``rpt_ready`` at
placement (+90.5 ps at 904.2 ps), and release 1.1's sign-off found about
410 ps (+19.9 ps). With that growth of about 73 ps the trial's 288.0 ps
would reach about 361 ps, beyond the grade's 336.8 ps, which is the reason
for the report port's output stage in ``eco/tfoe_fast.patch``. No other RTL
change was made.

3. Clock tree on the trial
==========================

The clock-tree stage was run once on the trial's placement to try the port
register group of the grade, and stopped after the tree: 211 port registers
in 140 branches (each register on the ungated tree, or the ingest clock
gate) lay between -1.5 and +21.1 ps of the mean arrival, inside the 25 ps
that moves a branch, so the group moved nothing. A first attempt counted the
ingest clock gate as a port register, because ``est_valid`` ends at its
enable, and centred the gate's own clock pin, which put the registers behind
it 160 ps late. The gate is now left out of the group. A run with a 10 ps
target moved 137 branches and left the registers between -10.8 and +25.9 ps,
so leaf taps cannot centre the north registers more finely than about 10 ps.
