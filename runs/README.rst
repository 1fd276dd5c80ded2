.. ============================================================
.. README.rst : implementation runs of tfoe
.. ============================================================

=====================
TFOE implementation
=====================

1. Runs
=======

Each run of the flow that was kept is listed below by its name, except
cts-1, cts-2 and route-2, trial runs whose records stand beside the others
and which the next run of their stage replaced. Slack
is at SS with the SDC's derates and uncertainty on ideal clocks, hold
slack is on ideal clocks, overflow is that of a global route after
placement, and area is the placed cell and tap area up to the placement runs
and the sign-off command's cell area, without taps, from route-1 on. From cts-3 on, slack
is on propagated clocks, hold is the worst of SS and FF, route-1's figures
are on extracted parasitics from the flow's own timing, and signoff-1's are
the sign-off command's (its hold figure is a removal check in shift mode).
The flow's figures up to route-1 took the port budgets' mean clock arrival
before the wires were loaded, which made port paths look up to 23 ps better
than sign-off found them (clean-1.rst, section 2).

===========  ==================  ===============  =========  ========  =========  ========  =====  =============
Run          Netlist             Stage reached    WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um^2)
===========  ==================  ===============  =========  ========  =========  ========  =====  =============
floorplan-0  development         placement        -          -         -          -         -      -
synth-1      8 lanes             synthesis fail   -          -         -          -         -      -
synth-2      8 lanes             synthesis        -          -         -          -         -      10,876
place-1      8 lanes, W 211.68   placement        +51.8      0         -          0         -      11,399
place-2      7 lanes, W 211.68   placement        +27.1      0         -          0         -      10,601
place-3      7 lanes, W 207.36   placement        +44.2      0         +25.1      0         -      10,593
place-4      7 lanes, W 207.36   placement        +38.2      0         +24.9      0         -      10,591
cts-3        7 lanes, W 207.36   clock tree       +1.4       0         +7.2       -         -      -
route-1      7 lanes, W 207.36   detailed route   +22.0      0         -2.6       0         0      10,652
signoff-1    7 lanes, W 207.36   sign-off         -1.2       -4.2      -38.2      0         0      10,652
eco-1        7 lanes, W 207.36   ECO stopped      -          -         -          -         -      -
signoff-2    7 lanes, W 207.36   sign-off         -1.2       -4.2      +7.6       0         0      10,652
signoff-3    7 lanes, W 207.36   sign-off         -1.2       -4.2      +7.6       0         0      10,652
clean-1      7 lanes, W 207.36   detailed route   +41.5      0         -6.2       0         0      -
clean-1      7 lanes, W 207.36   ECO              +40.3      0         +9.9       0         0      10,649
clean-1      7 lanes, W 207.36   sign-off         -          -         -          0         0      10,649
signoff-4    7 lanes, W 207.36   sign-off         +40.6      0         +9.9       0         0      10,649
base-1       7 lanes, W 207.36   ECO              +40.3      0         +9.9       0         0      10,649
signoff-5    7 lanes, W 207.36   sign-off         +40.6      0         +9.9       0         0      10,649
reduced-1    reduced outline     placement        +23.0      0         +20.8      0         -      10,596
reduced-1    reduced outline     detailed route   +20.2      0         -0.2       0         0      -
reduced-1    reduced outline     ECO              +20.7      0         +9.5       0         0      10,666
signoff-6    reduced outline     sign-off         +20.2      0         +9.0       0         0      10,666
release-1.0  base outline        sign-off         +40.6      0         +9.9       0         0      10,649
release-1.0  reduced outline     sign-off         +20.2      0         +9.0       0         0      10,666
eco1-1       ECO 1               ECO              +20.5      0         +9.5       -         0      10,666
signoff-7    ECO 1               sign-off fail    +20.0      0         +9.1       -         0      10,666
eco1-2       ECO 1               ECO              +20.5      0         +9.5       -         0      10,666
signoff-8    ECO 1               sign-off fail    +19.9      0         +9.1       -         0      10,666
signoff-9    ECO 1               sign-off         +19.9      0         +9.1       -         0      10,666
release-1.1  base outline        sign-off         +40.6      0         +9.9       0         0      10,649
release-1.1  reduced outline     sign-off         +20.2      0         +9.0       0         0      10,666
release-1.1  ECO 1               sign-off         +19.9      0         +9.1       -         0      10,666
fast-trial   tapeout RTL, 813.8  placement        +10.4      0         +7.2       0         -      10,623
fast-1       speed grade         placement        +3.8       0         +8.2       0         -      10,686
fast-1       speed grade         clock tree       +0.7       0         +6.4       -         -      -
fast-1       speed grade         detailed route   +23.8      0         -3.9       0         0      -
fast-1       speed grade         ECO              +23.8      0         +10.0      0         0      10,758
signoff-10   speed grade         sign-off fail    +23.8      0         +9.9       0         0      10,758
fast-1       speed grade         ECO, again       +23.8      0         +10.0      0         0      10,758
signoff-11   speed grade         sign-off         +23.8      0         +10.0      0         0      10,758
signoff-12   speed grade         sign-off         +23.8      0         +10.0      0         0      10,758
refine-1     base outline        placement        +55.3      0         +23.4      -         -      10,893
refine-1     base outline        clock tree       +7.7       0         +7.3       -         -      -
refine-1     reduced outline     placement        +51.8      0         +24.7      -         -      10,896
refine-1     reduced outline     clock tree       +39.5      0         +7.8       -         -      -
refine-1     reduced outline     detailed route   +36.6      0         -1.2       0         0      -
refine-1     reduced outline     ECO              +36.5      0         +9.7       0         0      -
refine-1     ECO 1               ECO              +36.9      0         +9.7       -         0      -
refine-1     speed grade         placement        +5.0       0         +23.1      -         -      10,975
refine-1     speed grade         clock tree       +0.3       0         +9.1       -         -      -
refine-1     speed grade         detailed route   -2.6       -2.9      +3.8       0         0      -
refine-1     speed grade         ECO              +10.8      0         +7.5       0         0      -
signoff-13   speed grade         sign-off fail    +10.8      0         +7.5       0         0      11,083
signoff-14   ECO 1               sign-off fail    +36.9      0         +9.7       -         0      10,970
refine-2     base outline        clock tree       +7.7       0         +10.0      -         -      -
refine-2     base outline        detailed route   +37.0      0         +1.4       0         0      -
refine-2     base outline        ECO              +36.5      0         +9.9       0         0      -
refine-2     reduced outline     clock tree       +29.4      0         +8.6       -         -      -
refine-2     reduced outline     detailed route   +40.8      0         -11.5      0         0      -
refine-2     reduced outline     ECO              +40.8      0         +10.0      0         0      -
refine-2     ECO 1               ECO              +40.8      0         +10.0      -         0      -
refine-2     speed grade         clock tree       +0.3       0         +8.5       -         -      -
refine-2     speed grade         detailed route   +12.4      0         +7.3       0         0      -
refine-2     speed grade         ECO              +12.1      0         -6.8       0         0      -
refine-2     speed grade         ECO, again       +12.1      0         +10.0      0         0      -
signoff-15   base outline        sign-off         +35.8      0         +9.3       0         0      10,998
signoff-16   reduced outline     sign-off         +40.8      0         +10.0      0         0      10,967
signoff-17   ECO 1               sign-off fail    +40.8      0         +10.0      -         0      10,967
signoff-18   speed grade         sign-off         +12.2      0         +9.5       0         0      11,063
refine-3     reduced outline     detailed route   +40.8      0         -11.5      0         0      -
refine-3     reduced outline     ECO              +40.8      0         +10.0      0         0      -
refine-3     ECO 1               ECO              +40.8      0         +10.0      -         0      -
signoff-19   ECO 1               sign-off         +40.8      0         +10.0      -         0      10,967
refine-4     speed grade         detailed route   +12.4      0         +7.3       0         0      -
refine-4     speed grade         ECO              +12.2      0         +10.1      0         0      -
signoff-20   speed grade         sign-off         +12.2      0         +9.7       0         0      11,064
clean-2      base outline        detailed route   +37.0      0         +1.4       0         0      -
clean-2      base outline        ECO              +36.4      0         +9.9       0         0      -
clean-2      reduced outline     detailed route   +40.8      0         -11.5      0         0      -
clean-2      reduced outline     ECO              +40.8      0         +10.0      0         0      -
clean-2      ECO 1               ECO              +40.8      0         +10.0      -         0      -
signoff-21   reduced outline     sign-off         +40.8      0         +10.0      0         0      10,967
signoff-22   ECO 1               sign-off         +40.8      0         +10.0      -         0      10,967
signoff-23   base outline        sign-off         +35.5      0         +9.3       0         0      10,998
===========  ==================  ===============  =========  ========  =========  ========  =====  =============

The runs that decided something have a record of their own:
floorplan-0.rst, synth-1.rst, synth-2.rst, place-2.rst, place-3.rst,
place-4.rst, the clock tree, route and ECO runs, signoff-1.rst,
signoff-2.rst, clean-1.rst, base-1.rst, signoff-5.rst, reduced-1.rst and
signoff-6.rst, release-1.0.rst, eco1-1.rst (with signoff-7) and eco1-2.rst
(with signoff-8 and signoff-9), and release-1.1.rst, the clean-checkout
``make signoff`` of the three levels at commit 4eedf73. The speed grade
``tfoe_fast`` has fast-trial.rst, the tapeout RTL placed at 813.8 ps, and
fast-1.rst, its build from the patched RTL to sign-off (with signoff-10 to
signoff-12). refine-1.rst lays every level out afresh from the RTL with
the fits on A, from a clean clone of commit 5f0c378, and its sign-off runs
are rows of their own. refine-2.rst lays every level out again from the
same netlists, with the port registers held to the mean clock arrival on
every level and a second ECO round where the first one misses; its
sign-off runs are signoff-15 to signoff-18, and ``tfoe_reduced.png`` is
its reduced outline's routed layout. refine-3.rst rebuilds the reduced outline on another
machine and lays ECO 1 out with the router held to the patch's nets, in
three rounds of which the first two failed sign-off (LVS, then routing) and
were stopped; its sign-off run is signoff-19, ``tfoe_reduced_eco1.png`` its
routed layout and refine-3.sha256 its hash list. refine-4.rst lays the
speed grade out again from its placed database, with the ECO round's port
buffers hung on the tree point that centres them; its sign-off run is
signoff-20, ``tfoe_fast.png`` its routed layout and refine-4.sha256 the hash
list that ``HASH_LIST`` names. clean-2.rst is ``make signoff`` from a clean
checkout of commit 4d402b4, which laid out the base outline, the reduced
outline and ECO 1 and ended before the speed grade's route; its sign-off
runs, started by hand in the same clone, are signoff-21 (reduced outline),
signoff-22 (ECO 1) and signoff-23 (base outline), ``tfoe.png`` is its
base outline's routed layout and clean-2.sha256 its hash list. From fast-trial on, hold at
placement is the worst of SS and FF on ideal clocks. The memory plan and schedule of ``make
signoff`` are in memory.rst, with the measurement runs route-t4, route-t14,
route-red-t14, eco-t14, eco-base-t14, eco1-t14 and eco1-mmap and the sign-off runs at 3 and 2 jobs.
release-1.0.sha256 and eco1-2.sha256 hold the hashes of those builds'
netlists and databases. Runs
base-1 and signoff-5 rebuilt and signed off the base outline with the reg_ack
bound; reduced-1 and signoff-6 built and signed off the reduced outline. Release 1.0 (commit 830581c) is
``make signoff`` of both outlines from a clean checkout at one commit, and
both configurations passed ``signoff run --release``. Run clean-1 is ``make signoff`` from a clean
checkout of the base outline. Its own sign-off run failed only on pending rows that nothing failed
under and on the recorded figures, so it has no slack figure in the table.
signoff-4 judged the same build with those rows removed. place-3 and place-4 share the netlist and floorplan, and
differ in the constraints and in one port buffer too many on scan_en and
test_mode.

2. Reproduction
===============

The flow is run from the repository root. Each stage reads the database
of the one before. It is rebuilt when that database is newer, or when the
content of one of its scripts or constraints changes. Dates of source files
do not count.

=================================  ==================================================
Command                            Result
=================================  ==================================================
``make place``                     synthesis, scan, floorplan and placement
``make check-floorplan``           placed database held to the floorplan plan
``make check-floorplan-fault``     the check run on a spoiled copy, which must fail
``make ci-flow``                   flow to global placement and the check on it
``make early``                     sign-off's early run on the placed database
``make density-map``               placement density in 10 um bins and in the north band
``make signoff``                   every stage of both outlines, ECO 1 and the speed grade, sign-off and the project's own checks
=================================  ==================================================

The placed layout of place-4 is in ``place.png`` and the routed layout of
clean-1 in ``route.png``. The routed layouts of the levels are in
``tfoe.png`` (base outline, run clean-2), ``tfoe_reduced.png`` (run
refine-2, whose DEF run clean-2 made again), ``tfoe_reduced_eco1.png`` (run
refine-3, likewise) and ``tfoe_fast.png`` (run refine-4).

Run signoff-4 judged clean-1's build with ``--record``, which renewed
``signoff.csv``, and passed every check:

.. code-block:: text

   SIGNOFF PASS tfoe: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Before it, run signoff-3 repeated signoff-2 on the same files with
``--record``, which wrote ``signoff.csv``. It passed 26 checks, left ``slack`` and
``electrical`` open under their pending rows, and failed only on the pending
row for ``record`` that its own recording had cleared; that row was then
removed:

.. code-block:: text

   SIGNOFF FAIL tfoe (not signed off): 26 passed; failed: record; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults
