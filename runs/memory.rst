.. ============================================================
.. memory.rst : memory plan and schedule of make signoff
.. ============================================================

=========================================
Memory plan and schedule of make signoff
=========================================

1. Failure
==========

``make signoff`` of release 1.0 (commit 06c742c), run from a clean checkout
on a machine of 15 cores and 47 GB, rebuilt and signed off the base outline
exactly as release 1.0 records it. The kernel then stopped the reduced
outline's ECO round (``openroad.bin`` at 28.4 GB resident, 40% into its
detailed route, attempt 1) while the base outline's sign-off run went on
beside it, and the pin comparison failed for want of the reduced pin list.
The route lock of release 1.0 kept the four route and ECO stages apart, but
nothing kept a sign-off run away from them.

Every stage that ``make signoff`` can run beside another therefore claims
its peak from one pool before it starts, and waits while the claims already
held and its own would exceed ``MEMORY_BUDGET_GB`` (40 GB, 85% of the
machine). The gate (``scripts/memory_gate.py``) samples the resident memory
of the stage's whole process tree every two seconds while it runs. It appends
the stage's start, wait, length and peak to ``build/.memory/peaks.txt``, and
the largest sample of each minute to ``build/.memory/samples/STAGE.txt``. A
stage that finds the pool empty starts whatever it claims, so no claim can
block the build. A claim holds the process's start time beside its PID, so a
claim left by a killed gate is dropped even after the PID is reused, and a
signal to the gate goes on to the stage before the claim is given back.
``MEMORY_POOL`` moves the pool, so that two checkouts on one machine share it;
the release run is made with nothing else running on the machine.

2. Where the router holds its memory
====================================

The detailed router reports its resident memory after pin access, after
track assignment and at every tenth of each iteration (DRT-0267 and the
progress lines). The table below gives those lines for release 1.0's base
route and ECO round, ECO 1's round of run eco1-2, and two measurements of
this plan: the base route stage at 14 threads (run route-t14), and the base
outline's detailed route alone at 4 threads on release 1.0's global-route
database (run route-t4, ``scripts/detailed_route_only.tcl``), in GB.

=============================  ===========  ===========  ===========  ===========  ===========
Step                           Route, 8     Route, 14    Route, 4     ECO, 8       ECO 1, 8
                               threads      threads      threads,     threads      threads
                                                         own session
=============================  ===========  ===========  ===========  ===========  ===========
pin access                     2.9          3.0          0.6          4.4          4.4
track assignment               4.6          4.4          2.0          5.9          6.3
iteration 0, 10%               8.3          9.3          5.3          11.5         11.1
iteration 0, 20%               16.9         18.1         13.9         23.1         22.4
iteration 0, 30%               20.3         21.3         17.3         27.7         27.8
iteration 0, 50%               21.5         24.1         19.2         26.9         26.8
iteration 0, end               25.5         26.1         23.3         27.2         26.8
peak of the whole route        28.1         30.0         24.9         29.2         28.8
detailed route, minutes        46.3         23.9         78.4         21.1         17.0
=============================  ===========  ===========  ===========  ===========  ===========

The memory is built up in iteration 0 as the router's workers pass over the
die, and it stays to the end of the route. In an ECO round most workers
find nothing to repair, so they pass faster and the memory rises faster, but
to the same level. The workers of one batch add 2 to 4 GB on top while they
run, and that part grows with the thread count: the peak is 24.9 GB at 4
threads, 28.1 GB at 8 and 30.0 GB at 14. The part built in iteration 0 does
not depend on the thread count. ECO 1's round with the allocator's mmap
threshold fixed at 128 KiB (``MALLOC_MMAP_THRESHOLD_``, run eco1-mmap) held
10.8 and 22.3 GB at 10% and 20% of iteration 0, as against 11.1 and 22.4 GB
without, and was stopped there, so large blocks that the workers free and
the allocator keeps do not explain it. No lever was found that brings a route under about
24 GB, so a route or ECO round and a sign-off run (section 4) never fit in
the pool together.

3. Thread count of the router
=============================

Run route-t4 routed release 1.0's base global-route database at 4 threads in
a session of its own. The routed database differs from release 1.0's (0
violations, iteration 0 left 20,992 violations against 20,750). That session
lacks the route stage's own pin access and global route, so the difference
does not separate the thread count from the session.

Run route-t14 ran the base outline's route stage exactly as make runs it
(``flow/scripts/route.tcl`` on release 1.0's clock-tree database), at 14
threads in place of 8. Every file that it writes equals release 1.0's byte
for byte except the SPEF, whose only difference is its ``*DATE`` line:

.. code-block:: text

   tfoe_global_route.odb  ed5191a76d82...  equal
   route.guide            0763bd07c31b...  equal
   tfoe_route.odb         5d3665590455...  equal
   tfoe_route.def         186ad3948d7c...  equal
   tfoe_route.spef        only the *DATE line differs
   route.rpt, setup_paths.rpt, hold_paths.rpt, electrical.rpt  equal

Each iteration left the same violation count as release 1.0's (20,750,
2,214, 1,148, 34, 2, 2, 0). The stage took 34 minutes, against 62 at 8
threads, and the gate sampled 29.3 GB (router's own peak 30.0 GB).

Run eco-t14 then ran the reduced outline's ECO stage (``flow/scripts/eco.sh``
with its pin list) at 14 threads on release 1.0's routed database. Its
database and reports equal release 1.0's byte for byte, and its SPEF differs
only in the ``*DATE`` line. Every iteration left release 1.0's violation
count (1,695, 160, 120, 0), the round routed clean at its first attempt, and
the stage took 20 minutes against 31, with a gate sample of 30.2 GB (router's
own peak 30.9 GB).

Run eco1-t14 ran ECO 1's round (``flow/scripts/eco1.tcl``) at 14 threads on
the same start as run eco1-2. Its database and reports equal eco1-2's byte
for byte, and its SPEF differs only in the ``*DATE`` line. It took 19.6
minutes against 23.3, with a gate sample of 30.5 GB (router's own peak 31.3
GB).

Run route-red-t14 ran the reduced outline's route stage at 14 threads in the
same way. Its guides, routed DEF, SPEF (but for ``*DATE``) and reports equal
release 1.0's, and every iteration left release 1.0's violation count
(19,820, 2,340, 1,389, 43, 1, 1, 0). Its global-route and routed databases,
however, are 44 and 28 bytes shorter than release 1.0's: one list of 274
entries in the database, which the DEF does not carry, holds 273. The stage
took 37 minutes and the gate sampled 29.7 GB. Whether the same stage repeats
release 1.0's database at 8 threads was not run here. Release 1.0's two
outlines were never compared database by database beyond the clock tree
(``runs/release-1.0.rst``, section 5), so the clean-checkout run is the first
to show it.

Run eco-base-t14 ran the base outline's ECO stage at 14 threads on release
1.0's routed database. Its database and reports equal release 1.0's byte for
byte, and its SPEF differs only in the ``*DATE`` line (violations 203, 104,
104, 0). It took 28.5 minutes against 31 to 34, with a gate sample of 30.0
GB.

The router therefore takes 14 threads in the stages that gave release 1.0's
databases byte for byte at 14 threads, and the reduced outline's route keeps
8 (``ROUTE_THREADS_STAGE_LEVEL`` in the Makefile).

4. Sign-off run at fewer jobs
=============================

The sign-off command was run on ``tfoe_reduced`` from release 1.0's build at
3 and at 2 jobs, with ``--release``, each beside one of the router runs
above. The table below gives them beside release 1.0's run at 6 jobs.

====================  ===================  ===================  ===================
Figure                6 jobs               3 jobs               2 jobs
====================  ===================  ===================  ===================
Peak, gate            21.4 GB              19.0 GB              18.8 GB
Length                36 min               73 min               104 min
Beside it             the base outline's   route-t4 (4          route-t4, eco1-mmap,
                      sign-off, 6 min      threads)             an ECO 1 sign-off
                                                                run, route-t14 and
                                                                an ECO round
Verdict               PASS, 31 checks      PASS, 31 checks      PASS, 31 checks
====================  ===================  ===================  ===================

The length at 6 jobs is that of release 1.0's own run, and its peak that of
a later run on the same build under the gate. The runs at 3 and 2 jobs
shared the cores with the runs named in the table, so their lengths are
longer than alone. The ECO 1 sign-off run beside the run at 2 jobs was
started by mistake, by a dry run of make on the new sign-off rule, whose
recursive lines run. It ended after about 30 minutes without a report.

At 3 jobs every figure of the report equals that of the run at 6 jobs except
``rtl_simulation_s``, the bench's wall-clock time (22.9 against 22.4 s), and
every check's items read the same apart from the folder names. The same
holds at 2 jobs, with 27.7 s for the bench.

Fewer jobs save little memory, because two processes hold most of it: the
command's own process, 8.6 to 9.6 GB from its first minutes to its end, and
the OpenROAD session of its ``routing`` check, 7.4 to 9.9 GB for about a
quarter of an hour. A sign-off run at any job count therefore needs about 19
GB, and beside a route of 28 to 30 GB it exceeds both the 40 GB pool and the
machine's 47 GB. Two sign-off runs of 3 jobs fit the pool together.

The gate's record of the measurement runs, as ``scripts/gate_timeline.py``
prints it, is given below. Times are UTC on 2026-12-22. The claims were set
by hand for these runs, and the first three runs at 14 threads used a budget
of 46 GB, watched by a script that would have stopped them before the machine ran
out of memory.

=======================  ========  ======  ======  ======  =====  =======  ======  ====
Stage                    Start     Minute  Waited  Length  Claim  Peak     Beside  Exit
=======================  ========  ======  ======  ======  =====  =======  ======  ====
meas-signoff-reduced-j3  02:00:01  0       0.0     73.1    12 GB  19.0 GB  28 GB   0
meas-route-base-t4       02:00:01  0       0.0     85.2    28 GB  24.3 GB  0 GB    0
meas-signoff-reduced-j2  03:13:57  74      0.0     104.4   12 GB  18.8 GB  28 GB   0
meas-route-base-t14      04:19:18  139     0.0     34.2    34 GB  29.3 GB  12 GB   0
meas-eco-reduced-t14     04:53:37  174     0.0     20.1    34 GB  30.2 GB  12 GB   0
meas-eco1-t14            05:13:49  194     0.0     19.6    34 GB  30.5 GB  0 GB    0
meas-route-reduced-t14   05:50:11  230     0.0     36.9    32 GB  29.7 GB  0 GB    0
meas-eco-base-t14        06:27:07  267     0.0     28.5    32 GB  30.0 GB  0 GB    0
=======================  ========  ======  ======  ======  =====  =======  ======  ====

5. Claims
=========

The claims below are set from the gate's own samples. The router's rounds
claim 32 GB, since the gate sampled 29.3 to 30.5 GB at 14 threads and the
router reported peaks 0.7 to 0.8 GB above the gate's samples in the same
rounds. A sign-off run of 3 jobs claims 20 GB against its samples of 19.0
and 18.8 GB, and one of 6 jobs 22 GB against samples of 19.5 to 21.4 GB.
Every other stage claims 3 GB, against gate samples of at most 2.2 GB over
finish, views, model comparison and the stages up to the clock tree of every
run since the gate was added.

==========================================  ===============================  =========
Stage                                       Gate samples                     Claim
==========================================  ===============================  =========
route stage, 14 threads                     29.3, 29.7 GB (route-t14,        32 GB
                                            route-red-t14)
route stage, 8 threads                      none; router's peaks 28.1 and    32 GB
                                            28.2 GB (release 1.0)
ECO round of release 1.0, 14 threads        30.2, 30.0 GB (eco-t14,          32 GB
                                            eco-base-t14)
ECO 1 round, 14 threads                     30.5 GB (eco1-t14)               32 GB
sign-off run, 3 jobs                        19.0, 18.8 GB                    20 GB
sign-off run, 6 jobs                        19.5, 20.4, 21.3, 21.4 GB        22 GB
scan, floorplan, placement, clock tree      0.3 to 1.9 GB                    3 GB
finish, views, model comparison             0.5 to 2.2 GB                    3 GB
==========================================  ===============================  =========

6. Schedule
===========

``make signoff`` runs in three steps. The shared synthesis and scan stages
run beside ECO 1's synthesis of the patched RTL. The three levels are then
built to their views, with the router's five rounds taking turns on the pool
and the other stages running beside them. The three sign-off runs and the
project's own checks come last: the two outlines' runs at 3 jobs together,
and ECO 1's at 6 jobs alone, before or after them, as the pool allows. The
timeline below is built from the stage times measured above and in release
1.0 and run eco1-2, in minutes from the start.

==========  ==========  ==============================================  ===============
Start       Length      Stage                                           Memory claimed
==========  ==========  ==============================================  ===============
0           6           synthesis, scan; ECO 1's synthesis beside       3 + 3 GB
6           11          floorplan, placement, clock tree of both        3 + 3 GB
                        outlines side by side
17          34          route, base outline, 14 threads                 32 GB
51          62          route, reduced outline, 8 threads               32 GB
113         29          ECO round, base outline                         32 GB
142         20          ECO round, reduced outline; base finish and     32 + 3 GB
                        views beside it
162         1           finish, reduced outline                         3 GB
163         20          ECO 1 round; reduced views beside it            32 + 3 GB
183         6           ECO 1 finish and views                          3 GB
189         65 to 75    sign-off of both outlines, 3 jobs each, and     20 + 20 GB
                        the own checks
254 to 264  30 to 36    sign-off of ECO 1, 6 jobs                       22 GB
284 to 300  3           utilization, clock and model checks of ECO 1    3 GB
287 to 303              end
==========  ==========  ==============================================  ===============

The own checks of the last step include ``make build-hashes``, which
compares every netlist and database of the two outlines with release 1.0's
hashes (``runs/release-1.0.sha256``, written from release 1.0's build by
``scripts/build_hashes.py``), so a run whose route or ECO rounds at 14
threads differ from release 1.0's fails. A level is signed off only if its
build step ended without an error, and a stage that fails leaves no database
behind (``.DELETE_ON_ERROR``), so a failed round is neither signed off nor
run again by the sign-off step. A dry run of the release rules stops at
once, since make would run their recursive lines.

The plan comes to about 4 hours 50 minutes to 5 hours 5 minutes, against the
target of about 4 hours 30 minutes, mostly because the reduced outline's
route keeps 8 threads. The router's rounds take 2 hours 46 minutes of it,
and the sign-off runs the last 1 hour 35 to 1 hour 50 minutes. The two
sign-off runs
of 3 jobs side by side are taken at the length of one beside a route of 4
threads. The round order that the gate gives may differ from the table's,
which does not change the sum. Release 1.1's clean-checkout run of this
plan took 4 hours 29 minutes, with ECO 1's sign-off run before the two
outlines' and those two runs taking 57 minutes side by side; its gate
timeline is in ``release-1.1.rst``, section 2.

7. Earlier clean-checkout run
=============================

A clean checkout of commit 0e4836f ran ``make signoff SIGNOFF_ARGS="--release
-j 6"`` under the earlier plan, in which the levels were signed off as soon
as each was built and every round ran at 8 threads. The gate held the base
outline's route while a sign-off run held its 22 GB:

.. code-block:: text

   memory gate: tfoe-tfoe_cts.odb            claimed   8.0 GB  peak   1.9 GB  beside  30.0 GB     3.0 min  exit 0
   memory gate: route-tfoe waits for 30 GB; held: signoff-tfoe_reduced_eco1 22 GB, tfoe_reduced-tfoe_cts.odb 8 GB

The run was stopped 33 minutes in, while the routes waited. Every database
that it had built (synthesis, scan, and the floorplan, placement and clock
tree of both outlines) equals release 1.0's byte for byte. Under that plan
the five rounds and three sign-off runs ran one after another, about 6 hours
in all.
