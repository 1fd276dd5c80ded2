.. ============================================================
.. fast-1.rst : first build of the speed grade to sign-off
.. ============================================================

==================================================
Run fast-1: speed grade tfoe_fast, RTL to sign-off
==================================================

1. Run
======

Run fast-1 built the speed grade from its patched RTL, release 1.0's RTL with
ECO 1's patch and ``eco/tfoe_fast.patch``, in the development checkout, and
signed it off:

.. code-block:: text

   make fast-place
   make build-fast
   make GRADE=fast OUTLINE=reduced SIGNOFF_ARGS=--release signoff-outline

The tapeout level that the grade's ``[frozen]`` table starts from was rebuilt
in the same checkout (section 6).

2. Synthesis, scan and placement
================================

Synthesis of the patched RTL at 813.8 ps gave 82,189 cells and 10,148 um^2,
435 cells and 64 um^2 more than the trial, all in the report quantizer
(1,231 cells and 169.4 um^2 against 836 and 109.4). Scan insertion stitched
7,343 flops, 102 more than the trial, with ECO 1's request hold register
behind its mux in chain 15 (81 flops, release 1.1's order). The placed
report, with the SRAM lead modelled, is the placed-timing gate:

.. code-block:: text

   Setup at SS      worst      3.8 ps   total        0.0 ps
   Hold at SS       worst     23.9 ps   total        0.0 ps   ideal clocks
   Hold at FF       worst      8.2 ps   total        0.0 ps   ideal clocks

   Launch -> capture (slack under 50 ps)        Endpoints   Worst ps
   port core_rst_n -> port rpt_valid                    1        3.8
   occasion_combiner -> occasion_combiner              55       11.4
   core_rst_sync -> port rpt_valid                      1       20.7
   port rpt_ready -> report_quantizer                  31       38.5
   correlator_array -> port scan_out                    1       49.5

   Group                          Worst ps    Inside ps
   rpt_ready in                       38.5        298.3
   est_* in                           88.1        338.7
   rpt_valid, rpt_data out             3.8        333.0
   est_ready out                      84.9        341.9
   SRAM inputs and gate enables      194.3            -   960 endpoints

   Cells               79217
   SLVT share          12.05 %
   Cell and tap      10686.0 um2
   Utilization         52.51 %

The gate asks for a worst slack of -41 ps or better and a placed utilization
that stays under 56% with release 1.1's later growth of 392 um^2: 52.51% and
about 53.6%, so both hold. ``rpt_ready`` now ends at the output stage's 36
flops and 31 endpoints come within 50 ps, since the output data registers'
load enable follows the port, but the path passes with 38.5 ps.

3. Clock tree
=============

The first tree was built with the placed SDC still loaded, whose -60 ps
latencies on the SRAM clock pins outlasted the tree in the stage's session.
The repair then timed every SRAM path against an ideal clock 60 ps early:
setup started at -169.1 ps on a snapshot bank address, 1,743 hold buffers
went in, mostly on SRAM read data behind the read select, and the stage ended
at -13.5 ps. The stage now leaves the placed SDC out. Built again:

.. code-block:: text

   Setup at SS  worst      0.7 ps   total        0.0 ps
   Hold at SS   worst     13.6 ps   total        0.0 ps
   Hold at FF   worst      6.4 ps   total        0.0 ps
   Cells           80864
   SLVT share       11.8 %

Repair found 4 setup misses, at the ingest clock gate's enable (review
finding G1), and 326 hold misses, which took 576 buffers. The port register
group found 14 of 41 branches more than 25 ps off the mean and left the 112
port registers between -14.6 and +18.1 ps with the tree's M5 wire model.
The clock report on the tree's database, which estimates clock wires with the
platform's default 51 ohm/um, read the west registers up to +40.4 ps against
the 40.7 ps limit; with the M5 model it reads -2.8 to +18.9 ps west and -13.1
to +19.4 ps north. The routed database decides (section 5).

4. Routing
==========

The route stage took 51 minutes at 8 threads, after 27 minutes in the memory
gate behind the reduced outline's ECO round, with a peak of 28.1 GB. Global
routing had no overflow. The stage's own timing:

.. code-block:: text

   Global route
     Setup at SS  worst    -23.5 ps   total     -350.2 ps
     Hold at SS   worst     16.5 ps   total        0.0 ps
     Hold at FF   worst      1.5 ps   total        0.0 ps
   Global route after repair
     Setup at SS  worst     -6.7 ps   total       -9.5 ps
     Hold at SS   worst     17.8 ps   total        0.0 ps
     Hold at FF   worst      5.8 ps   total        0.0 ps
   Antenna violations after detailed route: 0
   Router violations: 0
   Detailed route, extracted
     Setup at SS  worst     23.8 ps   total        0.0 ps
     Hold at SS   worst     -3.9 ps   total       -3.9 ps
     Hold at FF   worst      1.9 ps   total        0.0 ps

The repair at global route took 88 setup misses, led by the occasion
combiner's rotation at -23.5 ps, to one at the ingest clock gate's enable
(-0.3 ps in the repair's own count), and setup came out 30 ps better once
routed and extracted than at global route. One hold miss of 3.9 ps at SS was
left to the ECO round.

5. ECO round, finish and views
==============================

The ECO round (``flow/scripts/eco.tcl``) read the routed database with its
SPEF, repaired the hold miss and routed clean at its first attempt, without a
list of pins, in 26 minutes at 8 threads and 28.4 GB:

.. code-block:: text

   Routed database, route SPEF
     setup at SS worst 23.8 ps, hold worst -3.9 ps
   Cells new, resized or moved: 42
   Router violations: 0
   Antenna violations: 0
   After the round, extracted
     setup at SS worst 23.8 ps, hold worst 10.0 ps

Fill, GDS and the views took 7 minutes. The built LEF abstract equals
``views/tfoe_reduced_eco1.lef`` byte for byte, and the pin list passes
``make pin-compare-fast`` against the tapeout level's (222 pins with the same
direction, edge, layer and position, outline equal). Both were committed as
``views/tfoe_fast.lef`` and ``views/tfoe_fast.pins``.

The project's own checks on the grade:

.. code-block:: text

   Port registers on core_clk against the mean arrival of 298.2 ps
   Port   Registers   Early ps    Late ps   Spread   Limit  Result
   west          75       -2.2      +16.6     16.6    40.7  PASS
   north         38      -23.0      +10.4     23.0    40.7  PASS

   utilization            53.58%    56.0%  PASS
   cell growth             0.70%    15.0%  PASS
   SLVT share             11.88%    32.0%  PASS

The clock report ran on the ECO database with its extracted SPEF, and the
utilization script on the final database against the grade's own scan
netlist. Cells take 10,757.9 um^2 and taps 182.7 um^2, against the plan's
budget of about 11,650 um^2. ``make fast-checks`` passed: the scan shift
through all 16 chains of the final netlist (15 core chains of 484 or 485
flops, chain 15 of 81) with its fault case failing chain 7 alone, the chain
comparison and its fault case, the four-state simulation, ECO 1's
register-port reset bench on the grade's RTL and final netlist, and the pin
comparison.

6. Tapeout level rebuilt
========================

The ``[frozen]`` table compares the grade with ``tfoe_reduced_eco1``'s final
database, so the reduced outline and ECO 1 were rebuilt in the same checkout,
while the flow's shared scripts were being changed for the grade. The
reduced outline's chain was started again from its floorplan by a later
stage whose scripts had changed, and was stopped there, so its databases come
from scripts of several commits. Against ``runs/release-1.0.sha256`` its
floorplan, placement and clock-tree databases, routed DEF, SPEFs and final
netlist and DEF are equal, while the global-route, routed, ECO and final
databases differ, as in run route-red-t14 (``runs/memory.rst``, section 3):
the routing is the same and a list that the DEF does not carry is not. The
machine was loaded beyond the route's 8 threads while it ran. ECO 1's
round on that start gave eco1-2's patch, SPEF, final DEF and netlist, and
databases that differ in the same way. Its synthesis text netlist here is
the one written before its ``src`` paths were put under ``build/``; a clean
clone's, with the paths under ``build/``, equals the reference
(``make build-hashes-eco1-synth`` in CI). The release 1.1 levels are held to
their hashes by release 1.2's clean-checkout run, not by this one.

7. Sign-off run signoff-10
==========================

Sign-off run signoff-10 (``--release``, 6 jobs) took 33 minutes and failed
two checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 801 s
           fail slew/func/TT: 62.486 ps (at most 60), u_report_quantizer/rpt_data[24]$_DFFE_PP_/CLK; 6 of 7347 pins over
           fail slew/shift/TT: 62.486 ps (at most 60), u_report_quantizer/rpt_data[24]$_DFFE_PP_/CLK; 6 of 7347 pins over
   FAIL  record       runs/signoff.csv has no row for tfoe_fast: run once with --record, and commit it
   SIGNOFF FAIL tfoe_fast (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, levels, faults

Every other check passed, among them setup at SS (+23.8 ps, in the occasion
combiner), hold at SS, TT and FF (+13.8, +14.8 and +9.9 ps), the port budgets
(+34.9 ps from ``core_rst_n`` to ``rpt_valid``), port skew (34.7 ps against
40.7 ps), IR drop (0.93%) and DRC, LVS, equivalence, crossings and
``frozen``.

The six pins and a seventh at 59.6 ps are output stage registers that the
port group had moved onto ``clknet_5_17_0_core_clk_regs``, a net of the
tree's fifth level that also drives eight clock buffers, so they hang on a
long wire from the buffer at its root. The plan review had noted that a
moved branch hangs straight from a tap. A faster driver does not cure it:
with the root buffer made BUFx12 SLVT, BUFx16f or BUFx24 the worst pin still
read 61.3, 59.9 and 59.3 ps at TT. The ECO round now looks for registers on
a clock net that also drives clock buffers and whose clock slew at SS is over
60 ps (``CLOCK_SINK_SLEW``, set for the grade alone; SS reads about 8% above
TT), and gives them a BUFx8 of their own at their centroid, which the round
then legalizes and routes like its other new cells. On this database it
finds the one net and its seven registers, whose slew at SS falls from 67.5
to 19 ps with placement estimates. The ``record`` row is written by the next
sign-off run with ``--record``.

8. ECO round again and sign-off run signoff-11
==============================================

The ECO round ran again from the same routed database with
``CLOCK_SINK_SLEW`` set, and found the one net and its seven registers:

.. code-block:: text

   Clock branches split for sink slew: 1, 7 registers
   Cells new, resized or moved: 43
   Nets whose wires were destroyed: 43 (0 of neighboring cells, 0 named after a DRT-1231 stop)
   Router violations: 0
   Antenna violations: 0
   After the round, extracted
     setup at SS worst 23.8 ps, hold worst 10.0 ps

It took 27 minutes and routed clean at its first attempt. The port registers
then lay between -2.2 and +16.6 ps west and -23.0 and +17.2 ps north of the
mean, on the extracted database. A sign-off run with ``--release`` and
``--record`` together is refused (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so run
signoff-11 wrote the record without ``--release``, in 32 minutes:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 464 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tfoe_fast: 30 passed; not applicable: antenna, levels, faults, record

Its figures, and those of signoff-10 where they differ:

==============================  ======================  ======================
Figure                          signoff-10              signoff-11
==============================  ======================  ======================
Setup at SS, TT and FF          +23.8, +115.4, +156.1   +23.8, +115.4, +156.9
                                ps                      ps
Hold at SS, TT and FF           +13.8, +14.8, +9.9 ps   +13.8, +14.7, +10.0 ps
Worst port budget               +34.9 ps                +34.9 ps
Port skew at SS                 34.7 ps                 34.7 ps
Clock pin slew at TT            62.5 ps, 6 pins over    44.7 ps
Power on the workload           72.07 mW                72.08 mW
Static IR drop                  0.93% (6.5 mV)          0.93% (6.5 mV)
Cell area                       10,758 um^2             10,758 um^2
Coverage, lines and branches    99.5%, 97.9%            99.5%, 97.9%
Mutants caught                  28 of 30, 18 of 20      28 of 30, 18 of 20
==============================  ======================  ======================

The project's checks in the same make target passed: utilization 53.58%,
the clock report, and the SS model against flat timing.

9. Sign-off run signoff-12
==========================

Run signoff-12 judged the same build with ``--release``, in 32 minutes, and
compared its figures with the row that signoff-11 wrote:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tfoe_fast: 31 passed; not applicable: antenna, levels, faults

Its figures equal signoff-11's. The utilization script and the clock report
in the same make target passed again. The grade is signed off on this build
of the development checkout; release 1.2, the clean-checkout run of
``make signoff-grade SIGNOFF_ARGS=--release``, has not been made.
