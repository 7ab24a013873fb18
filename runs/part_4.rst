.. ===========================================================================
.. part_4.rst
.. Partition run part-4: SRAM read data load limit
.. ===========================================================================

======================================
Run part-4: read data load limit
======================================

1. Result
=========

In part-3, placement repair could not meet the load limit of any SRAM
read data pin and put a buffer behind each of them. The repair left the
limit unmet at all 256 read data pins, and the capacitance report showed
each of them like this one:

.. code-block:: text

   u_bank1.u_sram.u_macro/A_DOUT[4]        0.00    0.08   -0.08 (VIOLATED)

2. Cause and fix
================

The SRAM's Liberty writes ``max_capacitance : "6.4e-14"`` on ``A_DOUT``
under a unit of 1 pF, which reads as 0.064 fF. The value is in farads: the
pin's own load tables end at 0.064 pF. The kit copy built by ``make kit``
now states 0.064 pF, and both partition SDC files hold the pins to 0.064 pF,
so that sign-off, which reads the kit's own view, judges them by the SDC
(the pins are listed under ``[[timing.macro_pin]]`` with the reason).

The table compares the placed partition before and after.

=============================== ============= =============
Figure                          part-3        part-4
=============================== ============= =============
Load limit misses at A_DOUT     256           0
Buffers added at ``3_4``        377           356
WNS at ``3_5``                  +0.726 ns     +1.217 ns
Worst SRAM read path slack      +1.045 ns     +1.217 ns
Hold at ``3_5``                 -0.541 ns     -0.533 ns
=============================== ============= =============

3. Not checked
==============

The figures come from ideal clocks and placement-estimated wires. The
SRAM read path leaves 1.2 ns for clock skew and routing. Synthesis does
not read a load limit on a macro pin and builds without it.
