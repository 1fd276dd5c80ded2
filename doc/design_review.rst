.. ============================================================
.. design_review.rst : review findings and their cover
.. ============================================================

======================
TFOE design review
======================

1. Findings of the plan review
==============================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix that the specification now holds, and the test or run
that covers it. A finding is marked covered only when that test or run exists
and passes. A finding is open while its fix has not been made, as noted
below its table.

=====  ===================================================================  ========  ===========================================================  ================================  =================
ID     Failing case                                                         Severity  Fix                                                          Cover                             Status
=====  ===================================================================  ========  ===========================================================  ================================  =================
R1     Two- or three-point sets were framed as errors at occasion 1, so     high      POINTS field (2 to 4) taken at each set's first beat;        bench run ``points``              covered
       no report was sent                                                             framing, passes and reports follow it
R2     The next set's ingest overwrote the occasion-0 exponents while       high      the combiner takes the twelve scales with the set record     bench run ``workload``            covered
       combining ran
R3     One filter state per pair mixed carriers                             high      carrier in the sideband and report; state per carrier and    bench run ``carriers``            covered
                                                                                      pair
R4     A peak at -8.25 steps fell outside a saturating field, and a         medium    frequency field and filter difference wrap modulo 1024       bench run ``carriers``            covered
       linear filter pulled wrapping values toward 0
R5     (-32768, -32768) times its own conjugate wrapped                     low       the conjugate product saturates                              bench run ``edges``               covered
R6     An all-zero pair gave a 0/0 interpolation                            medium    a zero denominator gives no fraction, quality 0 and an       bench run ``edges``               covered
                                                                                      unchanged filter
R7     A core reset next to a completed access left a short completion      high      the core half of the crossing is reset only by the           bench runs ``core_reset``,        covered
       pulse                                                                          register-port reset and executes nothing while the core is   ``reset_sweep``
                                                                                      in reset
R8     A missing ``last`` dropped the next set too, and the discard rule    medium    resynchronize at point 0 and occasion 0 after a boundary;    bench runs ``framing``,           covered
       at reset lost a set or raised a false error                                    ingest leaves reset as after a boundary                      ``core_reset``
R9     A beat or report word could be handed over at the edge where the     high      ``est_ready`` and ``rpt_valid`` gated by the asynchronously  bench run ``core_reset``;         covered
       core reset is applied                                                          asserted reset, bounded by ``set_max_delay``                 sign-off ``constrained``
R10    The east band overlapped the array and left the register port no     high      correlation row moved west; register port in its own pocket  floorplan check on both           covered
       room in the reduced outline                                                    from 0.886W to 0.96W                                         outlines
R11    The 15% growth budget was mostly taken by hold buffers on the SRAM   high      growth measured at every routed run; SRAM clock pins hung    utilization and growth script     covered
       inputs and by taps                                                             about 60 ps early on the register tree                       at every routed run
R12    Macro power on ungated SRAM clocks made the macro rows the densest   high      SRAM clocks gated per bank; dense M5 straps over both        sign-off ``power`` and ``ir``     covered
       current draw, while the grid was densest over the array                        macro rows
R13    The north band would hold 11,000 cells at 54% boxed in by the        medium    correlation row lowered; the band is 0.18W tall              placement density map             covered
       notch and the macros
=====  ===================================================================  ========  ===========================================================  ================================  =================

2. Findings of the second review
================================

A second reading of the plan and the requirements, with nothing run, gave the
cases below. Each was worked against the specification as it now stands.

=====  ===================================================================  ========  ===========================================================  ================================  =================
ID     Failing case                                                         Severity  Fix                                                          Cover                             Status
=====  ===================================================================  ========  ===========================================================  ================================  =================
S1     The crossing used the asynchronously falling reset as data, so a     high      every internal reset is asserted and released synchronously  bench run ``core_reset``;         covered
       request could be marked taken while its completion stayed in                   through ``tfoe_sync_2ff``; only the port gates see the       sign-off ``crossings``
       reset, and the port handshakes changed inside neighbours' setup                asynchronous edge, two cycles ahead of the internal reset
       windows
S2     A POINTS write during a set's last occasion changed the point count  high      point count, carrier and filter shifts travel with the set   bench run ``points``              covered
       and carrier of the set still being combined                                    as one record; the next set starts only after the combiner
                                                                                      has taken it
S3     A core reset while ``est_valid`` was low left ingest's gated         high      the internal reset is ORed into every logic clock gate's     bench run ``core_reset``          covered
       registers unreset behind a closed clock gate                                   enable
S4     A register-port reset could clear the held address or data while     high      held request, address and data are never reset and change    bench run ``reg_reset``;          covered
       the core was executing the write                                               only on a new request; the core half uses the register-port  sign-off ``crossings``
                                                                                      reset synchronized into ``core_clk``
S5     The 15% growth rule alone lets the reduced outline reach 56.4%       high      the base outline's routed utilization (cells, taps and       utilization script at every       covered
       when synthesis gives 9,000 um^2 of cells                                       macros over the notched core) is held at or below 53.5%      routed base run
                                                                                      less a margin, beside the growth budget
=====  ===================================================================  ========  ===========================================================  ================================  =================

3. Findings of the review of the landed work
============================================

The landed work was read again against the requirements once the base outline
had signed off. The cases below, and two found while building the reduced
outline and its tests (L6 and L7), are listed with their cover.

=====  ===================================================================  ========  ===========================================================  ================================  =================
ID     Failing case                                                         Severity  Fix                                                          Cover                             Status
=====  ===================================================================  ========  ===========================================================  ================================  =================
L1     The path from the asynchronous ``reg_rst_n`` through the port gate   high      ``set_max_delay`` of one ``reg_clk`` period (4,069 ps) with  sign-off ``constrained`` and      covered   
       to ``reg_ack`` had no bound, since the longest bound then allowed              ``-ignore_clock_latency`` and ``set_false_path -hold``; the  ``slack`` on both outlines
       was shorter than ``reg_ack``'s 1,830 ps output budget                          specification derives it (section 6.2)
L2     Mutant 25, a carry of a lane-6 partial-product compressor stuck at   medium    case ``lanes``: seven tied delays per pair, one in every     bench run ``lanes``; sign-off     covered
       1, passed every run, because only report words were compared and a             lane, with terms on rounding edges and accumulators on       ``mutants`` (29 of 30, 18 of 20
       one-unit term error rarely moves a peak                                        truncation edges                                             in control)
L3     R7 was only partly covered: no run reset a domain at every phase of  high      run ``reset_sweep`` (verification plan, section 5)           bench run ``reset_sweep``         covered
       a register access
L4     Run clean-1 began at one commit and was moved to another while it    medium    a clean-checkout run starts and ends at one commit, and its  release 1.0 (830581c)             covered
       ran, so its record did not name one commit for every stage                     record names it
L5     The README's figures did not all name their run and commit, and the  low       every figure in the README names its run and commit; the     README                            covered
       DRC entry gave a window count without saying what the windows are              DRC entry says which windows the sign-off command samples
L6     The base outline's grid places an M5 strap pair and the ends of the  medium    end the base outline's core, and so its grid, where the      floorplan check of the strip on   open
       M6 straps in the east strip, which the plan keeps for the east pins            rows end, as in the reduced outline                          the base outline
       and their wires, and the two outlines' grids differ by those straps
       and 27 M4 to M5 cuts at the snapshot block
L7     A request first sampled at one of the two ``reg_clk`` edges          low       the interface description now says so (section 1 and the     ``make reg-reset`` and its fault  covered
       after ``reg_rst_n`` falls can still be executed, without                       reset table); a fix in the port would need the asynchronous  case ``reg-reset-fault``
       ``reg_ack``, while the interface description said that requests                pin as data, which the crossing rules forbid
       are ignored during the reset; found by reading the RTL and shown
       by simulation in Icarus and Verilator
=====  ===================================================================  ========  ===========================================================  ================================  =================

L1 passes ``constrained`` and ``slack`` on both outlines (runs signoff-5 and
signoff-6). L4 rests on release 1.0, whose clean-checkout build ran from
start to end at commit 830581c (``runs/release-1.0.rst``). L6 is open, as its row
says. L7 rests on ``tb/reg_reset_tb.sv`` (verification plan, section 5), and
is fixed in release 1.1 by ECO 1 on the reduced outline (section 4).

R7 rests on the bench run ``reset_sweep``, which resets the core at each
``core_clk`` cycle of one register read and one register write, and the
register port at each ``reg_clk`` cycle of them, each followed by an access in
the first cycle after release (verification plan, section 5). R10 rests on
``make check-floorplan`` and its fault case on the placed database of each
outline, which CI runs on the global placement of both.

R13 rests on the density map of the placed database (``make density-map``,
``scripts/density_map.tcl``), read on place-4 and again on the placement of
the clean-checkout run clean-1, which was identical to it. The north band,
above the highest macro edge at y = 167.28 um, holds 13,210 cells on 32.5% of
its sites. Of 310 bins of 10 um with free sites, none is over 70% and the
densest is 64.7%. Neither run had global route overflow.

The rows covered by layout runs rest on the following figures. R11 and S5:
the routed base outline of clean-1 holds 51.04% utilization against the 52%
limit, with 0.35% cell-area growth from the scan netlist (route-1 gave 51.05%
and 0.38%). R12: sign-off run signoff-4 gives 64.5 mW on the workload, 30.7 mW
of it in the macros, and a static drop of 1.16%. S1 and S4: sign-off
``crossings`` passes on the final netlist of signoff-4.

4. Findings of the ECO 1 review
===============================

ECO 1 (specification, section 10) changes the register port of the reduced
outline after release 1.0. Its plan was reviewed against the requirements by
working cases through it, first as a plan (E1 to E5), and then again, apart
from their writing, with the patched RTL and the first version of the ECO
script in hand (E6 to E9). The findings are listed below.

=====  ===================================================================  ========  ===========================================================  ================================  =================
ID     Failing case                                                         Severity  Fix                                                          Cover                             Status
=====  ===================================================================  ========  ===========================================================  ================================  =================
E1     The request hold register is a scan flop, and the only flop with a   high      an AO22 and an inverter on ``scan_en`` in front of the new   ``make scan-shift-eco1`` on the   covered
       reset (DFFASRHQNx1) has no scan pins, so copying it from the                   flop take the previous flop of chain 15; ``reg_rst_n`` is    ECO netlist; sign-off
       resynthesized cone breaks the ``reg_clk`` chain                                held high in shift                                           ``crossings`` and ``structure``
E2     A host may hold a request raised in reset until ``reg_ack``, and a   high      the rule is that nothing is executed while the port is in    ``make reg-reset-eco1``, cases    covered
       request cut off by the reset is taken again at release, so "never              reset, and a request still high when the reset ends is a     ``d1`` to ``d9`` and ``f1`` to
       executed" could not hold                                                       new request                                                  ``f7``
E3     The pin falls 100 ps before an edge at which the request is first    medium    the outcome of a request first sampled within 904.2 ps of    sign-off ``constrained`` and      covered
       high, the clear lands after that edge, and the core's synchronizer             the fall is free; the pin's path through the clear is        ``slack``; ``make
       can catch the short pulse                                                      bounded by the reset pins' 904.2 ps                          reg-reset-eco1`` on RTL and
                                                                                                                                                   netlist
E4     The start database is filled, so a round that locks every start      medium    fill is removed in a window around the old flop and placed   sign-off ``frozen`` and the ECO   covered
       cell cannot place the new ones                                                 again after routing; it is excepted in ``[frozen]``          targets
E5     The router reroutes neighbours of a changed net, so a target of the  low       the stage holds every routed net with no wire within 0.3 um  ``nets_rerouted`` against its     covered
       patched nets alone is missed                                                   of a new cell or of the patch's route guides while the       target (run refine-3)
                                                                                      router works (``flow/scripts/hold_wires.tcl``); the nets
                                                                                      within that reach are left to the router with the patch's
                                                                                      (396 in run refine-3, of which sign-off counted 16
                                                                                      rerouted)
E6     The first ECO script chose the net for the new flop's clear by       high      ``test_mode`` is a free input in the script's simulation,    ``make scan-shift-eco1`` (chain   covered
       simulation with ``test_mode`` held at 0, and took the NOR2 that                and every constant pin gets a tie of its own beside the      15); the patch report names
       gives ``stage2_n & !test_mode``: in shift the flop is held clear               flop                                                         ``reg_rst_sync_n``
       and chain 15 fails (34 of 64 bits); it also tied the set pin to a
       constant net of the core reset logic
E7     The scan shift simulation could not run on the ECO netlist: the new  medium    the stage writes its chain list with the new name; the       ``make scan-shift-eco1`` and      covered
       flop has no SI pin, the chain list names the old cell, and the                 simulation follows the chain through the AO22 when its A1    ``scan-shift-eco1-fault``
       routed netlist holds ICGx5 clock gates without a model                         is on ``scan_en``; an ICGx5 model is in the patch
E8     The recovery check at the clear covers its release only, so the      low       the bound is read through the flop's clear arc, which the    the ECO stage's                   covered
       path from the falling pin to the clear ends at no check                        SDC turns on, up to the core synchronizer, under the 904.2   ``clear_paths.rpt``; sign-off
                                                                                      ps bound of the reset pins                                   ``constrained`` and ``slack``
E9     The interface description still allowed a request first sampled at   medium    the description gives release 1.1's rule and says what       ``make reg-reset-eco1`` and its   covered
       either edge after the fall to be executed                                      release 1.0 does                                             fault on release 1.0's RTL
=====  ===================================================================  ========  ===========================================================  ================================  =================

E1, E6 and E7 rest on ``make scan-shift-eco1``, which shifts patterns through
all 16 chains of the ECO netlist, chain 15 with its 81 flops through the new
mux, and on two fault cases: chain 7 with a flop dropped, and the new flop's
clear moved to the NOR2 of E6, in which chain 15 fails with 34 of 64 bits
wrong. Each fails its own chain alone (run eco1-2). E2 and E9 rest on
``make reg-reset-eco1`` on the patched RTL and the ECO netlist, and on its
fault run on release 1.0's RTL, which fails the nine ``l`` cases of section 7
of the verification plan and no other. E3 and E8 rest on sign-off's
``constrained`` and ``slack`` on the ECO level and on the clear path of the
ECO stage's own timing, in which the held request is clear 331.7 ps after the
pin falls at SS, against the 904.2 ps bound (run eco1-2). E4 and E5 rest on
sign-off's ``frozen`` and ``goals`` on the ECO level. Run eco1-1, which also
routed the nets of the cells beside the new ones afresh, rerouted 64 nets
against the target of 60. Run eco1-2, which routes only the patch's 9 nets
afresh, rerouted 52, and passed both checks in sign-off run signoff-9. Run
refine-2 rerouted 62 and failed the target (signoff-17); run refine-3, whose
stage holds every net but those near the patch, rerouted 16 and passed
(signoff-19).

The bench of E2 and E9 works at the ports in zero-delay simulation, which
leaves four things unshown (verification plan, section 7): the window
itself, the difference between an asynchronous clear and one at the next
edge, release 1.0's execution at the second edge, and a read in reset beyond
``reg_ack``.


5. Findings of the speed grade review
=====================================

The speed grade ``tfoe_fast`` (specification, section 11) was reviewed as a
plan before its work began (F1 to F4), and its RTL patch and flow were
reviewed again, apart from their writing, with the patched RTL, the trial's
placement and the flow scripts in hand (G1 to G7). The second review worked
the report port through stalls of the sink, a sink ready every other cycle,
bursts that fill the FIFO, a core reset in mid-transfer and in the first
cycle after it, scan, the credits, SET_DONE and SET_COUNT, and found no fault
in the RTL. Its scratch simulation of the report quantizer held order, the
word on ``rpt_data`` until taken, and at most seven words on the report side
under six sink patterns and repeated resets, and failed on two broken copies.

=====  ===================================================================  ========  ===========================================================  ================================  =================
ID     Failing case                                                         Severity  Fix                                                          Cover                             Status
=====  ===================================================================  ========  ===========================================================  ================================  =================
F1     The furthest west port register lands at +43.7 ps in the released    high      after the tree, a branch of port registers more than 25 ps   ``scripts/clock_report.tcl`` on   covered
       tree, over 5% of the grade's period (40.7 ps)                                  off the mean moves to the tree driver that centres it; the   the tree's and the final
                                                                                      spread is checked on the tree's database                     database; sign-off port skew
F2     ECO 1's request hold register has an asynchronous clear and no       high      the scan stage keeps it in chain 15 behind a mux on          ``make chain-compare-fast`` and   covered
       scan twin, so the grade's scan stage would drop it from chain 15               ``scan_en`` (``SCAN_MUX_FLOPS``)                             its fault; ``make
                                                                                                                                                   scan-shift-fast``
F3     The SRAM clock pins lead by about 60 ps, which placement with ideal  medium    the placed SDC puts -60 ps on the macro clock pins and       ``make fast-placed-report``       covered
       clocks cannot see                                                              their gates and groups their inputs                          (SRAM group); the tree stage's
                                                                                                                                                   report
F4     56% leaves 981 um^2 above release 1.1 for all growth                 medium    placed utilization reported with release 1.1's growth of     ``make fast-placed-report``;      covered
                                                                                      392 um^2; Vt before sizing                                   ``scripts/utilization.tcl``
G1     The enables of the unit clock gates are not modelled while clocks    high      not modelled; the tree stage's repair takes them with real   the tree stage's repair and its   met, model not
       are ideal: the ingest gate's clock leads its registers by about                clocks                                                       report; sign-off ``slack``        changed
       170 ps in release 1.1's tree, so a placed pass can fail after it
G2     The placed report's growth term was 0, so it showed placed           medium    392 um^2, release 1.1's growth from placement to final       ``make fast-placed-report``       fixed
       utilization alone
G3     The grade's cell growth was measured against release 1.0's scan      low       the growth reference is the level's own scan netlist         ``scripts/utilization.tcl`` in    fixed
       netlist                                                                                                                                     ``signoff-outline``
G4     The gate clock pins lead by 60 ps plus the clock gate's delay, not   low       not changed; the SRAM group passed at placement with         the trial's and the gate's        open, no failure
       60 ps                                                                          194.3 ps to spare                                            placed reports
G5     STATUS.REPORTING reads 1 with the FIFO empty and a word in the       low       the grade's section of the interface description gives the   document                          fixed
       stage, against the interface description                                       field's new meaning
G6     Mutant 30 (report FIFO slot 2, one data bit) survives the locked     low       a module test of the report quantizer, which fails on the    the quantizer's module test in    caught by the
       bench on the patched RTL                                                       mutant; the locked bench still lets it through               ``tests/`` and its fault case     module test
G7     The port register spread was printed by the tree stage but not       low       the clock report runs on the tree's database in              ``make build-fast``               fixed
       checked before routing                                                         ``make build-fast`` and stops the build on a miss
G8     A port branch moved by the group hangs straight on an upper tree     medium    the ECO round gives registers on a net that also drives      sign-off ``clocks``               fixed
       net: six output stage registers reached 62.5 ps of clock slew at               clock buffers, with clock slew over 60 ps at SS, a buffer
       TT against 60 ps (sign-off run signoff-10)                                     of their own (``CLOCK_SINK_SLEW``)
G9     G8's buffer sits in series, so it delays the port registers that it  medium    the slow port registers of a net on the ungated tree get a   the project's clock report on     fixed
       takes by its own delay: ``u_report_quantizer/read_pointer`` at                 buffer of their own, hung on the tree point whose arrival    the ECO database; sign-off
       +42.1 ps of the mean against 40.7 ps in the project's clock report             plus the buffer's delay centres them on the mean, with 0.1   ``clocks``
       (run refine-2)                                                                 ps for each um from the point (``flow/scripts/eco.tcl``)
=====  ===================================================================  ========  ===========================================================  ================================  =================

The rows rest on run fast-1 (``runs/fast-1.rst``), built in the development
checkout. F1: the port registers lay between -23.0 and +17.2 ps of the mean
on the extracted ECO database, against 40.7 ps, and sign-off's port skew
passed. F2: chain 15 has release 1.1's 81 flops in its order, and the scan
shift passed through all 16 chains of the final netlist. F4: placed
utilization was 52.51%, about 53.6% with release 1.1's growth, and the final
database 53.58% with 10,758 um^2 of cells. G8 was found by sign-off run
signoff-10, not by the review, whose remark on F1 had named the cause; the
ECO round's buffer cleared it in sign-off runs signoff-11 and signoff-12,
the last with ``--release``. G9 was found by the project's clock report in
run refine-2, not by the review. In run refine-4 (``runs/refine-4.rst``) the
grade's port buffers put ``read_pointer`` at +37.3 ps in the clock report
and at 36.1 ps in sign-off run signoff-20, against 40.7 and 40.69 ps; the
choice's own estimate, which times the buffer's new nets without wire, had
put the centre of its 27 registers at +6.0 ps. The covers hold for those
builds; release 1.2's clean-checkout run has not been made.

6. Findings of the refinement review
====================================

The fits on the fit amplitude A (specification, section 3.7) were reviewed
apart from their writing, with the RTL, the model, the tests and the speed
grade's placed database in hand. The review compared a stand-alone bench of
the peak search with the model over 2,400 pairs, which matched exactly,
injected 21 faults into the new logic and ran the locked bench on each, swept
the model over about 11,000 noise-free pairs, and read the new paths' slack
at placement at 813.8 ps. It found no fault in the RTL. The locked bench
caught 15 of the faults and let the six below through.

=====  ===================================================================  ========  ===========================================================  ================================  =================
ID     Failing case                                                         Severity  Fix                                                          Cover                             Status
=====  ===================================================================  ========  ===========================================================  ================================  =================
H1     A bit 0 or bit 2 stuck at 0 passes the locked bench, since an        medium    a module test of the peak search against the model           ``tests/test_peak_search.py``     caught by the
       error of a few units in A rarely moves a rounded fraction                                                                                   and its fault cases               module test
H2     No case has a delay denominator of exactly 0, so ``<`` in place of   medium    the module test's pairs include zero denominators with       ``tests/test_peak_search.py``     caught by the
       ``<=`` in the delay flat test passes                                           non-zero data in both fits                                                                     module test
H3     The only peak at d = 127 follows reset, so dropping the edge test    medium    the module test puts peaks at d = 0 and 127 after interior   ``tests/test_peak_search.py``     caught by the
       passes                                                                         pairs                                                                                          module test
H4     No core reset lands inside the amplitude sequence                    medium    the module test resets at eight points of the sequence       ``tests/test_peak_search.py``     caught by the
                                                                                                                                                                                     module test
H5     A bit 18 never switches in the block, since ``|S|`` stays below      low       none in the RTL; the module test drives amplitudes above     ``tests/test_peak_search.py``     open, no failure
       2^18 with the bounds of sections 3.3 to 3.5, so a mutant there                 2^18
       cannot be seen at the ports
=====  ===================================================================  ========  ===========================================================  ================================  =================

The accuracy of section 3.7 held over the review's sweeps, the worst being
1.03/8 sample and 4.31/64 step, so it rests on sampling, not on a proof. The
new paths kept 106 to 150 ps at placement, and the block's worst path stayed
in the combiner's magnitude stage at +5.3 ps.
