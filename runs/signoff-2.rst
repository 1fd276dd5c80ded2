.. ============================================================
.. signoff-2.rst : sign-off after renaming and the shift constraints
.. ============================================================

=================================================
Run signoff-2: sign-off of the routed block
=================================================

1. Run
======

Two changes followed signoff-1. The ECO stage renamed the one net that shared
its buffer's name (runs/eco-1.rst), and the finish stage filled and streamed
its database again. The shift-mode constraints now hold both reset pins
inactive by case analysis, because scan chains shift with the resets
released. The whole sign-off then ran again on the same routed wires:

.. code-block:: text

   SIGNOFF FAIL tfoe (not signed off): 18 passed; failed: gatesim, equiv, rtl,
   structure, crossings, power, ir, parasitics, slack; open: electrical, record

Every check listed as failed there failed only because its row in
``signoff/pending`` from signoff-1 no longer had anything under it, except
the setup miss in ``slack``. The rows were removed afterwards. The table
below gives what each check found on the design, so those checks read pass
there although the verdict lists them as failed. ``record`` went from error
to open in the same run.

2. Before and after
===================

The checks that changed are listed below.

=============  ====================================  ====================================
Check          signoff-1                             signoff-2
=============  ====================================  ====================================
rtl            netlist refused                       pass
equiv          netlist refused                       pass
structure      netlist refused                       pass
crossings      netlist refused                       pass
gatesim        final netlist refused                 pass
parasitics     1 net without parasitics              pass
power          netlist refused                       pass, 64.5 mW (macros 30.7 mW)
ir             no power figure                       pass, 1.17% (8.2 mV)
slack          setup -1.2 ps, removal -38.2 ps       setup -1.2 ps
electrical     52 pins over the slew limit           unchanged, listed as open
=============  ====================================  ====================================

Hold is +7.6 ps at FF and +23.9 ps at SS in both modes. The power comes
from the workload run of the testbench on the final netlist, with the
stated 2.0 mW per 256x64 and 1.2 mW per 256x34 added. Leakage is 2.2 mW
at the typical corner.

3. Open
=======

The slew misses on one lane-1 net and the setup miss of 1.2 ps behind
``rpt_ready`` remain. Both need a repair round on the routed database, which
eco-1 could not finish. The run was not a ``make signoff`` from a clean
checkout.
