.. ============================================================
.. refine-2.rst : every level laid out again with clock fixes
.. ============================================================

============================================================
Run refine-2: every level with the port registers on the mean
============================================================

1. Run
======

Run refine-1 (``refine-1.rst``) failed sign-off on ECO 1 and on the speed
grade in the ``clocks`` check. The first and last registers of the scan
chains lay up to 48.2 ps from the mean clock arrival, because the clock-tree
stage's port group and the clock report took only the west and north port
registers, while sign-off counts the scan chain ends as port registers too.
One clock pin reached 110.7 ps of slew at TT, because the ECO round's
sink-slew split ran only on the speed grade and only on nets that also
drive clock buffers. Run refine-2 lays all four levels out again with
these fixes, from the same RTL and netlists.

It ran in a clean clone of commit 6164e14 under ``/var/cache``, with
``build/`` linked to an empty folder. Synthesis, scan, floorplan and
placement of every level, and the synthesis of ECO 1 and of the grade, were
copied from run refine-1's build of the same sources with their dates, so
the flow took them as built and started every level at its clock tree. The
commits below were pulled into the clone during the run. Each changes a
stage of the base outline only, or adds a step after the ECO round, so the
stage inputs of the other levels stayed the same.

==========  ==================================================================
Commit      Change
==========  ==================================================================
6164e14     port group and clock report take the scan chain ends; port group
            and sink-slew split on every level; split also on leaf nets
5d880a7     base outline: port registers moved by subtree
            (``flow/scripts/port_subtrees.tcl``)
84ec9a0     port subtrees: gated registers delayed, not moved; loop check
da6454b     port subtrees: nested units move on their own
6d7a343     port subtrees: the SRAM pair buffers can take a unit
7e781b5     second ECO round on the routed database where the first misses
390ea58     second round only on an extracted miss
==========  ==================================================================

The stages ran in the order below, with the memory gate passing the
router's rounds one at a time (``make`` targets of ``flow/stages.mk``):

.. code-block:: text

   make build-reduced-final; make build-eco1; make build-reduced
   make build-fast
   make build-base
   make build-base; make build-fast          (the second ECO round)
   make signoff-base, signoff-reduced, signoff-eco1, signoff-fast
        SIGNOFF_ARGS=--record, side by side in a 42 GB pool
   make level-checks

2. Clock tree and port registers
================================

The reduced outline and the grade moved registers and clock gates in
``cts.tcl``. On the base outline the same group found 143 of 154 branches
more than 25 ps off the mean, because the tree hangs the report quantizer's
registers under the north edge seven buffers below the root, 19 to 70 ps
late. Moving each register by itself onto a few tree drivers made it worse
(-38.7 to +89.2 ps). The base outline therefore moves whole subtrees whose
registers are mostly port registers, and gives each port register that is
still early, such as a scan chain end inside a correlator lane's clock
gate, up to four BUFx4 on its clock pin.

=====================  ===============================  ============================  =============
Level                  Port registers before the group  After (tree's M5 wire model)  Limit
=====================  ===============================  ============================  =============
``tfoe``               -48.2 to +73.8 ps                -23.7 to +32.1 ps             45.21 ps
``tfoe_reduced``       5 of 154 branches beyond 25 ps   -28.0 to +20.9 ps             45.21 ps
``tfoe_fast``          42 of 58 branches beyond 25 ps   -23.7 to +16.7 ps             40.69 ps
=====================  ===============================  ============================  =============

The base outline moved 13 units, three of them tree buffers, and added 7
delay buffers. Its first two attempts are not kept: with units nested into
the outer one, two north subtrees shared one shift and stayed at +45.7 ps,
and without the SRAM pair buffers as drivers one of them found no early
driver nearby.

3. Route and ECO rounds
=======================

Every route ran at 14 threads with no global-route overflow and ended with
no router or antenna violation. The figures are the flow's own, on the
extracted database.

=========================================  ============  ================  ============
Figure                                     ``tfoe``      ``tfoe_reduced``  ``tfoe_fast``
=========================================  ============  ================  ============
tree stage, setup and hold (SS, FF)        +7.7, +10.0   +29.4, +8.6       +0.3, +8.5
routed, setup at SS                        +37.0 ps      +40.8 ps          +12.4 ps
routed, hold (worst of SS and FF)          +1.4 ps       -11.5 ps          +7.3 ps
ECO round, clock branches split            3 (3 regs)    1 (1 reg)         3 (29 regs)
ECO round, setup and hold                  +36.5, +9.9   +40.8, +10.0      +12.1, -6.8
DRT-1231 stops in the round                1             0                 0
second ECO round, setup and hold          not needed    not needed        +12.1, +10.0
route and ECO minutes (gate)               25.0, 29.1    31.7, 19.2        31.0, 16.6
=========================================  ============  ================  ============

The grade's round split three clock branches of 29 registers for clock slew
and repaired hold on placement estimates for the new clock nets. Once
routed and extracted, the clock behind the split reached
``u_report_quantizer/read_pointer`` 40 ps after the launch of its scan-in
path, and hold at FF read -6.8 ps. The flow now runs the round again on its
own routed database where the first round ends on a violation or a
negative slack (``flow/stages.mk``, ``eco/again.done``). The grade's second
round added 10 hold buffers and ended at +10.0 ps in 17 minutes.

The base outline's round stopped once on DRT-1231 at
``u_ingest/beat_point[0]/SI`` and routed clean at its second attempt with
the nets around that pin routed afresh. The reduced outline's round was
clean at its first attempt without release 1.0's pin list, which now lies
in ``eco/retired``.

ECO 1's round on the reduced outline's final database replaced
``u_reg_port/held_request`` under its name, added the scan mux's AO22 and
inverter and a tie cell, routed the patch's 9 nets afresh and ended with no
router or antenna violation at +40.8 ps setup and +10.0 ps hold (FF).

4. Sign-off
===========

The four sign-off runs used ``--record``, which wrote every level's figures
to ``signoff.csv`` without comparing them. The base and reduced outlines ran
side by side at 3 jobs, then ECO 1 at 3 jobs beside the grade at 6.

.. code-block:: text

   SIGNOFF PASS tfoe: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tfoe_reduced: 30 passed; not applicable: antenna, levels, faults, record
   FAIL  goals        8 of 9 items passed, 0 s
         fail nets_rerouted: 62 (at most 60)
   SIGNOFF FAIL tfoe_reduced_eco1 (not signed off): 29 passed; failed: goals;
   not applicable: antenna, levels, faults, record
   SIGNOFF PASS tfoe_fast: 30 passed; not applicable: antenna, levels, faults, record

The ``lock`` check passed on every level. ECO 1 missed only its target of
rerouted nets. Its stage routed the patch's 9 nets afresh, and the detailed
router rerouted the others around them. Run refine-1 counted 60. The target
is left as it was set.

======================================  =============  ===============  =============  ===============
Figure                                  ``tfoe``       ``tfoe_reduced`` ECO 1          ``tfoe_fast``
======================================  =============  ===============  =============  ===============
run                                     signoff-15     signoff-16       signoff-17     signoff-18
setup at SS (func)                      +35.8 ps       +40.8 ps         +40.8 ps       +12.2 ps
hold at SS, TT, FF                      +11.7, +12.0,  +17.4, +16.9,    +15.5, +16.3,  +14.7, +13.3,
                                        +9.3 ps        +10.0 ps         +10.0 ps       +9.5 ps
port skew at SS, TT, FF (core_clk)      39.9, 32.8,    23.1, 19.8,      22.8, 19.6,    40.4, 31.5,
                                        28.6 ps        18.0 ps          17.8 ps        27.2 ps
port skew limit                         45.21 ps       45.21 ps         45.21 ps       40.69 ps
clock pin slew at TT                    47.9 ps        32.0 ps          32.0 ps        44.0 ps
static IR drop                          1.03%          1.58%            1.58%          0.94%
power                                   64.7 mW        64.6 mW          64.6 mW        72.0 mW
utilization (own check)                 51.96%         54.16%           54.16%         54.42%
cell growth from the scan netlist       0.79%          0.50%            0.50%          0.98%
SLVT share                              10.63%         10.67%           10.67%         11.28%
======================================  =============  ===============  =============  ===============

DRC, LVS and routing passed on every level, and so did the ``rebuilt`` check,
so every built LEF and pin list equals the committed views. The grade's port
skew passed by 0.3 ps at ``u_report_quantizer/read_pointer``, behind a buffer
of the ECO round's clock sink-slew split.

5. Own checks
=============

``make level-checks`` passed, each fault case failing as it should. It wrote
the hash list of every level (``refine-2.sha256``), compared the two
outlines' pins and ECO 1's against the reduced outline's (222 pins each), and
ran the scan shift through all chains of the final netlists, the four-state
runs, ECO 1's and the grade's checks and the register-port reset benches.
Each level's sign-off step also ran the utilization check, the model
comparison and the clock report on the ECO database. All passed but the
grade's clock report:

.. code-block:: text

   west          75       -7.7      +17.2     17.2    40.7  PASS
   north         38      -12.1      +42.1     42.1    40.7  FAIL
   scan          30      -18.4       +8.5     18.4    40.7  PASS
   CLOCK REPORT FAIL

It reads the flow's extraction at SS, which puts the split register 1.7 ps
further from the mean than sign-off's. The base outline's clock report read
-33.5 to +40.2 ps against 45.2 ps.

6. Gate timeline and what was not run
=====================================

The memory gate's record (``python3 scripts/gate_timeline.py
build/.memory/peaks.txt``) gives the router's rounds and the sign-off runs
below. Every other stage claimed 3 GB and peaked under 2.3 GB.

==============================  ========  ======  ======  =====  =======
Stage                           Start     Waited  Length  Claim  Peak
==============================  ========  ======  ======  =====  =======
route-tfoe_reduced              09:12:38  0.0     31.7    32 GB  29.8 GB
eco-tfoe_reduced                09:44:18  0.0     19.2    32 GB  30.8 GB
route-tfoe_fast                 10:03:39  49.3    31.0    32 GB  29.8 GB
eco-tfoe_fast                   10:34:40  0.0     16.6    32 GB  30.7 GB
route-tfoe                      10:51:18  32.5    25.0    32 GB  29.7 GB
eco-tfoe                        11:16:20  0.0     29.1    32 GB  30.7 GB
eco-tfoe_reduced_eco1           11:45:35  101.0   15.3    32 GB  31.7 GB
eco-again-tfoe_fast             12:00:58  5.2     17.4    32 GB  31.2 GB
signoff-tfoe                    12:18:25  0.0     57.1    20 GB  18.1 GB
signoff-tfoe_reduced            12:18:30  0.0     56.8    20 GB  19.3 GB
signoff-tfoe_fast               13:21:20  0.0     31.0    22 GB  19.6 GB
signoff-tfoe_reduced_eco1       13:15:36  57.0    56.0    20 GB  18.6 GB
==============================  ========  ======  ======  =====  =======

Not run: ``make signoff`` from a clean checkout, since synthesis to
placement came from run refine-1's build and the base outline's tree step
and the second ECO round were pulled in during the run. The base outline's
tree was built four times (commits 6164e14, 5d880a7, 84ec9a0, da6454b
before the kept 6d7a343), each stopped before its route.
