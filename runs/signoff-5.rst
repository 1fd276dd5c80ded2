.. ============================================================
.. signoff-5.rst : sign-off of the base outline with the reg_ack bound
.. ============================================================

=======================================
Run signoff-5: base outline, new limits
=======================================

``make OUTLINE=base SIGNOFF_ARGS="-j 6 --record" signoff-outline`` ran at
commit f516ba5 on the build of run base-1, beside the reduced outline's ECO
round. The limits now allow a ``set_max_delay`` of one ``reg_clk`` period and
hold the base die to 43,000 um^2. The sign-off command gave:

.. code-block:: text

   SIGNOFF PASS tfoe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` now compares the committed abstract and pin list with the built
ones, and ``constrained`` times the ``reg_ack`` gate by its ``set_max_delay``
alone, as it notes for both reset pins. The figures equal those of
signoff-4, since the layout is the same, except the exception counts that the
new bound adds (18 exceptions on 310 endpoints, against 17 on 308) and the
mutant score, which is 29 of 30 against 28 of 30:

==============================  ==================  ==================
Figure                          signoff-4           signoff-5
==============================  ==================  ==================
Setup at SS, TT and FF, func    +40.6, +150.9,      +40.6, +150.9,
                                +206.5 ps           +206.5 ps
Hold at SS, TT and FF           +18.6, +13.9,       +18.6, +13.9,
                                +9.9 ps             +9.9 ps
Power on the workload           64.5 mW             64.5 mW
Static IR drop                  1.16% (8.1 mV)      1.16% (8.1 mV)
Port skew, clock skew           35.0, 78.8 ps       35.0, 78.8 ps
Mutants, all and control        93%, 90%            97%, 90%
==============================  ==================  ==================

The DRC deck ran on 89 of the die's 441 windows of 10 um, the fifth that the
command samples on an ASAP7 die, and left 25,218 markers of the 15 rules that
stock blocks also break unjudged, as in signoff-4.

The project's own checks in the same target passed. Utilization 51.04%
(limit 52%), cell growth 0.35%, SLVT share 11.47%. The clock report, now on
the ECO database and its SPEF, gives the port registers at -12.2 to +21.3 ps
(west) and -12.2 to +10.4 ps (north) of the mean arrival, against 45 ps, and
83 ``reg_clk`` registers at 111.7 to 117.3 ps of insertion at SS.
