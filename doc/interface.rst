.. ============================================================
.. interface.rst : ports and registers of TFOE
.. ============================================================

==========================
TFOE ports and registers
==========================

1. Ports
========

The ports are listed below by edge. Every input is sampled on the rising edge
of its clock, and every output is driven from a register of its clock, except
where the table says otherwise.

=================  =====  =====  =========  ==========================================================
Port               Dir    Bits   Clock      Function
=================  =====  =====  =========  ==========================================================
est_valid          in     1      core_clk   a beat is offered
est_ready          out    1      core_clk   the beat is accepted when valid and ready are both 1
est_data           in     64     core_clk   two estimates (specification, section 3.1)
est_side           in     8      core_clk   sideband, see below
rpt_valid          out    1      core_clk   a report word is offered
rpt_ready          in     1      core_clk   the word is taken when valid and ready are both 1
rpt_data           out    32     core_clk   report word (specification, section 3.9)
reg_clk            in     1      -          register port clock, 245.76 MHz
reg_rst_n          in     1      async      register port reset, active low
reg_req            in     1      reg_clk    request level of the four-phase handshake
reg_write          in     1      reg_clk    1 for a write, 0 for a read
reg_addr           in     8      reg_clk    register address
reg_wdata          in     32     reg_clk    write data
reg_ack            out    1      reg_clk    acknowledge level
reg_rdata          out    32     reg_clk    read data, valid while reg_ack is 1
reg_irq            out    1      reg_clk    interrupt, active high level
core_clk           in     1      -          core clock, 1105.92 MHz
core_rst_n         in     1      async      core reset, active low
scan_en            in     1      -          scan shift enable; also opens every clock gate
test_mode          in     1      -          test mode; resets bypass their synchronizers
scan_in            in     16     -          scan chain inputs, chain 15 on reg_clk
scan_out           out    16     -          scan chain outputs, tied low before scan insertion
=================  =====  =====  =========  ==========================================================

``est_ready`` and ``rpt_valid`` are registers gated by the asynchronously
asserted core reset, so they fall with ``core_rst_n``. ``reg_ack`` is gated
the same way by ``reg_rst_n``.

The sideband fields are listed below.

==========  ========  ================================================
Bits        Field     Meaning
==========  ========  ================================================
1:0         point     point p of the beat
3:2         occasion  occasion o of the beat
4           last      1 on the 384th beat of a point
6:5         carrier   carrier of the set
7           -         ignored
==========  ========  ================================================

1.1 Estimate port
-----------------

A beat is transferred in each cycle in which ``est_valid`` and ``est_ready``
are both 1. The source must hold the beat and ``est_valid`` until the beat is
accepted. ``est_ready`` can fall in any cycle, and is low from the final beat
of an occasion until the correlation of that occasion has read the snapshot
store. While ingest discards beats after a framing error, it accepts one beat
every cycle, except in the cycle after an error on a beat that would have
ended an occasion, in which ``est_ready`` is low.

1.2 Report port
---------------

A report word is transferred in each cycle in which ``rpt_valid`` and
``rpt_ready`` are both 1. ``rpt_data`` is stable while ``rpt_valid`` is 1 and
the word has not been taken. The sink can hold ``rpt_ready`` low for any time
without loss.

1.3 Register port
-----------------

An access is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, with ``reg_ack`` low.
2. The block executes the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may rise after that.

The host must hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` from the
rise of ``reg_req`` until ``reg_ack`` rises. An access takes about four
``reg_clk`` cycles to be acknowledged, and ``reg_ack`` falls about four cycles
after ``reg_req``. Each reset pin must stay low for at least three cycles of
its clock, and the reset of a domain ends on the fourth rising edge of its
clock after the pin rises (specification, section 6.2). The outcome of a
request that meets a core reset is given in section 3. ``reg_ack`` falls with
``reg_rst_n`` and stays low while the register port is in reset. ``reg_irq``
is low from the third ``reg_clk`` rising edge after the pin falls, and can
rise again from the sixth after the pin rises.

No request is executed while the register port is in reset. A request first
sampled at a ``reg_clk`` rising edge more than 904.2 ps (one core period) after
``reg_rst_n`` falls is never executed: a write leaves every register as it was,
and a read has no side effect. Whether a request first sampled within those
904.2 ps is executed is not defined. A request registered before the fall can
still be executed once, intact. A request that is high when the register-port
reset ends is taken as a new request. This is release 1.1, made as ECO 1 on the
reduced outline. Release 1.0, which both outlines carry, reaches the port logic
through the two-stage reset synchronizer only, so a request first sampled at
one of the first two ``reg_clk`` rising edges after the pin falls can still be
executed once there, without ``reg_ack``, and requests from the third edge on
are ignored.

2. Registers
============

Registers are 32 bits wide, one at each address. Unlisted addresses read 0 and
ignore writes, and unlisted bits read 0. Every register is in ``core_clk`` and
is reset by the core reset.

=======  ============  ======  ============  ==================================
Address  Name          Access  Reset         Function
=======  ============  ======  ============  ==================================
0x00     ID            RO      0x544601nn    nn is LANES
0x01     CTRL          RW      0x00000422    filter shifts and point count
0x02     COMMAND       WO      0             filter clear, reads 0
0x03     STATUS        RO      0             ingest and report state
0x04     IRQ_STATUS    W1C     0             interrupt events
0x05     IRQ_ENABLE    RW      0x00000001    interrupt enables
0x06     SET_COUNT     RO      0             sets reported
0x07     DROP_COUNT    RO      0             framing errors
=======  ============  ======  ============  ==================================

The fields are listed below. STATUS, IRQ_STATUS, SET_COUNT and DROP_COUNT
show an event within two ``core_clk`` cycles of the edge that accepted the
beat, put the report word into the report FIFO or took it at the report port.

==========  =======  ===========  ================================================================
Register    Bits     Name         Function
==========  =======  ===========  ================================================================
CTRL        2:0      TIME_SHIFT   kt of the tracking filter
CTRL        6:4      FREQ_SHIFT   kf of the tracking filter
CTRL        10:8     POINTS       N, points in use; a write of a value outside 2 to 4 leaves this field unchanged and writes the others
COMMAND     0        CLEAR        writing 1 makes every filter state invalid; other bits are ignored
STATUS      0        DISCARDING   ingest is discarding beats after a framing error
STATUS      1        SET_OPEN     ingest has accepted the first beat of a set but not its final beat
STATUS      2        REPORTING    the report FIFO holds a word
IRQ_STATUS  0        FRAME_ERROR  a framing error was seen
IRQ_STATUS  1        SET_DONE     the last report word of a set entered the report FIFO
IRQ_ENABLE  1:0      ENABLE       bit i passes IRQ_STATUS bit i to reg_irq
SET_COUNT   15:0     COUNT        sets whose last report word entered the FIFO, modulo 2^16
DROP_COUNT  15:0     COUNT        framing errors, saturating at 0xFFFF
==========  =======  ===========  ================================================================

``reg_irq`` is 1 while any IRQ_STATUS bit whose IRQ_ENABLE bit is 1 is set.
It is synchronized to ``reg_clk`` and follows the registers within four
``reg_clk`` cycles.

3. Requests that meet
=====================

The outcome of each request that can meet another on one register or resource
is listed below.

==============================================  ================================================================
Requests                                        Outcome
==============================================  ================================================================
IRQ_STATUS W1C and new event in one cycle       the bit stays set
CTRL write during a set                         the set keeps the values taken at its first beat; the write
                                                applies from the next set's first beat
CTRL write in the cycle of a set's first beat   the order is free: the set takes either value
COMMAND.CLEAR and filter update in one cycle    the state is cleared; the update is lost
COMMAND.CLEAR during a set                      states updated later in the set start afresh from their
                                                measurement
COMMAND.CLEAR while words wait to be sent       a word already in the report FIFO, or in the output stage
                                                of section 4, is sent as it was formed, and only the filter
                                                states are cleared
Register access that meets a core reset         an access that the core executes by the second ``core_clk``
                                                rising edge after ``core_rst_n`` falls, where the internal
                                                reset is asserted, is acknowledged as usual, also while the
                                                core is in reset. The reset undoes a write, and a read
                                                returns the value from before the reset. Any other access
                                                is acknowledged only after the reset ends and is executed
                                                once then, on the reset values
Register-port reset during an access            ``reg_ack`` falls with the pin; a request registered before
                                                the pin fell can still be executed once, intact; one first
                                                sampled within 904.2 ps after the fall may or may not be
                                                executed, and any later one is not (release 1.1; release 1.0
                                                can execute one first sampled at either of the two edges
                                                after the fall); a request still high when the reset ends
                                                is executed again
Core reset during an accepted beat or report    the transfer in the cycle where the pin falls does not complete;
                                                the set in flight and the FIFO are dropped
SET_COUNT or DROP_COUNT read as it changes      the old or the new value
==============================================  ================================================================

4. Speed grade tfoe_fast
========================

The speed grade ``tfoe_fast`` (release 1.2) is the reduced outline with ECO
1's register port, closed with ``core_clk`` at 813.8 ps (1228.8 MHz). Its
ports, pins, port budgets in picoseconds, registers and the handshakes of
sections 1 to 3 are those of release 1.1. The differences at the ports are
listed below.

==============================  ======================================  ======================================
Item                            Release 1.1                             Speed grade
==============================  ======================================  ======================================
``core_clk``                    904.2 ps, 1105.92 MHz                   813.8 ps, 1228.8 MHz
Report word at the port         one cycle after it enters the report    three cycles after it enters the report
                                FIFO                                    FIFO
Words held on the report side   4                                       7 (4 in the FIFO, 3 in the output
                                                                        stage)
STATUS.REPORTING                the report FIFO holds a word            the report FIFO or the output stage
                                                                        holds a word, the word offered on the
                                                                        port included
Register-port reset window      904.2 ps after ``reg_rst_n`` falls      813.8 ps after ``reg_rst_n`` falls
==============================  ======================================  ======================================

The report port is driven from an output stage, a two-entry buffer and an
output register behind the report FIFO, so that ``rpt_ready`` reaches only
that stage. The handshake of section 1.2 is unchanged: a word is held on
``rpt_data`` until it is taken, one word is taken in each cycle in which
``rpt_valid`` and ``rpt_ready`` are both 1, and ``rpt_valid`` still falls
with ``core_rst_n``. A core reset drops the words in the stage with those in
the FIFO. IRQ_STATUS.SET_DONE and SET_COUNT still count a set when its last
word enters the FIFO, which is two cycles earlier, against that word's
appearance at the port, than in release 1.1.

The rule of section 1.3 for a request sampled after ``reg_rst_n`` falls keeps
its form with the grade's core period: a request first sampled at a
``reg_clk`` rising edge more than 813.8 ps after the fall is never executed,
and the outcome of one first sampled within 813.8 ps is free.
