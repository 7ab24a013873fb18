.. ===========================================================================
.. trm_top_5.rst
.. Top runs top-13 to top-17: repeaters in the margins
.. ===========================================================================

==============================================
Runs top-13 to top-17: repeaters in the margins
==============================================

1. Cause
========

The whole sign-off run of top-11 failed the slew limit at 92 pins and the
capacitance limit at 7, all on nets between the ingress and egress strips
or from the east partitions' credit outputs. Those nets ran 3.3 mm through
the horizontal channel, where no cell can stand, and sign-off extracted
them at about 0.29 fF/um beside their neighbours, against the flow's
estimate of 0.17 fF/um. The worst lines of that run's report were:

.. code-block:: text

   load_slew3074/A                         2.507400    5.234965   -2.727565 (VIOLATED)
   row_view_east[7]$_DFF_P_/D              2.507400    4.754014   -2.246613 (VIOLATED)
   u_part1/credit_maint                  300.000000  537.137634 -237.137650 (VIOLATED)

No driver can meet the limit at the far end of such a wire, so the fix is
a repeater on the way. The channels must stay empty, so the nets were moved
to the margins north and south of the array, which are outside the
channels and were empty keep-outs.

2. Changes
==========

Each margin keeps three rows beyond a channel's width (24.78 um) from the
partitions, which needed margins of 37.80 um (south) and 39.48 um (north)
for a core height of a whole number of rows. The north row of partitions is
mirrored (MX), so that their test pins face the north margin, and the test
ports of the north partitions' chains leave below the strips.
``repeaters.tcl`` runs after global placement. It puts an
``sg13g2_buf_4`` every 750 um on each net from one strip to the other, and
on each net to a partition pin on a test edge, along a margin. The
repeaters are kept from later repair as dont-touch cells; the nets between
them are not.

The runs below were made in one working build on the RTL of ``2993573``,
each a change on the one before, judged at placement and then by sign-off's
slack, electrical and clock checks on the routed layout.

======== ========================================================= ============ =============== ===============================
Run      Change                                                    Repeaters    WNS at ``3_6``  Routed, sign-off checks
======== ========================================================= ============ =============== ===============================
top-13   crossing registers fenced in the strips' corners          1,802        -6.064 ns       not routed
top-14   fences back at the channel's mouth, margins open          1,101        -11.413 ns      not routed
top-15   margins closed to cells until the repeaters are in,       558          +0.132 ns       setup -0.468 ns, hold +0.165 ns,
         test_mode held in functional timing, vertical channel                                  one pin at 366 fF
         pins left direct
top-16   clock nets left to the tree builder                       553          not read        setup +0.325 ns, hold +0.155 ns,
                                                                                                ``rst_core_n`` unbuffered
top-17   port buffers restored, egress strip 232.32 um             546          +0.457 ns       setup +0.209 ns, hold +0.129 ns,
                                                                                                slew, capacitance and clocks pass
======== ========================================================= ============ =============== ===============================

Top-13 split the crossing registers between fences at the four corners of
the strips, next to the margins. Their logic followed them, and paths
within the egress strip then ran its whole height and back, with
repeaters on those legs too (-6.064 ns, from ``u_reorder.walk_y``).
Top-14 put the fences back at the mouth of the horizontal channel and
routed the crossing nets through the margins from there, but with the
margins open from the start the placer put logic into them, and the
sorting step then split that logic between the strips (-11.413 ns). From
top-15 the margins stay closed until the repeaters are in. In top-15 the
script still took the clock port's net, whose type is SIGNAL before the
trees, and put eight repeaters ahead of the egress strip's tree; the
input budgets, which count from the tree's mean arrival, moved with it
(setup -0.468 ns on ``stamp_valid``). Top-16 leaves every net that reaches
a clock pin alone. Its only electrical fault was ``rst_core_n``, whose
input buffer the placement repair had taken out; the tree step's hook now
puts one back behind every input that reaches another cell, and keeps it.
Top-17 also widens the egress strip from 192.96 to 232.32 um, which brings
the top to 54.00% at the start of placement (309,290 um2 of cells).

3. Result of top-17
===================

Global routing ended 13,208 tracks over the derated capacity on 4,322 gcell
edges, all with free tracks (top-11: 8,420), and detailed routing went from
19,385 violations to none in 11 passes. The ECO ended at -0.078 ns of setup
on its own extraction, with the shift enable free. Sign-off's slack,
electrical and clock checks on this layout passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 76 s
   figures: period_ns=9.708 setup_slack_ns=0.20851 hold_slack_ns=0.12926

with only the pending rows of the cleared faults left to remove. The hold
misses between partitions of top-11 are gone as well: the partition's
feedthrough inputs now keep 0.2 ns of hold (``constraints/trm_part_func.sdc``).
The partition views of this run predate the partition's 20% slew and
capacitance margins, so the clean run of the next record is the one that
counts.

4. Not checked
==============

Top-13 to top-17 were not given whole sign-off runs, and their DRC, LVS and
antenna results were not read. The repeater pitch of 750 um was chosen from
the segment's extracted load (about 0.22 pF) and the buffer's drive, and no
other pitch was tried.
