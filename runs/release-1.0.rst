.. ============================================================
.. release-1.0.rst : clean-checkout build of release 1.0
.. ============================================================

=============================
Release 1.0: both outlines
=============================

1. Run
======

Release 1.0 is commit 830581c. The repository was cloned
into an empty folder, ``build/`` was linked to an empty folder under
``/var/cache``, and one command built both outlines:

.. code-block:: text

   make signoff SIGNOFF_ARGS="--release -j 6"

It started at 12:44 UTC and ended at 16:52 UTC. Synthesis and scan insertion ran
once. The two outlines then ran side by side, each stage at 8 threads, with
their route and ECO stages taking turns on one lock, since each detailed
route needs about 28 GB. The sign-off command ran with ``--release`` on both
configurations, followed by the pin comparison of the two built pin lists,
the scan-shift simulation and the four-state simulation. No file of the
checkout changed during the run, and every stage ran at the one commit.

2. Stages
=========

The times below are wall-clock, read from the databases' and logs' times.
Waits for the route lock are shown apart.

==============  ======================  ======================
Stage           ``tfoe``                ``tfoe_reduced``
==============  ======================  ======================
synthesis       5 min (shared)          -
scan            under 1 min (shared)    -
floorplan       1 min                   1 min
placement       5 min                   5 min
clock tree      5 min                   5 min
wait for lock   -                       61 min
route           62 min (detailed 46)    62 min (detailed 45)
wait for lock   62 min                  34 min
ECO             34 min (detailed 21)    31 min (detailed 21)
finish, views   6 min                   6 min
sign-off        38 min                  36 min
==============  ======================  ======================

The reduced outline's sign-off starts once the base outline's final database
exists, since its ``frozen`` check compares the two. The pin comparison, scan
shift and four-state simulation then took 3 minutes, and the whole command 4
hours 8 minutes. The four route and ECO stages ran one after another, 3 hours
9 minutes in all, because only one detailed route fits in memory at a time,
and they set the length of the command.

Each detailed route peaked at 28.1 to 28.2 GB and each ECO round at 29.2 to
29.4 GB. The reduced outline's ECO routed clean at its first attempt, since
``flow/eco_reroute_pins.reduced`` names the two pins on which run reduced-1's
round stopped with DRT-1231; with them, the first attempt destroys the same
533 nets as reduced-1's third and gives the same result. The three attempts
of reduced-1 took about 100 minutes.

3. Flow results
===============

The route and ECO figures equal those recorded for runs base-1 and reduced-1
(``base-1.rst``, ``reduced-1.rst``):

=========================  ======================  ======================
Figure                     ``tfoe``                ``tfoe_reduced``
=========================  ======================  ======================
Router violations          0                       0
Route, extracted setup     +41.5 ps                +20.2 ps
Route, extracted hold      -6.2 ps                 -0.2 ps
Route, slew misses         48                      21
ECO cells                  24                      44
ECO nets destroyed         22                      533
ECO, extracted setup       +40.3 ps                +20.7 ps
ECO, extracted hold        +9.9 ps                 +9.5 ps
=========================  ======================  ======================

The built pin list and LEF abstract of each outline equal the committed
ones (sign-off ``rebuilt``).

4. Sign-off
===========

Both configurations passed with ``--release``:

.. code-block:: text

   SIGNOFF PASS tfoe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tfoe_reduced: 31 passed; not applicable: antenna, levels, faults

Neither run left a check unrun. The run was made without ``--record``, so
``record`` compared its figures with ``runs/signoff.csv`` and passed. The main
figures equal those of runs signoff-5 and signoff-6 and the README's:

==============================  ======================  ======================
Figure                          ``tfoe``                ``tfoe_reduced``
==============================  ======================  ======================
Setup at SS, TT and FF, func    +40.6, +150.9,          +20.2, +133.5,
                                +206.5 ps               +194.9 ps
Hold at SS, TT and FF           +18.6, +13.9, +9.9 ps   +22.5, +16.0, +9.0 ps
Power on the workload           64.5 mW                 64.5 mW
Static IR drop                  1.16% (8.1 mV)          1.12% (7.8 mV)
Port skew, clock skew           35.0, 78.8 ps           40.2, 79.8 ps
Cells placed, cell area         80,296, 10,649 um^2     80,504, 10,666 um^2
DRC windows run                 89 of 441               84 of 420
Mutants caught                  29 of 30, 18 of 20      29 of 30, 18 of 20
==============================  ======================  ======================

The project's own checks in the same command passed:

==============================  ======================  ======================  =========
Check                           ``tfoe``                ``tfoe_reduced``        Limit
==============================  ======================  ======================  =========
Utilization, routed             51.04%                  53.33%                  52%, 56%
Cell growth from scan netlist   0.35%                   0.51%                   15%
SLVT share                      11.47%                  11.43%                  32%
Port registers, west            -12.2 to +21.3 ps       +3.3 to +43.8 ps        45 ps
Port registers, north           -12.2 to +10.4 ps       +15.8 to +24.6 ps       45 ps
SS model against flat timing    at most 2.1 ps apart    at most 2.4 ps apart    5 ps
==============================  ======================  ======================  =========

``make pin-compare`` on the two built lists found the 144 north, west and
south pins unchanged and the 78 east pins on the new edge in the same order.
The scan-shift simulation passed on all 16 chains, and the four-state
simulation passed. The SS model comparison on the reduced outline:

.. code-block:: text

   Port       Check         Bits  Worst bit          Flat    Model   Diff  Max diff  Derated  Result
   est_data   input setup     64  est_data[43]      584.7    584.7   +0.0       0.0    559.1  PASS
   rpt_ready  input setup      1  rpt_ready         345.4    345.4   +0.0       0.0    314.0  PASS
   reg_wdata  input setup     32  reg_wdata[13]    2187.8   2187.8   +0.0       0.0   2179.1  PASS
   rpt_data   output delay    32  rpt_data[22]      -99.4    -98.4   +1.0       2.4   -125.7  PASS
   reg_rdata  output delay    32  reg_rdata[31]    1946.1   1946.2   +0.2       1.4   1932.8  PASS

Each Liberty model is written in an OpenROAD session of its own corner. The
clock-to-output of ``rpt_data[0]`` in the base outline's models, at the
smallest load and slew, reads 394.0 ps at SS, 297.8 ps at TT and 243.2 ps at
FF, so the fast model does not carry the slow corner's delays. The layout
picture of the reduced outline, rebuilt from this run's GDS with ``make
OUTLINE=reduced runs/tfoe_reduced.png``, is byte for byte the committed one.

5. Not checked
==============

The release build was not compared database by database with runs base-1 and
reduced-1, whose builds no longer exist; the equality rests on their reports
and sign-off figures. The SRAMs' typical-only views make the figures on their
paths, the power and the IR drop estimates. The DRC deck ran on a fifth of
each die's windows, as the sign-off command draws them. The CI command was not
part of this run; it ran on commit 42fabe2 and passed.
