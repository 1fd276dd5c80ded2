.. ============================================================
.. integration.rst : TFOE integration notes
.. ============================================================

==========================
TFOE integration notes
==========================

1. Design
=========

The TFOE is one flat ASAP7 block, ``tfoe``, with 16 SRAM macros, a core clock
of 1105.92 MHz, a 245.76 MHz register port and full scan. It is delivered in
two outlines that are placed and routed from the same scan-inserted netlist.
The base outline ``tfoe`` goes to the chip floorplan review. The reduced
outline ``tfoe_reduced`` gives an east strip of the block to the channel
decoder tile and goes to tapeout. Both have the same ports, logic, macros,
rows and supply pins, and differ in the east edge, the east pins and the
grid's straps in the east strip.

Release 1.1 is ECO 1 on the reduced outline, ``tfoe_reduced_eco1``, and is
the one for tapeout. It changes the register port's reset (section 6) by four
cells placed beside the old request flop, and keeps the reduced outline's
outline, pins, placement and clock tree. The base outline stays at release
1.0.

The function, the port protocols and the registers are specified in the
TFOE specification and in the TFOE ports and registers document. This note
covers what the chip needs to place, connect, time and power the block.

2. Outlines
===========

2.1 Coordinates
---------------

The die is a square of side W = 207.36 um with a notch at its northwest
corner, 0.30W wide and 0.35W tall. The base outline keeps a strip from 0.96W
to W that holds only the east pins and their wires. The reduced outline moves
the east edge to 0.96W, rounded down to the 1 nm grid, and has no strip. The
coordinates of both outlines are listed below in um from the die's southwest
corner, as ``flow/scripts/floorplan.tcl`` builds them and the final databases
hold them.

=================  ===================================  ===================================
Item               tfoe (base)                          tfoe_reduced
=================  ===================================  ===================================
Die                0, 0 to 207.360, 207.360             0, 0 to 199.065, 207.360
Core               0.540, 0.540 to 206.820, 206.820     0.540, 0.540 to 199.044, 206.820
Rows               x from 0.540 to 199.044              x from 0.540 to 199.044
Notch              0, 134.730 to 62.208, 207.360        0, 134.730 to 62.208, 207.360
East strip         199.044, 0 to 207.360, 207.360       none
Use                chip floorplan review                tapeout
=================  ===================================  ===================================

The rows, the macros and the M7 straps lie west of x = 199.044 in both
outlines. In the base outline the strip is a hard placement blockage, but the
grid also places a VSS and a VDD strap on M5 in it (x from 205.980 to
206.292) and runs the M6 straps out to them. The reduced outline has neither,
and its M6 straps end at x = 197.916.

2.2 Notch
---------

The notch is kept for the front end's sample buffer. It is a placement
blockage and a routing blockage on every layer of the block, and it holds no
cell, strap or pin. The straps of the three westmost M7 pairs end 0.072 um
below its south edge.

The abstract (``views/tfoe.lef`` and ``views/tfoe_reduced.lef``) gives the
bounding box as SIZE and obstructs M1 to M7 over the block less the notch, as
two rectangles: the band below the notch across the full width, and the part
east of the notch above it. M8 and the layers above are free over the whole
block, and the notch is free on every layer. The ASAP7 technology LEF defines
no OVERLAP layer (its definition is commented out), and OpenROAD drops the
obstructions that follow an undefined layer in a macro, so the abstract holds
no OVERLAP shapes. A placement check that works from SIZE, such as OpenROAD's
``check_placement``, therefore reports a cell placed in the notch as an
overlap with ``tfoe``. The chip places the sample buffer there as a fixed
instance and must accept that report for it alone.

3. Pins
=======

Every signal pin lies on an outer edge of the block and none on the notch
edges. The pins of each edge are spread evenly over a span, in the order of the
table below. Pins on the west and east edges are M4 shapes 0.240 um deep and
0.024 um wide, and pins on the north and south edges are M5 shapes of the same
size turned by 90 degrees.

=====  ==================================================  =====  =====================  ====
Edge   Ports, from the low end of the span                 Layer  Span (um)              Pins
=====  ==================================================  =====  =====================  ====
West   est_valid, est_ready, est_side, est_data            M4     y 10.368 to 124.416    74
North  rpt_valid, rpt_ready, rpt_data                      M5     x 72.576 to 186.624    34
East   reg_clk, reg_rst_n, reg_req, reg_write, reg_addr,   M4     y 20.736 to 165.888    78
       reg_wdata, reg_ack, reg_rdata, reg_irq
South  core_clk, core_rst_n, scan_en, test_mode, scan_in,  M5     x 124.416 to 186.624   36
       scan_out
=====  ==================================================  =====  =====================  ====

The position of every pin is given in the pin lists ``views/tfoe.pins`` and
``views/tfoe_reduced.pins``, with its direction, edge and layer. A position
is the middle of the pin's side on the outline, in um from the die's
southwest corner. In the reduced outline the east edge moves in by 8.295 um,
from x = 207.360 to 199.065. The east pins move with it and keep their y and
their order, and every west, north and south pin keeps its exact position and
layer. ``make pin-compare`` checks this on the two lists.

4. Clocks
=========

The clocks enter on the south edge (``core_clk``) and the east edge
(``reg_clk``) and are asynchronous to each other. Both run at 10 ns in scan
shift. The core tree is rooted near the correlator array, and the
``reg_clk`` tree stays in the east pocket between 0.886W and 0.96W. The clocks
are listed below with their insertion delay from the pin to the registers at
SS on extracted wires, from release 1.0.

=========  ==========  =========  ==============================  ==============================
Clock      Period      Outline    Insertion at SS                 Port registers against the
                                                                  mean arrival
=========  ==========  =========  ==============================  ==============================
core_clk   904.2 ps    base       306.3 ps mean, 212.2 to 344.8   west -12.2 to +21.3 ps,
                                  ps over 7,178 registers         north -12.2 to +10.4 ps
core_clk   904.2 ps    reduced    311.4 ps mean, 214.4 to 355.1   west +3.3 to +43.8 ps,
                                  ps over 7,178 registers         north +15.8 to +24.6 ps
reg_clk    4069.0 ps   base       114.9 ps mean, 111.7 to 117.3   -
                                  ps over 83 registers
reg_clk    4069.0 ps   reduced    114.9 ps mean, 112.7 to 118.0   -
                                  ps over 83 registers
=========  ==========  =========  ==============================  ==============================

The timing models carry the insertion in their arcs, from the clock pin. The
port budgets of section 5 count from the mean clock arrival at the block's
registers, so the chip's tree must bring ``core_clk`` to the block's pin that
much ahead of the registers on the far side of the west and north ports, or
take the difference out of those ports' outside budget.

5. Port budgets
===============

The budgets of the functional mode (``constraints/func.sdc``) are listed
below. Each outside delay is the share of the cycle that the logic outside the
block takes, counted from the mean clock arrival at the block's registers.
Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 5 fF. The
minimum outside delay is 0 on every port.

=====================================  ====  ==========  ====================
Ports                                  Dir   Clock       Outside delay (ps)
=====================================  ====  ==========  ====================
est_valid, est_data, est_side          in    core_clk    360
est_ready                              out   core_clk    360
rpt_ready                              in    core_clk    450
rpt_valid, rpt_data                    out   core_clk    450
reg_req, reg_write                     in    reg_clk     1,830
reg_addr, reg_wdata                    in    reg_clk     1,830
reg_ack, reg_rdata, reg_irq            out   reg_clk     1,830
scan_in[14:0], scan_out[14:0]          both  core_clk    450
scan_in[15], scan_out[15]              both  reg_clk     450
=====================================  ====  ==========  ====================

The reset pins are asynchronous. Each is bounded to 904.2 ps into its reset
synchronizer, and ``core_rst_n`` to 904.2 ps through the port gate to
``est_ready`` and ``rpt_valid``. The path from ``reg_rst_n`` to ``reg_ack``
is bounded to one ``reg_clk`` period (4,069 ps), of which the outside takes
``reg_ack``'s 1,830 ps. ``scan_en`` and ``test_mode`` must be 0 in functional
mode. In shift mode (``constraints/shift.sdc``) both clocks run at 10 ns,
``scan_en``, ``test_mode`` and both reset pins are held at 1, and every port
has 2,000 ps outside.

6. Resets
=========

Each clock domain has its own reset pin, active low. It must stay low for at
least three cycles of its clock, 2.7 ns for ``core_rst_n`` and 12.2 ns for
``reg_rst_n``. No port accepts a transfer while the logic behind it is in
reset. What each reset does at the ports is listed below.

============  ==========================================================  ==================================================
Reset         At the ports                                                Inside
============  ==========================================================  ==================================================
core_rst_n    ``est_ready`` and ``rpt_valid`` fall with the pin, so no    every core register is reset, the set in flight
              transfer completes at or after the edge where reset is      and the report FIFO are dropped, and every filter
              applied. A register request that meets the reset has the    state becomes invalid
              outcome given in the TFOE ports and registers document,
              section 3. A set can start in the first cycle in which
              ``est_ready`` is high.
reg_rst_n     ``reg_ack`` falls with the pin. In release 1.1 no request   the core keeps running; a write already taken by
              first sampled more than 904.2 ps after the fall is          the core completes intact or does not happen
              executed; in release 1.0 one first sampled at either of
              the two ``reg_clk`` edges after the fall can be. A
              request that is high when the reset ends is taken as a
              new request.
============  ==========================================================  ==================================================

The gates on ``est_ready``, ``rpt_valid`` and ``reg_ack`` close with the pin
and open again on the second rising edge of the clock after the pin rises. The
reset ends on the fourth rising edge after the pin rises, where the internal
reset is released (TFOE specification, section 6.2). ``est_ready`` can rise on
the next ``core_clk`` edge, and a beat offered before then waits. In
``test_mode`` the pins bypass their synchronizers.

7. Power
========

The block has one supply, VDD, and one ground, VSS. Its supply pins are the
M7 straps of its grid, 0.544 um wide, in VSS and VDD pairs every 21.6 um from
x = 2.268 um (VSS) and 2.972 um (VDD) to the pair at 196.668 and 197.372 um.
The seven pairs east of the notch run the full height of the die, and the
three under it end at y = 134.658 um. The M7 straps, and so the supply pins,
are the same in both outlines.
The grid layers are listed below (``flow/scripts/floorplan.tcl``).

=====  =============  ===========  ====================================================
Layer  Width (um)     Pitch (um)   Use
=====  =============  ===========  ====================================================
M1     0.018          0.54         cell rails
M2     0.018          0.54         cell rails, over M1
M4     -              -            SRAM supply pins, reached from M5
M5     0.120          10.8         straps, doubled over both macro rows and the array
M6     0.288          10.8         straps
M7     0.544          21.6         straps, the block's supply pins
=====  =============  ===========  ====================================================

The block takes 3% per rail of the chip's static IR-drop budget, counted from
its M7 pins to its cells (21 mV at 0.7 V). The chip's drop up to those pins
adds to it and must fit in the rest of the chip's budget. The block's drop was
1.16% (8.1 mV) in the base outline and 1.12% (7.8 mV) in the reduced one, at
64.5 mW (release 1.0). Sign-off feeds the grid at every M7 strap, since its
configuration names no supply sources, so the chip must connect every strap
from M8.

8. Views
========

8.1 Files
---------

``make views`` builds the views of the base outline in ``build/tfoe/views/``,
``make OUTLINE=reduced views`` those of the reduced outline in
``build/tfoe_reduced/views/``, and ``make OUTLINE=reduced ECO=eco1 views``
those of ECO 1 in ``build/tfoe_reduced_eco1/views/``, each from its final
database. Files are named after the level (``tfoe``, ``tfoe_reduced`` or
``tfoe_reduced_eco1``), and the cell is ``tfoe`` in all three. They are
listed below for the base outline.

=====================  ========================================================================
File                   Content
=====================  ========================================================================
tfoe.gds               layout, as streamed by the finish stage with the platform's layer map;
                       the SRAMs are empty cells, since the platform has no layout for them
tfoe.lef               abstract (section 2.2)
tfoe.pins              pin list (section 3)
tfoe.v                 netlist, without fill and tap cells
tfoe_rcmax.spef        parasitics of the maximum RC corner
tfoe_rcmin.spef        parasitics of the minimum RC corner
tfoe_ss.lib            timing model at SS, 0.63 V, 100 C
tfoe_tt.lib            timing model at TT
tfoe_ff.lib            timing model at FF
tfoe_func.sdc          functional mode constraints
tfoe_shift.sdc         scan shift constraints
=====================  ========================================================================

The platform has one set of extraction rules, so the two SPEF files are the
same extraction. The sign-off timing of the block also uses that extraction at
both corners.

The timing models are written for the functional mode, each corner in a
session of its own, from the functional SDC without its driving cell. Their
arcs hold the clock insertion from the pin. They hold no on-chip variation,
because ``write_timing_model`` leaves the SDC's derates out, so the chip must
apply its own derates to ``tfoe`` as to any cell. The SDC files are written
by the timer from ``constraints/func.sdc`` and ``constraints/shift.sdc`` on
the final netlist, with the mean clock arrivals resolved to a reference
register pin, so they need none of the project's Tcl.

The abstracts and pin lists of both outlines and of ECO 1 are committed
under ``views/``. ECO 1's pin list equals the reduced outline's
(``make pin-compare-eco1``).
Sign-off checks that each equals the one built from the final database.
Netlists, parasitics, layouts and timing models are not committed.

8.2 Make targets
----------------

The targets that build and check the views are listed below.

==============================  ==============================================================
Command                         Result
==============================  ==============================================================
``make views``                  the views of the base outline
``make OUTLINE=reduced views``  the views of the reduced outline
``make pin-compare``            the committed pin lists of both outlines compared (section 3)
``make pin-compare-fault``      the comparison run on a list with two east pins swapped, which
                                must fail on the east order
``make pin-compare-eco1``       ECO 1's committed pin list against the reduced outline's, which
                                must be equal in every pin
``make model-compare``          the SS model against flat timing of the final database
==============================  ==============================================================

``make model-compare`` times the setup of est_data, rpt_ready and reg_wdata
and the output delay of rpt_data and reg_rdata twice: flat, on the final
database with its extracted parasitics, and through the SS model in a top
level that holds only the block. Both use the functional budgets counted from
the clock at the block's pin. It prints a table of the two slacks and fails
where they differ by more than 5 ps on any bit. The flat figure is also shown
with the block's derates, which the model leaves out.

9. Estimates
============

The SRAM macros have a typical Liberty view only, which every corner reads
with a 10% derate on its delays and checks. The following figures rest on that
view and are therefore estimates:

* setup and hold slack at SS and FF on paths that start or end at an SRAM;
* the power of 64.5 mW on the workload (release 1.0, both outlines), which holds the
  macros' own Liberty power with the stated 2.0 mW per 256x64 and 1.2 mW per
  256x34 added (30.7 mW for the macros);
* the static IR drop of 1.16% (base) and 1.12% (reduced), which follows from
  that power.

The worst setup and hold paths of release 1.0 pass no SRAM: +40.6 ps (base)
and +20.2 ps (reduced) at SS, both from ``rpt_ready`` into the report FIFO,
and +9.9 ps and +9.0 ps at FF.

The timing models' port arcs end at registers, not at SRAMs, so they rest on
the cell libraries of their corner.
