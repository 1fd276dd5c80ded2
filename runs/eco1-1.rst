.. ============================================================
.. eco1-1.rst : first run of ECO 1 on the reduced outline
.. ============================================================

========================================
Run eco1-1: ECO 1 on the reduced outline
========================================

1. Run
======

ECO 1 clears the register port's request hold register with the reset pin
(specification, section 10; ``eco/tfoe_eco1.patch``). The run started from the
reduced outline's final database of release 1.0's clean-checkout build
(commit 830581c), whose stages are unchanged since, and ran the ECO 1 chain
of make as committed in 8f4c76b:

.. code-block:: text

   make OUTLINE=reduced ECO=eco1 SIGNOFF_ARGS="--record -j 6" signoff-outline

That applies the patch to a copy of ``rtl/`` and ``tb/``, synthesizes the
copy (4 minutes), compares the two netlists and writes the edit
(``flow/scripts/eco_patch.py``, 8 seconds), runs the ECO stage
(``flow/scripts/eco1.tcl``, 23 minutes at 8 threads, 28.2 GB), the finish
stage, the GDS and the views, and then the sign-off command.

2. Patch
========

The patch script simulated every net of both netlists on 4,096 random values
of the registers, ports and macro outputs. Of 7,245 registers, one differs:

.. code-block:: text

   Registers compared: 7245
   Registers changed: 1
     u_reg_port/held_request: preset differ (SDFHx1_ASAP7_75t_L u_reg_port/held_request$_SDFF_PP0_ -> DFFASRHQNx1_ASAP7_75t_L u_reg_port/held_request$_DFF_PN0_)
       scan mux on net6523 keeps it after u_reg_port/_009_ in its chain
   Cells added: 4
     u_reg_port/held_request_tie TIEHIx1_ASAP7_75t_L
     u_reg_port/held_request_scan_inv INVx1_ASAP7_75t_L
     u_reg_port/held_request_scan_mux AO22x1_ASAP7_75t_L
     u_reg_port/held_request$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_L
   Cells removed: 1 (0 of them dead after the edit)
     u_reg_port/held_request$_SDFF_PP0_ SDFHx1_ASAP7_75t_L
   Nets added: 3

The next-state function is the start's, so the start's data net feeds the
mux. The clear takes the start net ``reg_rst_sync_n``, which already drives
the ``reg_ack`` gate. The first version of the script held ``test_mode`` at 0
in its simulation and took instead the NOR2 that gives ``stage2_n &
!test_mode``, which holds the flop clear in shift (review finding E6); with
``test_mode`` free, only ``reg_rst_sync_n`` matches.

3. ECO stage
============

The stage takes out 510 fill cells in a window of 8 um and three rows around
the old flop, places the four cells there with every start cell locked and a
site of padding on each side, routes afresh the 9 nets of the patch and the 15
nets of the cells beside the new ones, and fills the window again under new
names. Legalization moved the new cells by 1.3 um in all and no start cell.

.. code-block:: text

   Fill cells removed in the patch window: 510
   Cells added: 4
   Start cells moved in legalization: 0
   Nets routed afresh: 24 (9 of the patch)
   Router violations: 0
   Antenna violations: 0
   Setup at SS worst 20.5 ps, hold worst 22.1 ps at SS and 9.5 ps at FF

The detailed route went from 89 violations after its first iteration to 0, in
17 minutes, and routed clean at its first attempt, with no list of pins.

Release 1.0's reduced ECO round stopped with DRT-1231 on two pins of
untouched nets unless ``flow/eco_reroute_pins.reduced`` named them. Three
causes were tested on release 1.0's databases and none holds:

* New cells next to the stopped pins. The nearest of the round's 44 new
  cells lay 6.6 + 19.7 um and 17.2 + 27.0 um (x + y) from the two stopped
  flops.
* Pins moved to another net by the repair. Both stopped pins were on the same
  nets, with the same drivers, before and after the round, and no load that a
  hold buffer took over lay within 5 um of them.
* Pins without an access point. A fresh ``pin_access`` on the reduced
  outline's routed database gives every standard-cell pin, the two included,
  a preferred access point; the 1,744 pins without one are SRAM pins, which
  have planar access points only.

Run reduced-1 had also found that routing the nets of every cell within half
a micron of a changed cell afresh did not prevent the stop at the same pin,
and that each stop came 25 to 30 minutes into the attempt, during detailed
routing rather than at pin access. So the stops come from the router's
handling of routed nets that the round did not touch, and not from where the
new cells land. The cause was not
found. ECO 1's stage does not rely on an earlier run's pins: it keeps the
new cells off their neighbours by the padding and makes one attempt, so that
a stop fails the stage. In this run it also routed the neighbours' nets
afresh; run eco1-2 dropped that. Release 1.0's stage and its pin list are
unchanged.

4. Clear path
=============

The recovery check at the new flop's clear covers the release of the clear,
which is timed in ``reg_clk`` (3,929.6 ps of slack at SS). The fall of the pin
reaches the flop's output through its clear arc, which the SDC turns on, and
is bounded there by the reset pins' 904.2 ps (``set_max_delay`` to every
register). The worst such path at SS, from the ECO stage's own timing:

.. code-block:: text

   Startpoint: reg_rst_n (input port)
   Endpoint: u_reg_port/acc_wdata[14]$_DFFE_PP_
      1.1    1.1 v reg_rst_n (in)
     32.8   33.9 v input83/Y (BUFx4_ASAP7_75t_L)
     76.7  110.6 ^ u_reg_rst_sync/stage2_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
     13.0  123.6 v u_reg_rst_sync/_4_/Y (NOR2x1_ASAP7_75t_SL)
     37.4  161.0 v u_reg_rst_sync/_5_/Y (AO21x2_ASAP7_75t_SL)
    172.8  333.8 ^ u_reg_port/held_request$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
    ...
    529.6   data arrival time
    884.1   data required time (904.2 ps less 20.1 ps setup)
    354.5   slack (MET)

The held request is therefore clear 333.8 ps after the pin falls at SS, well
inside the 904.2 ps window of the interface description.

5. Sign-off
===========

Sign-off run signoff-7 (``--record -j 6``) passed 28 checks and failed two:

.. code-block:: text

   FAIL  frozen       6 of 8 items passed, 207 s
           fail logic: 43 changes: u_reg_port.acc_addr[0] (its logic differs from u_reg_port.held_request$_DFF_PN0_.QN on), ...
           fail listed: 5 frozen.except names that match no change: u_reg_port/held_request_scan_mux, u_reg_port/held_request_scan_inv, u_reg_port/held_request_tie, FILLER_*, ECO1_FILLER_*
   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 64 (at most 60)
   SIGNOFF FAIL tfoe_reduced_eco1 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, levels, faults, record

The new flop had the patched netlist's name, so the 43 registers that read
the held request saw a register of another name in their logic. The check
counts new gates that change no register's function, and fill, as no change,
so the mux, inverter, tie and fill needed no exception. The stage routed the
neighbours' nets afresh on the theory that the new cells take their access
points, which section 3 found does not explain release 1.0's stops, and the
router then rerouted 64 nets against the target of 60.

Every other check passed, the timing among them (setup +20.0 ps at SS, hold
+9.1 ps at FF), and the own checks passed (utilization 53.33%, growth 0.51%,
SLVT 11.43%, west port registers +3.2 to +43.7 ps and north +15.9 to +24.2
ps). The run recorded its figures in ``runs/signoff.csv``.

6. Fix
======

Run eco1-2 (``runs/eco1-2.rst``) keeps the old register's name for the new
flop, excepts only that register in ``[frozen]``, and routes afresh only the
patch's 9 nets.
