.. ============================================================
.. spec.rst : TFOE specification
.. ============================================================

=====================================================
TFOE time and frequency offset estimator
=====================================================

1. Design
=========

The TFOE compares the channel of up to three transmission points with the
channel of a reference point, and reports the time offset and the frequency
offset of each compared point. It serves coherent joint transmission in a
handset modem. Channel estimates arrive on the west port, one occasion at a
time. For each occasion the block correlates the per-subcarrier product of a
point and the conjugate reference against 128 delay hypotheses. After four
occasions it combines the occasions over 16 frequency hypotheses, finds the
peak of each pair, refines it by parabolic interpolation, filters it and sends
one 32-bit report word per pair on the north port.

The arrangement is the fast-time and slow-time matrix of *Radar Sinyal İşleme
Algoritmalarının FPGA ve GPU Üzerinde Uygulanmasının Başarım Analizi*
(section 3.4): subcarriers are fast time, occasions are slow time, and the
occasion combiner is the slow-time transform. The correlation peak is used
unnormalized, as in *Şablon Eşleştirme Yöntemi ile Nesne Takibi ve Yüksek
Hızlı FPGA Gerçeklemesi* (section 2.2.1), because normalization would scale
every hypothesis alike. One occasion is banked over several memories as in the
same thesis (sections 4.2.1 and 4.3.1).

The block is one flat level, ``tfoe``, in ASAP7, with 16 SRAM macros. The
reduced outline ``tfoe_reduced`` is placed and routed from the same
scan-inserted netlist.

The terms used below are listed in the following table.

========================  ====================================================
Term                      Meaning
========================  ====================================================
point p                   a transmission point, 0 to 3; point 0 is the reference
pair q                    point q compared with point 0, 1 to 3
occasion o                one measurement of all points, 0 to 3
set                       four occasions of one carrier, giving one report per pair
carrier c                 the carrier that a set belongs to, 0 to 3
subcarrier k              0 to 767
beat                      one accepted transfer of two estimates
delay hypothesis d        0 to 127, a time offset of d - 64 samples
frequency hypothesis f    0 to 15, a frequency offset of f - 8 steps
N                         points in use in a set, 2 to 4
========================  ====================================================

2. Units
========

The units are listed below in data-flow order. ``LANES`` is set in
``tfoe_pkg`` and may be 7 to 12.

=========================  ==============================  ====================================================
Unit                       Module                          Function
=========================  ==============================  ====================================================
Ingest                     ``tfoe_ingest``                 west port, framing, block exponents, snapshot writes
Snapshot store             ``tfoe_snapshot_store``         8 x 256x64 SRAM, one occasion
Conjugate product          ``tfoe_conj_product``           exponent alignment, one product a cycle, broadcast
Delay correlator array     ``tfoe_correlator_array``       ``LANES`` lanes, result drain
Correlator lane            ``tfoe_correlator_lane``        phase ramp, complex multiply, 24-bit accumulators
Correlation store          ``tfoe_correlation_store``      8 x 256x34 SRAM, four occasions
Occasion combiner          ``tfoe_occasion_combiner``      scale alignment, 16-point slow-time DFT, magnitudes
Peak search                ``tfoe_peak_search``            running maximum, neighbours, interpolation, quality
Tracking filter            ``tfoe_tracking_filter``        first-order filter per carrier and pair
Report quantizer           ``tfoe_report_quantizer``       report word, 4-entry FIFO, north port
Sequencer                  ``tfoe_sequencer``              occasion, pass and set control, interlocks
Register port              ``tfoe_reg_port``               reg_clk side and crossing of the register port
Registers                  ``tfoe_registers``              control, status and interrupt registers
=========================  ==============================  ====================================================

Every SRAM, clock gate and synchronizer is instantiated through a wrapper:
``tfoe_sram_256x64`` (fakeram_256x64), ``tfoe_sram_256x34``
(fakeram7_256x34), ``tfoe_clock_gate`` (ICG cell with test enable),
``tfoe_sync_2ff`` and ``tfoe_reset_sync``.

3. Number formats and arithmetic
================================

This section defines every result bit exactly. The reference model
``model/tfoe_model.py`` implements it, and the RTL must match it bit for bit.
Below, ``>>>`` is an arithmetic shift right (floor division by a power of
two), ``sat16`` clamps to -32768 to 32767, and ``mod`` gives a result between
0 and the modulus minus one.

3.1 Estimates and beats
-----------------------

An estimate is a complex value with 16-bit two's complement real and imaginary
parts. A beat carries two estimates of one point: subcarrier 2b in
``est_data[31:0]`` and subcarrier 2b+1 in ``est_data[63:32]`` for the b-th beat
of the point (b = 0 to 383). In each half, the real part is in the low 16 bits
and the imaginary part in the high 16 bits.

3.2 Block exponent
------------------

For each point and occasion, ingest forms the block exponent e (0 to 15), the
count of redundant sign bits of the largest component over the point's 768
estimates. With x the 16-bit components (real and imaginary parts of all 768
estimates), m is the OR over all x of ``(x XOR {16{x[15]}})[14:0]``, and e is
the number of leading zeros of m as a 15-bit value, so e = 15 when m = 0.
Shifting any of the point's components left by e never overflows.

3.3 Conjugate product
---------------------

For pair q and subcarrier k, with ``a = H_q[k] << e_q`` and
``b = H_0[k] << e_0`` (exact in 16 bits)::

    Pr = ar*br + ai*bi                  (33-bit)
    Pi = ai*br - ar*bi
    P  = ( sat16((Pr + 2^15) >>> 16), sat16((Pi + 2^15) >>> 16) )

Saturation acts only at +32767, and only when every part of a and b is
-32768, -32767 or +32767, as for a = b = (-32768, -32768), where Pr would
round to +32768.

3.4 Correlator lane
-------------------

Lane l in pass s holds delay hypothesis ``d = s*LANES + l``. Hypotheses from
128 up, in the last pass when ``LANES`` does not divide 128, are not computed.
The lane phase for subcarrier k is ``phase(k) = (k * (d - 64)) mod 1024``, a
10-bit value. The sine table holds
``Q[i] = round(2047 * sin(2*pi*i/1024))`` for i = 0 to 256, rounded half away
from zero. With quadrant ``u = phase[9:8]`` and index ``i = phase[7:0]``:

============  =============  =============
u             S(phase)       C(phase)
============  =============  =============
0             Q[i]           Q[256 - i]
1             Q[256 - i]     -Q[i]
2             -Q[i]          -Q[256 - i]
3             -Q[256 - i]    Q[i]
============  =============  =============

C is S of phase + 256 (mod 1024). The lane rotates the product by
``exp(+j*2*pi*phase/1024)`` and rounds each component to 14 bits::

    tr = Pr*C - Pi*S                    (28-bit)
    ti = Pr*S + Pi*C
    T  = ( (tr + 2^13) >>> 14, (ti + 2^13) >>> 14 )      (14-bit each)
    A  = sum of T over k = 0 to 767                       (24-bit each, cannot overflow)

A product that carries a delay of tau samples,
``P[k] ~ exp(-j*2*pi*k*tau/1024)``, therefore peaks at ``d = 64 + tau``.

3.5 Correlation entry and scale
-------------------------------

A correlation entry is ``E = (Ar >>> 7, Ai >>> 7)``, 17 bits each. Its scale is
``sigma = e_q + e_0`` of its pair and occasion (0 to 30), and its value is
``E * 2^-sigma`` in the units of the products.

3.6 Occasion combiner
---------------------

For a pair q and delay d, the combiner reads the four entries E_o and their
scales sigma_o, and aligns them to the smallest scale::

    smin = min over o of sigma_o
    E'_o = ( E_o.r >>> (sigma_o - smin), E_o.i >>> (sigma_o - smin) )

It then forms, for f = 0 to 15::

    S(f) = sum over o of E'_o * exp(-j*2*pi*(f - 8)*o/16)

as four twiddle groups. Group b (0 to 3) gives f = b, b+4, b+8 and b+12. The
twiddle index is ``m = ((b + 8) * o) mod 16`` and the twiddle is
``Tc = round(2048 * cos(2*pi*m/16))``, ``Ts = round(2048 * sin(2*pi*m/16))``,
rounded half away from zero::

    R_b[o].r = (E'_o.r*Tc + E'_o.i*Ts + 2^10) >>> 11
    R_b[o].i = (E'_o.i*Tc - E'_o.r*Ts + 2^10) >>> 11
    S(4a + b) = sum over o of R_b[o] * (-j)^((a*o) mod 4),    a = 0 to 3

Multiplication by -j maps (x, y) to (y, -x). The components of S fit in 20
bits, and ``|S|`` stays below 343,556. Two magnitudes are formed from S, the
search magnitude M for every hypothesis and the fit amplitude A for the peak
and its neighbours only::

    M(d, f) = max(|Sr|, |Si|) + ((3 * min(|Sr|, |Si|)) >> 3)    (19-bit unsigned)
    A(d, f) = floor(sqrt(Sr^2 + Si^2))                          (19-bit unsigned)

M lies between 0.97 ``|S|`` and 1.07 ``|S|``, depending on the phase of S.
That error is as large as the curvature between a frequency peak and its
neighbours, so the interpolation uses A.

3.7 Peak search and interpolation
---------------------------------

For each pair, the peak (d*, f*) is the hypothesis with the largest M. Equal
magnitudes are resolved to the smaller d, then to the smaller f. With
``A0 = A(d*, f*)``, the frequency neighbours are
``Af- = A(d*, (f* - 1) mod 16)`` and ``Af+ = A(d*, (f* + 1) mod 16)``, since
frequency is cyclic. When 0 < d* < 127, the delay neighbours are
``Ad- = A(d* - 1, f*)`` and ``Ad+ = A(d* + 1, f*)``. At d* = 0 or 127 no delay
interpolation is made. The denominators and numerators are::

    den_f = 2 * (2*A0 - Af- - Af+)        num_f = Af+ - Af-
    den_d = 2 * (2*A0 - Ad- - Ad+)        num_d = Ad+ - Ad-

The estimate is flat when den_f <= 0, or when 0 < d* < 127 and den_d <= 0.
An all-zero pair gives a flat estimate. A can rank the peak below a neighbour
that M ranked lower, so the vertex of the parabola can lie beyond half a
step. The rounded fraction of a step in units of 1/x is therefore limited to
one step::

    frac(x, num, den) = sign(num) * min(x, floor((2*x*|num| + den) / (2*den)))

and lies between -x and x. The measurement is::

    dt = frac(8, num_d, den_d)    when 0 < d* < 127 and the estimate is not flat, else 0
    df = frac(64, num_f, den_f)   when the estimate is not flat, else 0
    t  = 8*(d* - 64) + dt                      (10-bit signed, 1/8 sample)
    fr = (64*(f* - 8) + df) mod 1024           (10-bit, 1/64 hypothesis step)

The sum Msum of M over all 2048 hypotheses of the pair gives the quality::

    quality = 0                                          when the estimate is flat
    quality = min(255, floor(M0 * 4096 / Msum))          otherwise

where M0 = M(d*, f*), so quality is twice the ratio of peak to mean
magnitude, saturated.

On noise-free occasions of equal amplitude, with a delay tau between -20 and
+20 samples and an offset nu between -7 and +7 hypothesis steps, t lies within
1.25 of 8*tau and fr within 4.5 of 64*nu (modulo 1024). Both fractions are then
closer to the offset than the nearest hypothesis, apart from rounding to the
units of t and fr.

3.8 Tracking filter
-------------------

The filter keeps one state for each carrier and pair: a valid bit, a time
state T (18-bit signed, 8 fraction bits) and a frequency state F (18-bit
unsigned modulo 2^18, 8 fraction bits). The time shift kt and the frequency
shift kf (0 to 7) are those of the set. A measurement that is not flat updates
the state::

    not valid:  T = 256*t,  F = 256*fr,  valid = 1
    valid:      T = T + ((256*t - T) >>> kt)
                F = (F + (w >>> kf)) mod 2^18,  w = (256*fr - F) taken mod 2^18 as an 18-bit signed value

A flat measurement leaves the state unchanged. The reported values are::

    time = (T + 128) >>> 8            (0 when not valid)
    freq = ((F + 128) >> 8) mod 1024  (0 when not valid)

The frequency state, its update difference and the reported field wrap modulo
their range and never saturate. A peak at -8.25 hypothesis steps is thus sent
as 496.

3.9 Report word
---------------

One report word is sent per pair in use, pair 1 first, after the set's last
occasion. The fields are listed below.

===========  =======  ============================================
Bits         Field    Meaning
===========  =======  ============================================
31:30        carrier  carrier of the set
29:28        pair     pair q, 1 to 3
27:20        quality  section 3.7; 0 for a flat estimate
19:10        freq     filtered frequency offset, 1/64 step, modulo 1024
9:0          time     filtered time offset, 1/8 sample, two's complement
===========  =======  ============================================

4. Schedule and throughput
==========================

4.1 Occasion
------------

An occasion runs in two phases. In the ingest phase the block accepts N points
of 384 beats into the snapshot store, one beat a cycle. In the correlation
phase it runs ``ceil(128/LANES)`` passes, and each pass streams the 768
products of each pair in use to the lanes, one a cycle. A lane's accumulators
are copied to a result register at the end of each pair's stream, and the
results drain into the correlation store while the next stream runs. The
snapshot store holds one occasion, so ``est_ready`` is low from the occasion's
final beat until the last pass has read the store.

The cycle budgets at 8 lanes and four points are tabulated below.

========================================  ==========  ==============================
Item                                      Cycles      Limit
========================================  ==========  ==============================
Ingest of one occasion                    1,536
Correlation of one occasion               36,864
Occasion with ingest and interlocks       38,450      46,000
Combining, 384 pair-delays x 4 cycles     1,536
Refinement, filter and report word        about 350
Report latency                            38,800      36,864 + 6,500 = 43,364
========================================  ==========  ==============================

The correlation of one occasion takes (N - 1) x 768 x ceil(128/LANES) cycles.
With N points the occasion limit is
46,000 - (4 - N) x (384 + 768 x ceil(128/LANES)) cycles, and the report
latency limit is (N - 1) x 768 x ceil(128/LANES) + 6,500 cycles. The occasion
time is measured between the first accepted beats of consecutive occasions
with the source always valid and the sink always ready. Report latency is
measured from the last accepted beat of a set to its last report word.

4.2 Set control
---------------

The point count N, the carrier and both filter shifts are taken at the first
beat of a set and travel with the set as one record. The record, with the
twelve pair and occasion scales, is handed to the occasion combiner when the
combiner starts. The first beat of the next set is accepted only after the
combiner has taken the record of the set before, so a register write during a
set never changes the set in flight. The combiner reads all four occasions
while the next set is ingested. The correlator writes the next set's
occasion 0 only after the combiner has released the correlation store.

4.3 Back-pressure
-----------------

The report FIFO holds four words. While it is full, the peak search and the
combiner wait. While the combiner has not released the correlation store, the
next set's occasion 0 is not correlated, and the ingest of its occasion 1
waits in turn. No estimate or report is lost.

5. Framing
==========

Within an occasion, points arrive in order 0 to N-1, each as 384 beats with
``last`` on the 384th beat only, and occasions arrive in order 0 to 3 with the
carrier of the set's first beat. Any other accepted beat is a framing error,
unless ingest is discarding. The set is then dropped with no report,
FRAME_ERROR is set, DROP_COUNT counts up, and ingest discards beats until a
set starts. Until then no further error is raised, and STATUS.DISCARDING
stays 1.

A set can start at a beat with point 0 and occasion 0 that follows a boundary.
A boundary is an accepted beat with ``last`` set, or the 384th accepted beat
counted from the previous boundary. The beat that raised the error counts. So a
set whose final beat lacks ``last`` is dropped, and the next set is taken.
Ingest leaves reset as if a boundary had just been accepted, so a set whose
first beat is accepted in the first cycle in which ``est_ready`` is high is
taken, and no error is raised for the reset itself. ``est_side[7]`` is
ignored.

The beat that raises an error is discarded even when it has point 0 and
occasion 0, so it never starts a set. A beat other than point 0 and occasion 0
right after a completed set or after reset is an error, although no set is
dropped by it. A point-0, occasion-0 beat with ``last`` set after a boundary
starts a set, which is dropped at once, so it raises an error even while
ingest discards.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed below. ``core_clk`` and ``reg_clk`` are asynchronous to
each other.

==============  ==============  ==============  ============================
Clock           Frequency       Period          Function
==============  ==============  ==============  ============================
core_clk        1105.92 MHz     904.2 ps        nine times 122.88 Msps
reg_clk         245.76 MHz      4069.0 ps       register port
scan shift      100 MHz         10 ns           both clocks in mode ``shift``
==============  ==============  ==============  ============================

Setup uncertainty is 27 ps and hold uncertainty 8 ps. Timing is closed at SS
(0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip
variation, and the SRAMs' typical-only views take a 10% derate.

6.2 Resets
----------

Each domain has its own reset pin, which must stay low for at least three
cycles of its clock (2.7 ns for ``core_rst_n``, 12.2 ns for ``reg_rst_n``). A
shorter pulse can reopen a port gate before the internal reset has cleared the
registered handshake behind it. ``tfoe_reset_sync`` asserts its output with
the pin and releases it on the second clock edge after the pin rises. Its flops
are the only flops with an asynchronous reset and stay out of the scan chains.
In ``test_mode`` the pin bypasses the synchronizer. The synchronizer's output
drives only the port gates and a ``tfoe_sync_2ff``, whose output is the
synchronous reset of all other logic of that domain. The internal reset is
therefore asserted on the second rising edge of the domain's clock after the
pin falls and released on the fourth after the pin rises, and the reset of the
domain ends at that edge. Both assertion and release of the internal reset are
synchronous, and no asynchronous edge reaches a running flop as data. Release
1.1 adds one more asynchronous clear, that of the register port's request hold
register (section 10).

A core reset alone has the following effect:

* ``est_ready`` and ``rpt_valid`` fall with the pin, ahead of the internal
  reset, so no transfer completes at or after the edge where reset is
  applied. This gate is bounded by a ``set_max_delay``.
* Every core register returns to its reset value, the set in flight and the
  report FIFO are dropped, and every filter state becomes invalid.
* Clock gates are held open while the internal reset is asserted, so every
  gated register receives its reset.
* The core half of the register crossing keeps running, but starts no access
  while the internal reset is asserted. An access that meets the reset is not
  counted as done and is issued again after the reset ends. An access already
  done keeps its completion, which the core reset never clears, so its
  acknowledge still follows. The outcome at the register port is given in the
  interface description, section 3.

A reset of ``reg_clk`` alone drops ``reg_ack`` with the pin and leaves the
core running. The gate is bounded by a ``set_max_delay`` of one ``reg_clk``
period (4,069 ps), since the pin is asynchronous and the chip samples
``reg_ack`` on ``reg_clk``. The outside takes ``reg_ack``'s 1,830 ps output
budget from that bound, which leaves 2,239 ps from the pin through the
synchronizer's clear and the gate to the port. The held address, write flag
and write data are never reset, and change only when a new request is
registered, so a write that the core is executing completes intact or does not
happen. The core half of the crossing is reset by the register-port reset
synchronized into ``core_clk``.

6.3 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are 1, and the functional port budgets do not
apply. Scan is full scan with 16 chains: 15 in ``core_clk`` and one in
``reg_clk``, and no chain crosses domains. Scan insertion swaps every flop but
the reset synchronizers' for its scan twin and stitches the chains in a fixed
order by unit. ``scan_out`` is tied low in the RTL and driven by the chains
after insertion.

6.4 Clock gates
---------------

Clock gates are ``tfoe_clock_gate`` instances with their test enable on
``scan_en``: one for each lane, one each for ingest, the combiner and the peak
search, and one for each SRAM on its access. The enable of every logic gate
includes the internal reset.

7. Floorplan
============

The die is a square of side W with a notch of 0.30W by 0.35W at its northwest
corner. The notch is a hard placement blockage and a routing blockage on every
layer, and the grid has no straps in it. The core area is the square less the
notch, 0.895 W^2, and W is set so that the standard-cell area of the
scan-inserted netlist plus the macro area is 50% of it. The macros are
8 x 702.24 um^2 and 8 x 375.06 um^2, 8,618.4 um^2 together.

The first synthesis at ``LANES`` = 7 gives 10,612 um^2 of standard cells in
the scan-inserted netlist. With 182.7 um^2 of taps and the macros, the 50%
rule gives W = 207.30 um, which is rounded up to 207.36 um, a multiple of the
row height. The notch is then 62.21 um by 72.63 um, the notched core
38,483 um^2, and the utilization at the floorplan 50.4%. The reduced outline
moves the east edge to 199.07 um.

The regions of the first floorplan are listed below with x from the west edge
and y from the south edge, as fractions of W.

==================  ================  ================  ============================================
Region              x                 y                 Contents
==================  ================  ================  ============================================
Notch               0 to 0.30         0.65 to 1.00      nothing
West column         0 to 0.08         0 to 0.65         ingest input registers
Snapshot block      0.08 to 0.58      0 to 0.44         8 x 256x64, pins facing channels
Middle band         0.08 to 0.58      0.44 to 0.60      ingest write side, conjugate product
Array               0.58 to 0.886     0 to 0.60         lanes
Correlation row     0.30 to 0.886     0.60 to 0.82      8 x 256x34, pins facing channels
North band          0.30 to 0.96      0.82 to 1.00      combiner, peak search, filter, quantizer
East pocket         0.886 to 0.96     0 to 0.82         register port, crossing, reg_clk tree
Strip               0.96 to 1.00      0 to 1.00         east pins and their wires only
==================  ================  ================  ============================================

Pins lie on these spans: west, y from 0.05W to 0.60W; north, x from 0.35W to
0.90W; east, y from 0.10W to 0.80W; south, x from 0.60W to 0.90W. Macro pins
are on one vertical edge (M4), so macros are placed R0 or MY. Signals route on
M1 to M7. The reduced outline moves the east edge to 0.96W and keeps every
other pin, macro and region.

The reduced core is 0.855 W^2, so its utilization limit of 56% equals
0.56 x 0.855 / 0.895 = 53.5% of the base core. The routed base outline is
therefore held to at most 52% utilization (cells, taps and macros over the
notched core, fill and decap excluded), which leaves 1.5 points for the extra
buffers of the reduced run. Cell area may also grow at most 15% from the
scan-inserted netlist to the routed database. Both figures are measured at
every routed run.

8. Clock tree and power
=======================

The core tree is rooted near the array's centroid. The registers at the west
and north ports must sit within 5% of the period (45 ps) of the mean clock
arrival. The SRAM clock pins are hung on the register tree about 60 ps ahead
of the registers that drive their inputs, to absorb the SRAMs' 50 ps hold
requirement. The reg_clk tree stays in the east pocket.

The clock tree stage realizes this as follows. The SRAM clock gates are taken
off the tree before it is built, sized up from ICGx1 to ICGx5, and each facing
pair of SRAMs is fed by one BUFx8 hung on a chosen tap of the register tree.
One BUFx8 delay stage ahead of the ingest clock gate moves the west port
registers toward the mean arrival. On the routed block (runs route-1 and
clean-1) the mean insertion of ``core_clk`` was 306 ps at SS, the west port
registers lay between -12 and +21 ps of the mean and the north ones between
-12 and +11 ps, and the SRAM clock pins led by 74 to 106 ps (route-1).

The grid runs M1 and M2 rails up to top straps, which are the block's supply
pins. Static IR drop is at most 3% per rail. For IR analysis 2.0 mW is added to
each 256x64 and 1.2 mW to each 256x34, so the grid has dense M5 straps over
both macro rows as well as over the array. Cells are LVT, with SLVT only where
timing needs it, at most 32% of cells.

9. Unit interfaces
==================

All units run on ``core_clk`` with the synchronous, active-high internal
reset ``reset`` and receive ``scan_en`` for their clock gates. Pulses last one
cycle. The signals that cross between unit groups are listed below, by name as
they appear on the module ports.

9.1 Correlation store
---------------------

``tfoe_correlation_store`` has one write port, driven by the correlator array,
and one read port, driven by the occasion combiner. Occasion o uses banks 2o
and 2o+1. The entry of pair q and delay d is in bank ``2o + d[0]`` at address
``{q - 1, d[6:1]}``, and is packed as ``{imag[16:0], real[16:0]}``.

================  =====  ====  ========================================================
Port              Dir    Bits  Function
================  =====  ====  ========================================================
wr_en             in     1     write one entry this cycle
wr_occasion       in     2     occasion o
wr_pair           in     2     pair q, 1 to 3
wr_delay          in     7     delay hypothesis d
wr_entry          in     34    entry
rd_en             in     1     read the entries of all four occasions this cycle
rd_pair           in     2     pair q
rd_delay          in     7     delay hypothesis d
rd_entry          out    136   entry of occasion o in bits 34o+33 to 34o, the cycle after rd_en
================  =====  ====  ========================================================

The sequencer's interlocks keep reads and writes apart, so a bank never sees
both in one cycle.

9.2 Sequencer and combiner
--------------------------

The sequencer starts the combiner once the last entry of a set's occasion 3 is
written, and only while ``comb_busy`` is low. The combiner takes the record at
``comb_start`` and keeps ``comb_busy`` high from the next cycle until its last
read of the correlation store.

================  ======  ====  ========================================================
Port              From    Bits  Function
================  ======  ====  ========================================================
comb_start        seq     1     pulse: take the record and start
comb_pairs        seq     2     pairs in use, N - 1
comb_carrier      seq     2     carrier of the set
comb_time_shift   seq     3     kt of the set
comb_freq_shift   seq     3     kf of the set
comb_scales       seq     60    scale of pair q and occasion o in bits 5i+4 to 5i, i = 4(q - 1) + o
comb_busy         comb    1     the combiner holds the correlation store
================  ======  ====  ========================================================

9.3 Report side
---------------

The combiner, peak search, tracking filter and report quantizer form the report
side. It drives the report port through ``rpt_valid_q`` and ``rpt_data``; the
top level gates ``rpt_valid_q`` with the asynchronous core reset.

================  ======  ====  ========================================================
Port              Dir     Bits  Function
================  ======  ====  ========================================================
rpt_valid_q       out     1     FIFO head is valid, before the reset gate
rpt_ready         in      1     from the port
rpt_data          out     32    FIFO head
set_done          out     1     pulse: the last report word of a set entered the FIFO
reporting         out     1     the FIFO holds a word
filter_clear      in      1     pulse: every filter state becomes invalid
================  ======  ====  ========================================================

9.4 Ingest side and registers
-----------------------------

The ingest side's ready and the register access ports of the core are listed
below.

================  ======  ====  ========================================================
Port              Dir     Bits  Function
================  ======  ====  ========================================================
est_ready_q       out     1     ingest ready, before the reset gate
ctrl_points       in      3     CTRL.POINTS
ctrl_time_shift   in      3     CTRL.TIME_SHIFT
ctrl_freq_shift   in      3     CTRL.FREQ_SHIFT
frame_error       out     1     pulse: a framing error
discarding        out     1     STATUS.DISCARDING
set_open          out     1     STATUS.SET_OPEN
================  ======  ====  ========================================================

9.5 Register access
-------------------

``tfoe_reg_port`` hands each access to ``tfoe_registers`` in ``core_clk`` as a
one-cycle pulse. The read data is a combinational function of the address and
is captured by the crossing at the same edge.

================  ======  ====  ========================================================
Port              From    Bits  Function
================  ======  ====  ========================================================
acc_valid         port    1     pulse: execute the access
acc_write         port    1     write
acc_addr          port    8     address
acc_wdata         port    32    write data
acc_rdata         regs    32    read data of acc_addr
irq_level         regs    1     any IRQ_STATUS bit whose IRQ_ENABLE bit is 1, to be synchronized
================  ======  ====  ========================================================

10. Release 1.1: ECO 1
======================

Release 1.1 changes the register port of the reduced outline, which goes to
tapeout, as a functional ECO on its routed database. The base outline and the
RTL sources stay as they are, and the change is the patch
``eco/tfoe_eco1.patch``, which make applies to a copy of the RTL and bench.

In the RTL sources the register-port reset reaches the request hold register two
``reg_clk`` edges after the pin, through the synchronous internal reset, so a
request first sampled at one of those two edges can still be executed. In
release 1.1 the hold register ``held_request`` has an asynchronous clear,
driven by the reset synchronizer's output ``reg_rst_sync_n``, which falls with
the pin. The synchronous reset still holds it clear for the two edges after
the synchronizer releases, so a request that is high when the reset ends is
taken as a new one, as before. The write flag, address and data keep their
load enable and have no reset. Every other register is unchanged.

The fields' load enable is ``reg_req && !held_request && !reg_reset``, and
``reg_reset`` rises only two edges after the pin falls, so when the clear
lands with ``reg_req`` still high, the fields load again from the pins at the
next ``reg_clk`` edges. The core still executes an access already handed to
it with the fields that it was raised with: the load needs ``reg_req`` high,
and the host must hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` while
``reg_req`` is high and ``reg_ack`` has not risen (interface description,
section 1), so the reload writes the same values.

The clear is asserted asynchronously and released on ``reg_clk``, so its
release is timed as recovery and removal. Its assertion is bounded with the
reset pins' ``set_max_delay`` of one core period (904.2 ps), through the
flop's clear arc, up to the core synchronizer and the field registers. A
request first sampled at an edge more than 904.2 ps after the pin falls is
therefore never executed, and the outcome of one within that window is free.
At SS the held request is clear 331.7 ps after the pin falls (run eco1-2).

The only flop of the library with a reset, DFFASRHQNx1, has no scan pins. A
mux on ``scan_en`` in front of it, built from an AO22 and an inverter since
the library has no mux cell, takes the previous flop of the ``reg_clk`` chain,
so the chain keeps its length and order. In ``test_mode`` the pin drives the
clear directly, so ``reg_rst_n`` must be held high during shift, as the
shift constraints and the tester's sequence do. The set pin is tied high.

The ECO stage (``flow/scripts/eco1.tcl``) removes the fill in a window around
the old flop, places the new flop, mux and tie there with every other cell
locked, routes the changed nets incrementally, and fills the window again.
The changed cells are found by ``flow/scripts/eco_patch.py``, which compares
the reduced outline's final netlist with the synthesis of the patched RTL.

11. Release 1.2: speed grade tfoe_fast
======================================

Release 1.2 adds a speed grade of the tapeout block, ``tfoe_fast``, closed
with ``core_clk`` at 813.8 ps (1228.8 MHz, ten times the 122.88 Msps
front-end rate), for a chip that serves more carriers from one block. It is
a drop-in for the reduced outline with ECO 1: the outline, every pin, the
macros and their placement rules, ``LANES`` = 7, ``reg_clk``, scan, the
modes, the port budgets in picoseconds and the cycle targets are those of
release 1.1. The grade's RTL is that of the sources with ECO 1's patch and
``eco/tfoe_fast.patch`` applied in that order to a copy.

11.1 Budgets
------------

At SS a register-to-register path has 813.8 - 27 = 786.8 ps, about 749 ps of
cell and wire delay after the 5% late derate. The north port leaves
813.8 - 450 - 27 = 336.8 ps inside the block and the west port 426.8 ps.
Every bound of one core period becomes 813.8 ps: the reset pins' paths, the
crossings into ``core_clk`` and ECO 1's window after ``reg_rst_n`` falls.
The constraints take the period from ``constraints/tfoe_fast.sdc``, which is
read ahead of ``func.sdc`` or ``shift.sdc``. For static IR drop, the macro
power scales with the access rate to 2.23 mW per 256x64 and 1.34 mW per
256x34.

11.2 Report port output stage
-----------------------------

In release 1.1 the worst setup path at SS ran from ``rpt_ready`` through the
report FIFO's pop into its slot load enables, about 410 ps inside the block
at sign-off. The grade drives the north port from an output stage: a
two-entry buffer and an output register behind the FIFO. The FIFO passes its
head word into the buffer whenever an entry is free, which depends on the
buffer's own valid bits alone, and the output register takes the oldest
buffered word when it is empty or its word is being taken. ``rpt_ready``
therefore reaches only the output register and the buffer's read side, 36
flops on one load enable. ``rpt_valid`` is the output valid gated by the core
reset synchronizer's output, as before.

A word is offered two ``core_clk`` cycles later than without the stage, and the
stage passes one word per cycle while ``rpt_ready`` is 1. The report side
holds up to seven words. A pair's credit is still returned when its word
leaves the FIFO, which is safe because the buffer takes a word only into a
free entry. ``reporting`` (STATUS.REPORTING) is 1 while the FIFO or the stage
holds a word. The stage adds 101 flops and about 60 um^2, and nothing per
pass, so the sustained run gives 45,362 cycles per occasion, as on the base
RTL, and a report latency of 45,617 cycles, two more.

The two one-cycle loops, each lane's 24-bit accumulator and the running
maximum's compare-and-select, are unchanged.

11.3 Implementation
-------------------

The grade's scan stage keeps ECO 1's request hold register, a DFFASRHQNx1
with no scan twin, at its place in the ``reg_clk`` chain behind a mux on
``scan_en`` (an AO22 and an inverter), so chain 15 has release 1.1's 81 flops
in release 1.1's order. The placement stages model the SRAMs' clock lead
with a latency of -60 ps on the macro clock pins and their clock gates while
the clocks are ideal, and report the SRAM inputs and gate enables as a group
of their own. After the tree is built, the clock-tree stage moves any branch
of west or north port registers whose registers lie more than 25 ps off the
mean clock arrival, a register on the ungated tree by itself or the clock
gate above it, to the tree driver that centres them on the mean. The port
registers are held within 40.7 ps, 5% of the period, from the clock tree on.
