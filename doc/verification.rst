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
``points`` because its sets give one, two and three report words.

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
                d = 0 and d = 127; COMMAND.CLEAR
framing         each kind of framing error, a missing ``last`` on a set's final beat and
                resynchronization (R8); IRQ_STATUS, IRQ_ENABLE and DROP_COUNT
backpressure    the points case at full rate with ``rpt_ready`` held low until the report FIFO is
                full, then for long random periods
core_reset      core reset in mid-traffic with a set starting and a register access in the first
                cycle after it (R7, R8, R9); a reset while ``est_valid`` is low and the ingest
                clock gate is closed
reg_reset       register-port reset during traffic and during an access, with an access in the
                first cycle after it
registers       every register's reset value and access type, W1C against a new event, unmapped
                addresses
==============  ====================================================================================

4. Mutants that survive
=======================

The sign-off mutant draw catches 28 of 30 mutants over all modules and 18 of
20 in control logic, above both bars. The survivors are listed below with
what was found for each.

======  ==========================================  ================================================================
Number  Mutant                                      Finding
======  ==========================================  ================================================================
25      one carry bit of a lane-6 partial product   shifts one rounded term by one unit now and then; the error
        compressor stuck at 1                       reaches a report only when it crosses a truncation boundary of
                                                    the entry and then moves a peak fraction, which the cases rarely
                                                    do. No top-level test is known that shows it reliably.
27      exponent slot compare stuck at 1            equivalent in use: the slot in question is the last point's, and
                                                    writing it at every point's end leaves the last point's exponent
                                                    in it, as before
91,     valid bits of two combiner pipeline         feed only the combiner's clock-gate enable, so a stuck-at-1
107     stages stuck at 1                           keeps the gate open and changes no output
======  ==========================================  ================================================================

Two mutants of the report FIFO (slot 2 data and a slot write enable)
survived earlier drafts of the ``backpressure`` run. The run now holds the
sink until two more sets have closed, on the ``points`` case, and starts
counting stalls only once the outputs are live after reset, so the FIFO
fills whatever the initial values; both are caught.
