.. ============================================================
.. signoff-6.rst : sign-off of the reduced outline
.. ============================================================

==================================
Run signoff-6: the reduced outline
==================================

``make OUTLINE=reduced SIGNOFF_ARGS="-j 12 --record" signoff-outline`` ran at
commit 2a032f5 on the build of run reduced-1. The sign-off command gave:

.. code-block:: text

   SIGNOFF PASS tfoe_reduced: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` compares the reduced outline's final database with the base
outline's (run base-1): ports, logic, pins and pin order pass, with the 78
east pins excepted from the pin checks. ``make pin-compare`` on the two
outlines' built pin lists then found the 144 north, west and south pins at the
same position and layer, and the 78 east pins on the new edge with the same y,
layer and order. The figures against those of the base outline:

==============================  ==================  ==================
Figure                          signoff-5 (base)    signoff-6 (reduced)
==============================  ==================  ==================
Die                             42,998 um^2         41,278 um^2
Setup at SS, TT and FF, func    +40.6, +150.9,      +20.2, +133.5,
                                +206.5 ps           +194.9 ps
Hold at SS, TT and FF           +18.6, +13.9,       +22.5, +16.0,
                                +9.9 ps             +9.0 ps
Power on the workload           64.5 mW             64.5 mW
Static IR drop                  1.16% (8.1 mV)      1.12% (7.8 mV)
Port skew, clock skew           35.0, 78.8 ps       40.2, 79.8 ps
Cells placed, cell area         80,296, 10,649      80,504, 10,666
                                um^2                um^2
==============================  ==================  ==================

The DRC deck ran on 84 of the die's 420 windows of 10 um. The project's own
checks in the same target passed: utilization 53.33% of the reduced notched
core (limit 56%), cell growth 0.51%, SLVT share 11.43%, and the port
registers at +3.3 to +43.8 ps (west) and +15.8 to +24.6 ps (north) of the mean
clock arrival, against 45 ps. The west port registers sit later in the reduced
outline than in the base, and the furthest is 1.2 ps inside the limit.
