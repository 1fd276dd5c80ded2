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
and passes. Partly means that one of the named covers passes and another has
not run yet, as noted below the table.

=====  ===================================================================  ========  ===========================================================  ================================  =================
ID     Failing case                                                         Severity  Fix                                                          Cover                             Status
=====  ===================================================================  ========  ===========================================================  ================================  =================
R1     Two- or three-point sets were framed as errors at occasion 1, so     high      POINTS field (2 to 4) taken at each set's first beat;         bench run ``points``              covered
       no report was sent                                                             framing, passes and reports follow it
R2     The next set's ingest overwrote the occasion-0 exponents while       high      the combiner takes the twelve scales with the set record      bench run ``workload``            covered
       combining ran
R3     One filter state per pair mixed carriers                             high      carrier in the sideband and report; state per carrier and    bench run ``carriers``            covered
                                                                                      pair
R4     A peak at -8.25 steps fell outside a saturating field, and a         medium    frequency field and filter difference wrap modulo 1024       bench run ``carriers``            covered
       linear filter pulled wrapping values toward 0
R5     (-32768, -32768) times its own conjugate wrapped                     low       the conjugate product saturates                               bench run ``edges``               covered
R6     An all-zero pair gave a 0/0 interpolation                            medium    a zero denominator gives no fraction, quality 0 and an       bench run ``edges``               covered
                                                                                      unchanged filter
R7     A core reset next to a completed access left a short completion      high      the core half of the crossing is reset only by the           bench runs ``core_reset``,        covered
       pulse                                                                          register-port reset and executes nothing while the core is   ``reset_sweep``
                                                                                      in reset
R8     A missing ``last`` dropped the next set too, and the discard rule    medium    resynchronize at point 0 and occasion 0 after a boundary;    bench runs ``framing``,           covered
       at reset lost a set or raised a false error                                    ingest leaves reset as after a boundary                       ``core_reset``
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
says. L7 rests on ``tb/reg_reset_tb.sv`` (verification plan, section 5).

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
