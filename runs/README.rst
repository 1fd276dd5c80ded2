.. ============================================================
.. README.rst : implementation runs of tfoe
.. ============================================================

=====================
TFOE implementation
=====================

1. Runs
=======

Each run of the flow that was kept is listed below by its name. Slack
is at SS with the SDC's derates and uncertainty on ideal clocks, hold
slack is on ideal clocks, overflow is that of a global route after
placement, and area is the placed cell and tap area. From cts-3 on, slack
is on propagated clocks, hold is the worst of SS and FF, route-1's figures
are on extracted parasitics from the flow's own timing, and signoff-1's are
the sign-off command's (its hold figure is a removal check in shift mode).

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
===========  ==================  ===============  =========  ========  =========  ========  =====  =============

The runs that decided something have a record of their own:
floorplan-0.rst, synth-1.rst, synth-2.rst, place-2.rst, place-3.rst and
place-4.rst. place-3 and place-4 share the netlist and floorplan, and
differ in the constraints and in one port buffer too many on scan_en and
test_mode.

2. Reproduction
===============

The flow is run from the repository root. Each stage reads the database
of the one before and is rebuilt only when its inputs change.

=================================  ==================================================
Command                            Result
=================================  ==================================================
``make place``                     synthesis, scan, floorplan and placement
``make check-floorplan``           placed database held to the floorplan plan
``make check-floorplan-fault``     the check run on a spoiled copy, which must fail
``make ci-flow``                   flow to global placement and the check on it
``make early``                     sign-off's early run on the placed database
=================================  ==================================================

The placed layout of place-4 is in ``place.png``.

Run signoff-3 repeated signoff-2 on the same files with ``--record``, which
wrote ``signoff.csv``. It passed 26 checks, left ``slack`` and
``electrical`` open under their pending rows, and failed only on the pending
row for ``record`` that its own recording had cleared; that row was then
removed:

.. code-block:: text

   SIGNOFF FAIL tfoe (not signed off): 26 passed; failed: record; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults
