.. ============================================================
.. release-1.1.rst : clean-checkout build of release 1.1
.. ============================================================

=====================================
Release 1.1: both outlines and ECO 1
=====================================

1. Run
======

Release 1.1 is commit 4eedf73. The repository was cloned into an empty
folder, ``build/`` was linked to an empty folder under ``/var/cache``,
and one command built and signed off the three levels ``tfoe``,
``tfoe_reduced`` and ``tfoe_reduced_eco1``:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

It started at 07:36:23 UTC on 2026-12-22 and ended at 12:05:33 UTC with exit
status 0: 4 hours 29 minutes on this machine (15 cores, 47 GB), against the
plan's 4 hours 50 minutes to 5 hours 5 minutes (``memory.rst``, section 6)
and the target of about 4 hours 30 minutes. Nothing else ran on the machine.
No file of the checkout changed during the run. The memory pool was the
default one, 40 GB.

2. Gate timeline
================

The table is the memory gate's record of the run, printed by
``python3 scripts/gate_timeline.py build/.memory/peaks.txt``. Minutes
count from the first gated stage at 07:43:27, 7 minutes after the command
started; the synthesis of both netlists before it is not in the record.
"Waited" is the time a stage waited for room in the pool, "beside" the
claims of the stages that ran beside it when it started.

==============================================  ========  ======  ======  ======  =====  =======  ======  ====
Stage                                           Start     Minute  Waited  Length  Claim  Peak     Beside  Exit
==============================================  ========  ======  ======  ======  =====  =======  ======  ====
tfoe-flat.v                                     07:43:27  0       0.0     0.1     3 GB   0.2 GB   0 GB    0
tfoe-1_synth.odb                                07:44:02  1       0.0     0.0     3 GB   0.2 GB   0 GB    0
tfoe-tfoe_scan.odb                              07:44:04  1       0.0     0.1     3 GB   0.4 GB   0 GB    0
tfoe-tfoe_floorplan.odb                         07:44:12  1       0.0     1.3     3 GB   1.4 GB   3 GB    0
tfoe_reduced-tfoe_floorplan.odb                 07:44:12  1       0.0     1.3     3 GB   1.4 GB   0 GB    0
tfoe-tfoe_global.odb                            07:45:27  2       0.0     3.9     3 GB   1.6 GB   3 GB    0
tfoe_reduced-tfoe_global.odb                    07:45:29  2       0.0     3.7     3 GB   1.6 GB   3 GB    0
tfoe_reduced-tfoe_place.odb                     07:49:13  6       0.0     1.5     3 GB   1.7 GB   3 GB    0
tfoe-tfoe_place.odb                             07:49:19  6       0.0     1.2     3 GB   1.8 GB   3 GB    0
tfoe-tfoe_cts.odb                               07:50:33  7       0.0     4.5     3 GB   1.9 GB   3 GB    0
tfoe_reduced-tfoe_cts.odb                       07:50:45  7       0.0     4.6     3 GB   1.9 GB   3 GB    0
route-tfoe                                      07:55:05  12      0.0     34.6    32 GB  29.2 GB  3 GB    0
eco-tfoe                                        08:29:39  46      0.0     19.3    32 GB  30.0 GB  0 GB    0
tfoe-final.odb                                  08:48:55  65      0.0     0.7     3 GB   2.2 GB   0 GB    0
route-tfoe_reduced                              08:48:59  66      53.7    58.4    32 GB  27.5 GB  3 GB    0
tfoe-tfoe.pins                                  08:49:38  66      0.0     0.1     3 GB   0.5 GB   35 GB   0
tfoe-tfoe.lef                                   08:49:38  66      0.0     0.2     3 GB   0.9 GB   32 GB   0
tfoe-tfoe_rcmax.spef                            08:49:44  66      0.0     0.5     3 GB   0.7 GB   35 GB   0
tfoe-tfoe_ss.lib                                08:50:15  67      0.0     1.5     3 GB   1.6 GB   32 GB   0
tfoe-tfoe_tt.lib                                08:50:15  67      0.0     1.5     3 GB   1.6 GB   35 GB   0
tfoe-tfoe_shift.sdc                             08:51:47  68      0.0     0.8     3 GB   1.3 GB   32 GB   0
tfoe-tfoe_func.sdc                              08:51:47  68      0.0     0.9     3 GB   1.5 GB   35 GB   0
tfoe-tfoe_ff.lib                                08:52:35  69      2.3     1.4     3 GB   1.6 GB   35 GB   0
eco-tfoe_reduced                                09:47:27  124     0.0     23.6    32 GB  30.2 GB  0 GB    0
tfoe_reduced-final.odb                          10:11:00  148     0.0     0.7     3 GB   2.1 GB   0 GB    0
tfoe_reduced-tfoe_reduced.pins                  10:11:57  148     0.0     0.1     3 GB   0.4 GB   0 GB    0
tfoe_reduced-tfoe_reduced.lef                   10:11:57  148     0.0     0.2     3 GB   0.9 GB   3 GB    0
tfoe_reduced-tfoe_reduced_rcmax.spef            10:11:57  148     0.0     0.5     3 GB   0.7 GB   6 GB    0
eco-tfoe_reduced_eco1                           10:12:07  149     0.0     19.5    32 GB  30.3 GB  6 GB    0
tfoe_reduced-tfoe_reduced_tt.lib                10:12:26  149     0.0     1.5     3 GB   1.6 GB   32 GB   0
tfoe_reduced-tfoe_reduced_ss.lib                10:12:26  149     0.0     1.5     3 GB   1.6 GB   35 GB   0
tfoe_reduced-tfoe_reduced_func.sdc              10:13:56  150     0.0     0.9     3 GB   1.5 GB   32 GB   0
tfoe_reduced-tfoe_reduced_shift.sdc             10:13:56  150     0.0     0.9     3 GB   1.3 GB   35 GB   0
tfoe_reduced-tfoe_reduced_ff.lib                10:14:56  151     2.5     1.7     3 GB   1.6 GB   32 GB   0
tfoe_reduced_eco1-final.odb                     10:31:39  168     0.0     0.7     3 GB   2.2 GB   0 GB    0
tfoe_reduced_eco1-tfoe_reduced_eco1.pins        10:32:19  169     0.0     0.1     3 GB   0.5 GB   3 GB    0
tfoe_reduced_eco1-tfoe_reduced_eco1.lef         10:32:19  169     0.0     0.2     3 GB   1.0 GB   6 GB    0
tfoe_reduced_eco1-tfoe_reduced_eco1_rcmax.spef  10:32:19  169     0.0     0.5     3 GB   0.7 GB   0 GB    0
tfoe_reduced_eco1-tfoe_reduced_eco1_func.sdc    10:32:46  169     0.0     0.8     3 GB   1.5 GB   9 GB    0
tfoe_reduced_eco1-tfoe_reduced_eco1_ff.lib      10:32:46  169     0.0     1.4     3 GB   1.6 GB   0 GB    0
tfoe_reduced_eco1-tfoe_reduced_eco1_tt.lib      10:32:46  169     0.0     1.4     3 GB   1.6 GB   3 GB    0
tfoe_reduced_eco1-tfoe_reduced_eco1_ss.lib      10:32:46  169     0.0     1.4     3 GB   1.6 GB   6 GB    0
tfoe_reduced_eco1-tfoe_reduced_eco1_shift.sdc   10:33:35  170     0.0     0.7     3 GB   1.3 GB   9 GB    0
signoff-tfoe_reduced_eco1                       10:34:17  171     0.0     31.4    22 GB  19.9 GB  0 GB    0
tfoe_reduced_eco1-signoff-outline               11:05:40  202     0.0     0.1     3 GB   1.0 GB   0 GB    0
signoff-tfoe                                    11:05:47  202     31.5    56.9    20 GB  17.2 GB  3 GB    0
tfoe_reduced_eco1-signoff-outline               11:05:48  202     0.0     0.8     3 GB   1.4 GB   20 GB   0
tfoe_reduced_eco1-model-compare                 11:06:33  203     0.0     1.1     3 GB   1.5 GB   20 GB   0
tfoe_reduced_eco1-model-compare                 11:07:36  204     0.0     0.0     3 GB   0.1 GB   20 GB   0
signoff-tfoe_reduced                            11:07:37  204     33.3    56.1    20 GB  19.6 GB  20 GB   0
tfoe-signoff-outline                            12:02:39  259     0.0     0.1     3 GB   0.9 GB   20 GB   0
tfoe-signoff-outline                            12:02:46  259     0.0     0.6     3 GB   1.1 GB   20 GB   0
tfoe-model-compare                              12:03:24  260     0.0     1.1     3 GB   1.5 GB   20 GB   0
tfoe_reduced-signoff-outline                    12:03:45  260     0.0     0.1     3 GB   1.0 GB   3 GB    0
tfoe_reduced-signoff-outline                    12:03:52  260     0.0     0.6     3 GB   1.1 GB   3 GB    0
tfoe-model-compare                              12:04:29  261     0.0     0.0     3 GB   0.1 GB   3 GB    0
tfoe_reduced-model-compare                      12:04:30  261     0.0     1.1     3 GB   1.5 GB   0 GB    0
tfoe_reduced-model-compare                      12:05:33  262     0.0     0.0     3 GB   0.1 GB   0 GB    0
==============================================  ========  ======  ======  ======  =====  =======  ======  ====

The router's rounds took turns as planned: the base route (34.6 min, 14
threads), the base ECO round (19.3 min), the reduced route (58.4 min, 8
threads, after waiting 53.7 min), the reduced ECO round (23.6 min) and ECO
1's round (19.5 min), 155 minutes in all, with the views beside them. Their
gate peaks were 27.5 to 30.3 GB against the claim of 32 GB. The gate started
ECO 1's sign-off run (6 jobs, 31.4 min, 19.9 GB) before the two outlines',
since its claim came first once the last round ended; the two outlines then
ran side by side at 3 jobs each, in 56.9 and 56.1 minutes at 17.2 and 19.6
GB, shorter than the 65 to 75 minutes of the plan. The plan had them in the
other order, which does not change the sum.

3. Hashes against release 1.0
=============================

``make build-hashes`` (part of the run's own checks, and run again after
it) compared every netlist and OpenROAD database of the two outlines, with
the route and ECO DEF and SPEF files, against ``runs/release-1.0.sha256``,
written from release 1.0's clean-checkout build:

.. code-block:: text

   BUILD HASHES PASS: 30 of 30 equal

So the base outline's route and ECO round and the reduced outline's ECO
round at 14 threads, and the reduced outline's route at 8 threads, gave
release 1.0's databases byte for byte. ``make build-hashes-eco1`` compared
ECO 1's files with run eco1-2's (``runs/eco1-2.sha256``):

.. code-block:: text

   FAIL  tfoe_reduced_eco1/synth/1_synth.v: differs
   BUILD HASHES FAIL: 8 of 9 equal

ECO 1's synthesis database, patch script, ECO database and SPEF, final
database, DEF and netlist equal run eco1-2's, so its round at 14 threads
gave the database of eco1-2's round at 8 threads. The text netlist of ECO
1's synthesis differs only in the paths of its ``src`` attributes: run
eco1-2 was built in the development checkout, whose ``build/`` resolves to
another folder, and 6,538 attribute lines name the RTL by a relative path
from there. With the ``src`` attributes removed, the two files are equal.
This check does not fail a release, since ECO 1 is signed off on its own in
the same run.

4. Sign-off
===========

The three levels passed with ``--release``:

.. code-block:: text

   SIGNOFF PASS tfoe_reduced_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tfoe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tfoe_reduced: 31 passed; not applicable: antenna, levels, faults

No check was left unrun. Each run's ``record`` check compared its figures
with ``runs/signoff.csv`` and passed. Of the figures in the sign-off
command's reports, those of the two outlines equal release 1.0's (the
reports of release 1.0's build, which is still at hand) in all but one,
the RTL simulation's run time (18.8 s against 24.5 s on ``tfoe``, 18.6 s
against 22.4 s on ``tfoe_reduced``). ECO 1's equal the figures that run
eco1-2 and sign-off run signoff-9 recorded (``eco1-2.rst``, section 3).
ECO 1's row of ``runs/signoff.csv``, written at commit 0e4836f, holds a
setup slack of 19.989 ps where this run measured 19.927 ps; signoff-9's
report folder no longer exists, so its exact figure cannot be read, and
its record gives +19.9 ps.

==============================  ======================  ======================  ======================
Figure                          ``tfoe``                ``tfoe_reduced``        ``tfoe_reduced_eco1``
==============================  ======================  ======================  ======================
Setup at SS, TT and FF, func    +40.6, +150.9,          +20.2, +133.5,          +19.9, +135.4,
                                +206.5 ps               +194.9 ps               +194.6 ps
Hold at SS, TT and FF           +18.6, +13.9, +9.9 ps   +22.5, +16.0, +9.0 ps   +22.5, +16.4, +9.1 ps
Power on the workload           64.5 mW                 64.5 mW                 64.5 mW
Static IR drop                  1.16% (8.1 mV)          1.12% (7.8 mV)          1.12% (7.8 mV)
Port skew, clock skew           35.0, 78.8 ps           40.2, 79.8 ps           40.1, 79.5 ps
Cells placed, cell area         80,296, 10,649 um^2     80,504, 10,666 um^2     80,507, 10,666 um^2
Router violations, DRC          0, 0                    0, 0                    0, 0
DRC windows run                 89 of 441               84 of 420               84 of 420
Coverage, lines and branches    99.5%, 98.1%            99.5%, 98.1%            99.5%, 98.1%
Mutants caught                  29 of 30, 18 of 20      29 of 30, 18 of 20      29 of 30, 18 of 20
ECO 1 cells added, removed      -                       -                       3, 0
ECO 1 cells resized, moved      -                       -                       1, 1
ECO 1 nets rerouted             -                       -                       52
==============================  ======================  ======================  ======================

5. Own checks
=============

The project's own checks in the same command passed, with the figures of
release 1.0 and run eco1-2:

==============================  ======================  ======================  ======================  =========
Check                           ``tfoe``                ``tfoe_reduced``        ``tfoe_reduced_eco1``   Limit
==============================  ======================  ======================  ======================  =========
Utilization, routed             51.04%                  53.33%                  53.33%                  52%, 56%
Cell growth from scan netlist   0.35%                   0.51%                   0.51%                   15%
SLVT share                      11.47%                  11.43%                  11.43%                  32%
Port registers, west            -12.2 to +21.3 ps       +3.3 to +43.8 ps        +3.2 to +43.7 ps        45 ps
Port registers, north           -12.2 to +10.4 ps       +15.8 to +24.6 ps       +15.9 to +24.2 ps       45 ps
SS model against flat timing    MODEL COMPARE PASS      MODEL COMPARE PASS      MODEL COMPARE PASS      5 ps
==============================  ======================  ======================  ======================  =========

The level checks passed: ``make build-hashes`` (section 3), the pin
comparison of the two outlines' built lists (144 north, west and south pins
unchanged, 78 east pins on the new edge in the same order) and of ECO 1's
list with the reduced outline's (222 pins equal), the scan shift through
all 16 chains, the four-state simulation, and ``make eco1-checks``: the
register-port reset bench on the patched RTL and the ECO netlist, its fault
run on release 1.0's RTL (the nine ``l`` cases fail and no other), the
four-state simulation of the patched RTL, and the scan shift of the ECO
netlist with its two fault cases, each failing its own chain alone.

6. Failed or not run
====================

- ``make build-hashes-eco1`` failed on the text netlist of ECO 1's
  synthesis, whose ``src`` attribute paths differ (section 3). Every
  database of ECO 1 is equal to run eco1-2's.
- The CI command was not part of this run. It ran on commit adf71de from a
  clean clone without HOME and passed in 1,227 s; commit 4eedf73 changes
  only the README after it.
- The layout pictures were not rebuilt from this run's GDS files.
- As in release 1.0, the SRAMs' typical-only views make the figures on
  their paths, the power and the IR drop estimates, and the DRC deck ran on
  a fifth of each die's windows, as the sign-off command draws them.
