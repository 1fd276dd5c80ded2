.. ============================================================
.. cts-2.rst : SRAM clock gates on the register tree
.. ============================================================

=========================================
Run cts-2: SRAM clock gates on the tree
=========================================

1. Cause
========

The builder treats every ICG clock pin as a macro sink and balances the
16 SRAM gates against the registers, so the SRAM clock pins would sit at
the register arrival, and the SRAMs' 55 ps derated hold would be met by
hold buffers on 944 inputs. The stage therefore takes the SRAM gates off
the clock before the tree is built, and afterwards hangs them on the
buffer of the ungated core tree whose arrival puts the SRAM clock pins
60 ps ahead of the mean arrival of the registers that drive their
inputs.

In the first attempt every SRAM gate hung from a latency buffer, and the
SRAM pins led their drivers by only -2 to 25 ps. The wrappers' ICGx1
alone took 156 ps from CLK to the SRAM clock pin at SS:

.. code-block:: text

   u_correlation_store/g_bank[0].u_bank/u_ram  tap delaybuf_0_core_clk/Y  191.1  CLK 228.0  GCLK 384.1  clk 386.2

With the gates sized up to ICGx5 (68 ps) the leads reached 42 to 80 ps,
but the gates now hung from first-level buffers over long wires, and
their clock pins saw up to 150 ps of slew at SS:

.. code-block:: text

   u_correlation_store/g_bank[7].u_bank/u_gate/u_icg CLK slew 150.339539

2. Fix
======

The SRAM gates are ICGx5, and each facing pair of SRAMs gets one BUFx8
placed between its two gates, so the long wire from the tap ends on a
buffer. The tap of each pair is chosen three times, each time with the
measured delay from tap to SRAM pin, and every pair keeps the tap that
came closest to the 60 ps lead. The results at SS are listed below.

=========================  ================  ================  ================
Figure                     ICGx1, one pass   ICGx5 on the tap  ICGx5 and BUFx8
=========================  ================  ================  ================
Lead, correlation store    14.5 to 25.5 ps   41.8 to 52.0 ps   44.4 to 54.6 ps
Lead, snapshot store       -2.1 to 24.9 ps   44.3 to 80.2 ps   26.8 to 64.6 ps
Worst slew at a gate CLK   not measured      150.3 ps          23.1 ps
=========================  ================  ================  ================

The taps are spaced 30 to 40 ps apart in arrival, so a lead closer to
60 ps on every pair would need a delay cell behind the tap. Snapshot
banks 2 and 3 lead by 27 ps, and their write paths take hold buffers
instead.

The next run is cts-3.
