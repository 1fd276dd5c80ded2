.. ============================================================
.. memory.rst : memory plan of make signoff
.. ============================================================

===========================
Memory plan of make signoff
===========================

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

2. Plan
=======

Every stage that ``make signoff`` can run beside another now claims its
measured peak from one pool before it starts, and waits while the claims
already held and its own would exceed ``MEMORY_BUDGET_GB`` (40 GB, 85% of
the machine). The gate (``scripts/memory_gate.py``) samples the resident
memory of the stage's whole process tree while it runs and appends the peak
to ``build/.memory/peaks.txt``, with what the other stages held at its start.
A stage that finds the pool empty starts whatever it claims, so no claim can
block the build. ``MEMORY_POOL`` moves the pool, so that two checkouts on one
machine share it.

The claims are set from the peaks below.

==========================================  ============  =========  ==============================================
Stage                                       Peak          Claim      Measured on
==========================================  ============  =========  ==============================================
synthesis (Yosys)                           0.5 GB        none       release 1.0 build, Yosys log
scan, floorplan                             0.4, 1.4 GB   8 GB       gate, scan and floorplan of both outlines
global placement, placement                 1.6, 1.7 GB   8 GB       gate, both outlines
clock tree                                  1.9 GB        8 GB       gate, both outlines
detailed route                              28.1 GB       30 GB      router's own peak, release 1.0, both outlines
ECO round of release 1.0                    29.4 GB       30 GB      router's own peak, release 1.0, reduced outline
ECO 1 round                                 28.2 GB       30 GB      gate, runs eco1-1 and eco1-2
finish, views (one session each)            2.2 GB        8 GB       gate, runs eco1-1 and eco1-2
model comparison, own checks                1.5 GB        8 GB       gate, runs eco1-1 and eco1-2
sign-off run, ``-j 6``                      21.4 GB       22 GB      gate, ``tfoe_reduced`` on release 1.0's build;
                                                                     20.4 and 21.3 GB on ECO 1
==========================================  ============  =========  ==============================================

With these claims a route or ECO round runs alone or beside stages of up to
10 GB (placement, clock tree, finish and views of another level), and a
sign-off run runs beside no route, ECO round or other sign-off run. The
largest sum that the plan allows is 30 + 8 = 38 GB of claims, against
measured peaks of 29.4 + 1.9 GB.

3. Cores
========

Every OpenROAD stage runs at 8 threads and the sign-off command at 6 jobs
(``SIGNOFF_ARGS="--release -j 6"``). At most a route or ECO round and one
stage of another level run together, so 16 threads at most compete for the
15 cores, and only while that other stage runs.

4. Clean-checkout run
=====================

A clean checkout of commit 0e4836f ran ``make signoff SIGNOFF_ARGS="--release
-j 6"`` from 23:29 UTC beside ECO 1's sign-off run of the development build,
with both on one pool. The stages up to the clock tree of both outlines ran
side by side, each beside a claim of 22 or 30 GB, and then the gate held the
base outline's route while the sign-off run held its 22 GB:

.. code-block:: text

   memory gate: tfoe-tfoe_cts.odb            claimed   8.0 GB  peak   1.9 GB  beside  30.0 GB     3.0 min  exit 0
   memory gate: route-tfoe waits for 30 GB; held: signoff-tfoe_reduced_eco1 22 GB, tfoe_reduced-tfoe_cts.odb 8 GB
   memory gate: tfoe_reduced-tfoe_cts.odb    claimed   8.0 GB  peak   1.9 GB  beside  30.0 GB     3.1 min  exit 0
   memory gate: route-tfoe_reduced waits for 30 GB; held: signoff-tfoe_reduced_eco1 22 GB

The run was stopped at 00:02 UTC, 33 minutes in, while the routes waited,
to give the pool back to ECO 1's sign-off. Every database that it had built
(synthesis, scan, and the floorplan, placement and clock tree of both
outlines) equals release 1.0's byte for byte, so the memory claims change
nothing that the stages make. No clean-checkout run of the three levels has
passed yet.

5. Length
=========

Only one route or ECO round fits in memory at a time, and a sign-off run
needs most of what is left, so the five route and ECO rounds and the three
sign-off runs run one after another. From release 1.0's stage times (stages
up to the clock tree 16 minutes, route 62 minutes, ECO 31 to 34 minutes,
sign-off 36 to 38 minutes) and ECO 1's (synthesis 4, ECO 23, finish and views
6, sign-off 30 minutes), a clean-checkout ``make signoff`` of the three levels
takes about 6 hours: 16 minutes to the clock tree, 3 hours 32 minutes of route
and ECO rounds, 1 hour 45 minutes of three sign-off runs, and the rest in
finish, views and the own checks, which run beside them. Release 1.0, which
let sign-off runs overlap the routes, took 4 hours 8 minutes for two levels.
