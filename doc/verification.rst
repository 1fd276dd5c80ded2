.. ============================================================
.. verification.rst : TFOE test plan and case format
.. ============================================================

========================
TFOE verification plan
========================

1. Method
=========

The reference model ``model/tfoe_model.py`` implements the arithmetic of the
specification (section 3) bit for bit, and ``model/gen_cases.py`` writes each
test case into ``tests/cases/`` as a stimulus file and a file of expected
report words. The self-checking testbench ``tb/tfoe_tb.sv`` drives the
stimulus into the ports of ``tfoe``, compares every report word in order, and
prints ``BENCH PASS`` as its last line when every check of the run held. It is
written from the specification and the interface description alone.

2. Case format
==============

A case NAME has two files, both read with ``$readmemh``.

``NAME.stim`` holds one operation a line as 20 hex digits (80 bits). Bits
79 to 72 are the operation code and bits 71 to 0 its operand. The operations
are listed below. The testbench executes them in order. A beat operation is
complete when the beat is accepted. Every other operation starts after the
operations before it are complete.

====  ===========  ===================================================  =================================================
Code  Name         Operand                                              Action
====  ===========  ===================================================  =================================================
01    BEAT         bits 71:64 est_side, 63:0 est_data                   offer the beat until it is accepted
02    WRITE        bits 39:32 address, 31:0 data                        register write
03    READ         bits 39:32 address, 31:0 expected data               register read, compared with the expected data
04    WAIT         bits 31:0 report count                               wait until that many report words (counted from
                                                                        the start of the case) have arrived, then 64
                                                                        core_clk cycles more
05    CORE_RESET   bits 15:0 cycles, bit 16 idle                        hold core_rst_n low for that many core_clk cycles
                                                                        while the next beat is offered (with idle set, no
                                                                        beat is offered during the reset), then offer the
                                                                        next beat and start any next register access in
                                                                        the first cycle after the release
06    REG_RESET    bits 15:0 cycles                                     hold reg_rst_n low for that many reg_clk cycles
07    END          none                                                 wait for every expected report word, then finish
====  ===========  ===================================================  =================================================

``NAME.rpt`` holds the number of expected report words on its first line,
then the words in order, 8 hex digits a line.

The model treats CORE_RESET as the specification's core reset: the set in
flight is dropped, and the registers and filter states return to their reset
values. The generator places a WAIT before each CORE_RESET so that every
report of a completed set is received before it. REG_RESET changes no report.

3. Runs
=======

The testbench has the runs listed below, selected by ``+test=NAME``. Each run
reads the case of its name, except ``backpressure``, which reads
``points`` because its sets give one, two and three report words, and
``reset_sweep``, which reads no case.

==============  ====================================================================================
Run             Content
==============  ====================================================================================
workload        three sets of four points at full rate, the source always valid and the sink always
                ready; the occasion-0 exponents change between sets (R2). Prints
                ``FIGURE occasion_cycles N``, ``FIGURE report_latency N`` and ``FIGURE passes N``
points          sets of 2, 3 and 4 points (R1); a POINTS write during the last occasion of a set
                applies only to the next set
carriers        two interleaved carriers with different offsets (R3); offsets of -8.25 and +7.9
                frequency steps (R4); filter shift changes
edges           full-scale estimates of (-32768, -32768) (R5); an all-zero pair (R6); peaks at
                d = 0 and d = 127; COMMAND.CLEAR; pairs whose fit amplitudes give a negative
                denominator in frequency and in delay, and fractions at the one-step limit in both
                (section 9)
lanes           one three-point set whose pairs tie seven delays, one in every lane, so that an
                error of one unit in any lane's rotated terms moves a peak (section 4)
framing         each kind of framing error, a missing ``last`` on a set's final beat and
                resynchronization (R8); IRQ_STATUS, IRQ_ENABLE and DROP_COUNT
backpressure    the points case at full rate with ``rpt_ready`` held low until the report FIFO is
                full, then for long random periods
core_reset      core reset in mid-traffic with a set starting and a register access in the first
                cycle after it (R7, R8, R9); a reset while ``est_valid`` is low and the ingest
                clock gate is closed
reg_reset       register-port reset during traffic and during an access, with an access in the
                first cycle after it
reset_sweep     core reset and register-port reset of the minimum length at every cycle of a read
                and of a write, each followed by an access in the first cycle after it (R7,
                section 5)
registers       every register's reset value and access type, W1C against a new event, unmapped
                addresses; its one set is the refinement case of section 9
==============  ====================================================================================

4. Lane arithmetic
==================

An error of one unit in a rotated term (specification, section 3.4) reaches a
report only when the term lies on its rounding edge, the accumulator on a
truncation edge of the entry, and the entry at the peak. The channels of the
other cases meet all three too rarely, so the ``lanes`` case is built from the
products up. Each compared point carries seven paths, one at a delay of every
lane. The delays are 16 apart, which keeps the paths orthogonal over 768
subcarriers, and d - 64 is odd, so the terms of every tied delay use every
entry of the sine table. The four occasions are equal, so S(8) is exactly four
times the entry. Every tied entry has both parts at 2200 in magnitude, the
seven magnitudes at f = 8 are equal, and the peak search takes the smallest
delay.

Each pair shows term errors of one sign. An entry that moves by one unit of
that sign takes magnitude from the smallest delay, or gives magnitude to any
other tied delay, so the peak moves by a multiple of 16 delays and the time
field by a multiple of 128. The two pairs are listed below, with the lane of each delay
in parentheses.

====  =======================================  =====  =================  ==========  ==============
Pair  Tied delays (lane)                       Sign   Entry parts        A mod 128   Term edge
====  =======================================  =====  =================  ==========  ==============
1     13 (6), 29 (1), 45 (3), 61 (5), 77 (0),  +1     -2200 at d = 13,   127         2^14 - 1
      93 (2), 109 (4)                                 +2200 elsewhere
2     19 (5), 35 (0), 51 (2), 67 (4), 83 (6),  -1     +2200 at d = 19,   0           0
      99 (1), 115 (3)                                 -2200 elsewhere
====  =======================================  =====  =================  ==========  ==============

The term edge is the value of (t + 2^13) mod 2^14 for a rotated part t. For
each tied delay and part, 46 to 49 subcarriers are moved by at most 150 units
onto that edge, and 94 to 112 other subcarriers set the fourteen accumulators
of the pair exactly. The reference point is (-32768, -32768) on every
subcarrier, so the compared estimate (Pi - Pr, 1 - Pr - Pi) gives the product
(Pr, Pi) exactly, with parts up to 20,846. The generator checks the edges and
the accumulators, and checks in the model that every tied entry, moved by one
unit of the pair's sign in any occasion, changes the time field.

Mutant 25 of the sign-off draw forces a carry that is always 0 in the product
k3 of lane 6, which takes 16 from every real rotated term of that lane. The
real terms of delay 83 in pair 2 drop below their edge, the entry of delay 83
grows in magnitude, and pair 2 reports time 152 (d = 83) in place of -360
(d = 19).

5. Reset sweep
==============

The ``reset_sweep`` run resets each domain in turn at every cycle of one
access, with the pin low for the minimum of three cycles of its clock
(specification, section 6.2). Every access is to CTRL. Before each step CTRL
is written with 0x351, the swept write writes 0x236, and the reset value is
0x422. The run first times an undisturbed read and write, which take 40
``core_clk`` cycles from the ``reg_clk`` falling edge ahead of the request to
the end of the handshake, and 8 ``reg_clk`` cycles from the request.

``core_rst_n`` falls at each ``core_clk`` falling edge of that span and two
more, so the first steps reset the core before the request rises. The next
access starts in the first ``reg_clk`` cycle after the release, or when the
swept handshake ends if that is later. ``reg_rst_n`` falls at each
``reg_clk`` falling edge from one after the request to one past the end of
the handshake. In one pass the host withdraws the request with the pin, and
the next access starts with the release. In a second pass, which also starts
at the edge of the request, the host holds the request over the reset.
Every step ends with two reads of CTRL, which must agree.

The outcomes that the run accepts follow the reset table of the interface
description (section 3) and are listed below.

==========================  ======  =============================  ====================================================
Reset                       Access  Accepted outcome               Further rule
==========================  ======  =============================  ====================================================
core                        read    0x351 (ran before the reset)   0x422 when the request rose after the pin fell;
                                    or 0x422 (ran after it)        0x351 when ``reg_ack`` rose before the pin fell;
                                                                   with 0x422, ``reg_ack`` rises after the release;
                                                                   CTRL reads 0x422 afterwards
core                        write   CTRL reads 0x422 (ran before   0x236 when the request rose after the pin fell;
                                    the reset) or 0x236 (ran       0x422 when ``reg_ack`` rose before the pin fell;
                                    after it)                      with 0x236, ``reg_ack`` rises after the release
register port, withdrawn    read    CTRL reads 0x351               a read acknowledged before the pin returns 0x351
register port, withdrawn    write   CTRL reads 0x351 (not run) or  0x236 when ``reg_ack`` rose before the pin fell
                                    0x236 (run)
register port, held         read    runs again after the release   returns 0x351
register port, held         write   runs again after the release   CTRL reads 0x236
==========================  ======  =============================  ====================================================

The monitors of the testbench check throughout that ``reg_ack`` is low while
``reg_rst_n`` is low and never rises without a request. Each core sweep must
see both outcomes, or it has not spanned the access. On the RTL the read ran
before the reset at 34 of 42 steps and the write at 33, and no check failed.

The sweep drops ``reg_rst_n`` only at falling edges of ``reg_clk``. A
separate testbench (``tb/reg_reset_tb.sv``, run by ``make reg-reset``) drops
it at five phases of the clock, 0.25 to 3.80 ns after a rising edge, and
holds the port to interface section 1. Its 36 cases check that ``reg_ack`` is
low 1 ps after the pin falls, including while an acknowledged write is in
flight, that a write first sampled at the first or second ``reg_clk`` edge
after the fall is executed at most once, that one first sampled at the third
edge or later is not executed, and that a request held over the release runs
once. The core is kept out of reset, and CTRL is read back after each case.
On the RTL, writes sampled at edges 0 and 1 were executed and those at edges
2, 3, 4 and 7 were ignored. The second-edge execution that the interface
allows needs the two ``core_clk`` synchronizers to differ by a cycle, which
zero-delay simulation never shows, so that outcome is allowed but not
exercised. ``make reg-reset-fault`` runs the bench on a copy of the top
without the gate on ``reg_ack``, which fails the power-on case and the seven
cases that reset the port while ``reg_ack`` is high, and no other. A second run of the write would only show if another write
came between the two, so the bench cannot see a double execution that leaves
CTRL unchanged.

6. Mutants that survive
=======================

The sign-off mutant draw, measured with ``signoff run signoff/tfoe.toml
--only design,bench,coverage,mutants`` on the eleven runs above, catches 29
of 30 mutants over all modules and 18 of 20 in control logic, above both bars.
Without the ``lanes`` and ``reset_sweep`` runs it caught 28 of 30 and 18 of
20. Mutant 25, one carry bit of a lane-6 partial-product compressor stuck at
1, survived until the ``lanes`` run (section 4) and is now caught by it. The
survivors are listed below with what was found for each.

=======  ==========================================  ================================================================
Number   Mutant                                      Finding
=======  ==========================================  ================================================================
27       exponent slot compare stuck at 1            equivalent in use: the slot in question is the last point's, and
                                                     writing it at every point's end leaves the last point's exponent
                                                     in it, as before
91, 107  valid bits of two combiner pipeline         feed only the combiner's clock-gate enable, so a stuck-at-1
         stages stuck at 1                           keeps the gate open and changes no output
=======  ==========================================  ================================================================

Two mutants of the report FIFO (slot 2 data and a slot write enable)
survived earlier drafts of the ``backpressure`` run. The run now holds the
sink until two more sets have closed, on the ``points`` case, and starts
counting stalls only once the outputs are live after reset, so the FIFO
fills whatever the initial values; both are caught.

7. Register-port reset of release 1.1
=====================================

ECO 1 (release 1.1) closes the window of section 5 in which a request first
sampled at one of the two ``reg_clk`` edges after ``reg_rst_n`` falls can
still be executed. Its bench is the patched copy of ``tb/reg_reset_tb.sv`` in
``eco/tfoe_eco1.patch``, run by ``make reg-reset-eco1``. It drops the pin at
the five phases of section 5 and at 3.10 and 3.30 ns, and stretches one low
phase of ``reg_clk`` by a different amount in each case, since the two clocks
are in a fixed ratio of 4.5 and would otherwise meet at two phases only. The
bench times when each request is first sampled. A request sampled before the
fall or within 904.2 ps after it may be executed once, intact, or not at all.
A later one must leave CTRL, IRQ_ENABLE and IRQ_STATUS unchanged, with
``reg_irq`` to match. The 69 cases are named by their group.

======  ================================================================
Group   Cases
======  ================================================================
a       power-on, and the reset while ``reg_ack`` is high (as section 5)
l       a request first sampled at the first or second edge after the
        fall, writes to CTRL and IRQ_ENABLE, a write-1-to-clear of
        IRQ_STATUS, reads, and a withdrawn request followed by an access
b       requests first sampled at edges 3, 4 and 7, or registered before
        the fall
d       a request held through the release, executed once and acknowledged
f       an access in the first cycle after the pin rises
======  ================================================================

The bench passes on the patched RTL (``make reg-reset-eco1``) and on the
netlist of the ECO (``make reg-reset-eco1-netlist``). Run on release 1.0's
RTL, it fails the nine ``l`` cases in which release 1.0 executes a write first
sampled at the first edge after the window (``l1``, ``l3``, ``l5``, ``l7``,
``l12``, ``l13``, ``l15``, ``l17`` and ``l24``) and no other
(``make reg-reset-eco1-fault``).

The bench cannot show four things. In zero-delay simulation the clear acts at
once, so a request inside the window is never executed and the window itself
rests on the timing of the pin's path (``signoff`` ``constrained`` and
``slack``). A clear at the next ``reg_clk`` edge, rather than an asynchronous
one, passes as well, since the bench sees only the ports. Release 1.0's
second-edge execution needs the two core-side synchronizers to differ by a
cycle, so those ``l`` cases pass on release 1.0 too. No register has a read
side effect, so a read in reset is checked only through ``reg_ack``, and
COMMAND is not written, since its effect shows only after a full set.

8. Speed grade tfoe_fast
========================

The speed grade (release 1.2) runs the locked bench on its patched RTL, the
copy with ECO 1's patch and ``eco/tfoe_fast.patch``, through the sign-off
configuration ``signoff/tfoe_fast.toml``. The eleven runs pass, and the
sustained run gives 45,362 cycles per occasion and a report latency of
45,617 cycles, two more than the base RTL, from the report port's output
stage. The mutant draw on the patched RTL caught 28 of 30 mutants over all
modules and 18 of 20 in control logic. Mutants 27, 91 and 108 of that draw
survive on the ECO 1 copy as well: an exponent slot compare and two bits of
the combiner's item at line 364, all stuck at 1. Mutant 30, one data bit of
report FIFO slot 2
stuck at 1 on the FIFO's shift path, is new in the grade's draw. It shows
only when a full FIFO shifts a word whose time-field bit 3 is 0, which the
``backpressure`` run does not produce on the patched RTL. The bench is locked
for the grade, so a module test of the report quantizer was added beside the
model tests (``tests/test_report_quantizer.py`` with
``tests/report_quantizer_tb.sv``). It fills the FIFO and, on the grade, the
output stage behind a stalled sink, drains them under five ``rpt_ready``
patterns, and checks every word's order and data, its hold while offered,
``reporting`` and ``set_done`` cycle by cycle, on the released and the
patched module. It requires full-FIFO shifts of words with bit 3 both low and
high, and it fails on a copy of the patched module with mutant 30 applied.
The sign-off draw still counts mutant 30 as a survivor, since it runs the
locked bench alone.

The bench never reads STATUS.REPORTING. The module test checks the
quantizer's ``reporting`` output against the words held, but not the
register read path behind it.

The own checks of the grade follow those of ECO 1 on the grade's copy:
``make four-state-fast``, ``make reg-reset-fast`` on the patched RTL and
``make reg-reset-fast-netlist`` on the final netlist, with ECO 1's bench as
its patch leaves it, ``make scan-shift-fast`` through all 16 chains of the
final netlist with its fault case, and ``make chain-compare-fast``, which
holds chain 15 to release 1.1's length and order and fails on a copy with
two flops swapped (``make chain-compare-fast-fault``). ECO 1's reset bench
keeps its 904.2 ps window, since the bench is locked for the grade. It runs
in zero delay, in which the clear acts at once, so the window rests on the
timing of the pin's path in either case (section 7), which sign-off holds to
the grade's 813.8 ps.

9. Refinement accuracy
======================

The fits of the specification, section 3.7, are checked by
``tests/test_refinement.py`` on the model, and through the cases on the RTL.
The tests are listed below.

=============================================  ====================================================================
Test                                           Check
=============================================  ====================================================================
first set after reset                          one set of 2 points after reset, CTRL 0x00000222, reference
                                               (12000, 0), point 1 at a delay of 10 samples and -6.328125 steps
                                               with a start phase of pi/8: the report word has time 80 and
                                               freq 619
random pairs                                   96 noise-free equal-amplitude pairs, seed 1, delays -20 to +20,
                                               offsets -7 to +7 steps, random phase and amplitude: t and fr within
                                               the accuracy of section 3.7, and no further from the offset than
                                               the nearest hypothesis plus half a unit
worst pair                                     the pair of largest fr error found by a search around the case in
                                               which M takes the farther hypothesis (4.30/64 step)
amplitude, fraction, flat                      A is the floor of the magnitude, the fraction is limited to one
                                               step, a denominator below zero gives a flat estimate in frequency
                                               and in delay, and a neighbour above the peak moves the fraction
                                               past half a step
=============================================  ====================================================================

On the model with the fits on M, the first test gives time 80 and freq 635,
and 70 of the 96 random pairs miss the accuracy, the worst by 24.6/64 step.
The ``registers`` case carries the first test's set, so the bench checks the
word 619 against the RTL, and ``edges`` carries pairs that reach the one-step
limit (unlimited fractions of 106/64 step and 18/8 sample) and negative
denominators in both fits.

The cases' channels carry 2% noise, reference taps and level steps between
occasions. Every set stays within the accuracy of section 3.7 except the
first ``edges`` set, whose three saturated products are equal in every
occasion and add a component at zero offset. Its pair 2 lies 5.4/64 step from
the offset, and the generator holds it to 6/64.

The locked bench checks A only where it moves a reported fraction, so a
module test of the peak search (``tests/test_peak_search.py`` with
``tests/peak_search_tb.sv``) drives ``tfoe_peak_search`` alone in the
combiner's item order and timing and compares every measurement with the
model. Its 70 pairs, from a fixed seed, include zero and negative
denominators with non-zero data in both fits, fractions at and past the
one-step limit, amplitudes on both sides of 2^18, peaks at d = 0 and d = 127
right after an interior pair, ties and frequency wrap. It resets the block at
eight points of the amplitude sequence and requires that the interrupted pair
and the next one give no measurement and that every later pair match the
model. The test fails on each of six faults that the locked bench lets
through: A bit 0, bit 2 or bit 18 stuck at 0, ``<`` in place of ``<=`` in the
delay flat test, the d = 127 edge test dropped, and the sequence's reset
removed. A reset in the cycle of the measurement hides the measurement with
or without that reset, so that one point cannot catch the last fault.
