.. ============================================================
.. synth-1.rst : sine table over the memory limit
.. ============================================================

=========================================
Run synth-1: sine table over memory limit
=========================================

1. Fault
========

The first synthesis of the full RTL (8 lanes) stopped after elaboration:

.. code-block:: text

    Rows | Width |   Bits | Module
     256 |    22 |   5632 | tfoe_correlator_lane$tfoe.u_correlator_array.g_lane[0].u_lane
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

Each lane's quarter-wave sine table (``quarter_wave`` in
``tfoe_correlator_lane``) is a constant function of 256 entries of two
11-bit magnitudes. Yosys reads it as a 256 x 22 ROM, and the flow's
default limit of 4,096 bits is meant for storage that should be an SRAM.

2. Fix
======

``SYNTH_MEMORY_MAX_BITS`` is 8,192 in ``flow/config.mk``. The table has
no write port and is mapped to logic, so no flop is added. The next run
is synth-2.
