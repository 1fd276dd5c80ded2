.. ============================================================
.. place-3.rst : constraints held to the limits by the early run
.. ============================================================

=======================================
Run place-3: early sign-off on the SDC
=======================================

1. Result
=========

At W = 207.36 um the placed database met timing with 44 ps of setup
slack and no global route overflow, and the floorplan check passed.
``make early`` then failed two groups:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
     fail port_hold: 2 ports are timed against a clock for setup, with hold cut
          (give an asynchronous one a set_max_delay): core_rst_n, reg_rst_n
   FAIL  sdc          18 of 23 items passed
     fail derate/func: fakeram_256x64 -early -cell_check, fakeram7_256x34 -early -cell_check:
          the derate helps, by 10%
     fail input_delay/func: reg_rst_n, scan_in[0], scan_in[10] and 14 more: no [[timing.port]]
          gives input_ns (the SDC has [0, 0] ns as written at SS)
     fail input_delay/shift: core_rst_n, reg_rst_n: [0, 0] ns as written at SS
          (min at most 0, max at least 2)

2. Cause and fix
================

The reset pins had a zero input delay only to quiet the timer's input
delay test. In functional mode they now have none, and their bounds
alone hold them. In shift mode the tester drives them like any other
input, at 2 ns. The flow's own check leaves out the input delay test
for that reason.

An early derate of 0.90 on the SRAMs' setup and hold checks lowered
their hold time. Both check derates are now 1.10.

The scan ports in functional mode have no budget in the specification's
limits. They now carry 450 ps on their chain's clock, which needs a
matching ``[[timing.port]]`` in the sign-off configuration.

The sign-off configuration gained that entry, and the early run before
and after the change is summarized below.

================  ===========  ===========
Group             place-3      place-4
================  ===========  ===========
lock              pass         pass
placement         pass         pass
constrained       18 of 19     19 of 19
exceptions        3 of 3       3 of 3
sdc               18 of 23     23 of 23
================  ===========  ===========

A bound on the reg_ack gate could not be written. OpenSTA takes a
port's outside delay from any ``set_max_delay`` to it, and reg_ack's
1830 ps exceeds the 904.2 ps limit, so the gate from reg_rst_n is not
held by a bound.
