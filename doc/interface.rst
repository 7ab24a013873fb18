.. ===========================================================================
.. interface.rst
.. Elver-TRM ports, registers, packets and ordering rules
.. ===========================================================================

=========================================
Elver-TRM Interface Specification
=========================================

Elver-TRM holds a 512 x 512 plane of 4-bit age codes in a toroidal world
frame. The scan converter writes hit masks and configuration packets into it
over a 32-bit stream in the core clock domain, and the compositor reads the
plane back as 8-bit intensities over a 32-bit stream in the display clock
domain. This document gives everything that is visible at the ports of
``trm_top``, and the internal interface between ``trm_top`` and its four
``trm_part`` partitions. It is the reference for the testbench and for the
reference model.

1. Ports
========

1.1 Clocks and resets
---------------------

The two clocks are asynchronous to each other. Each reset is asserted
asynchronously and released inside the block through a synchronizer.

============== ====== ============================================================
Port           Dir    Description
============== ====== ============================================================
``clk_core``   in     Core clock, 103 MHz (9.708 ns), west edge
``rst_core_n`` in     Core reset, active low, west edge
``clk_disp``   in     Display clock, 65 MHz (15.384 ns), east edge
``rst_disp_n`` in     Display reset, active low, east edge
============== ====== ============================================================

1.2 Stamp stream (``clk_core``, west edge)
------------------------------------------

The stamp stream is a valid/ready stream. A word is transferred on a rising
edge of ``clk_core`` at which both ``stamp_valid`` and ``stamp_ready`` are
high. The source must hold ``stamp_data`` while ``stamp_valid`` is high and
``stamp_ready`` is low. ``stamp_ready`` is driven from a register.

==================== ====== ======================================================
Port                 Dir    Description
==================== ====== ======================================================
``stamp_valid``      in     Word on ``stamp_data`` is valid
``stamp_ready``      out    Block can take a word
``stamp_data[31:0]`` in     Stamp or configuration word (section 2)
==================== ====== ======================================================

1.3 Display stream (``clk_disp``, east edge)
--------------------------------------------

The pixel stream is a valid/ready stream of four pixels per beat. A beat is
transferred on a rising edge of ``clk_disp`` at which both ``pix_valid`` and
``pix_ready`` are high. While ``pix_valid`` is high and ``pix_ready`` is low,
``pix_data`` and ``pix_sof`` hold. Frame requests use their own handshake:
a request is accepted on a rising edge of ``clk_disp`` at which both
``pix_frame`` and ``pix_frame_ready`` are high. All outputs are driven from
registers.

======================= ====== ===================================================
Port                    Dir    Description
======================= ====== ===================================================
``pix_valid``           out    Beat on ``pix_data`` is valid
``pix_ready``           in     Compositor takes the beat
``pix_data[31:0]``      out    Four intensities, pixel ``4b + i`` in bits ``8i+7:8i``
``pix_sof``             out    High with the first beat of a frame, low otherwise
``pix_frame``           in     Frame request, held high until accepted
``pix_frame_ready``     out    Block can accept a frame request
======================= ====== ===================================================

1.4 Scan (south edge)
---------------------

================== ====== ========================================================
Port               Dir    Description
================== ====== ========================================================
``scan_en``        in     Shift enable, 0 in functional operation
``test_mode``      in     Clock gates transparent, 0 in functional operation
``scan_in[9:0]``   in     Chain inputs
``scan_out[9:0]``  out    Chain outputs
================== ====== ========================================================

Chains 0 to 7 pass through the partitions (chains 2p and 2p+1 through
``u_partp``), chain 8 holds the top's ``clk_core`` registers and chain 9
the top's ``clk_disp`` registers. The chains are stitched in the layout. In
the RTL the top's own chains are declared and their outputs are tied low.

1.5 Memory test (south edge, ``clk_core``)
------------------------------------------

=================== ====== ========================================================
Port                Dir    Description
=================== ====== ========================================================
``bist_en``         in     Request memory test mode
``bist_ready``      out    Macros are in memory test mode, strobes are taken
``bist_men``        in     Memory enable of the test access
``bist_wen``        in     Write strobe
``bist_ren``        in     Read strobe
``bist_addr[9:0]``  in     Macro word address
``bist_data[7:0]``  in     Background, replicated to 64 bits; the expected data of a read
``bist_fail[15:0]`` out    Sticky fail flag per macro, bit ``4p + b`` for bank ``b`` of ``u_partp``
=================== ====== ========================================================

2. Stream words
===============

Bits 31:30 of a stream word give its type. Every accepted word is consumed;
a word of a reserved type or a reserved configuration register is dropped.

2.1 Stamp word (type ``00``)
----------------------------

========= ============ ======================================================
Bits      Field        Description
========= ============ ======================================================
29:21     ``vrow``     View row, 0 to 511
20:16     ``vcol``     View word column, 0 to 31
15:0      ``hits``     Hit mask, bit ``i`` for view pixel ``16*vcol + i``
========= ============ ======================================================

A stamp sets every hit pixel to the current epoch code (section 3.3). Pixels
whose mask bit is 0 are left unchanged. A stamp with an all-zero mask writes
nothing.

2.2 Configuration word (type ``01``)
------------------------------------

Bits 29:26 select the register and bits 25:0 carry its value. Value bits
outside a register's field are ignored. Writes take effect in stream order:
every stamp behind a configuration word in the stream sees its new value.

====== ================== ========== ====================================================
Select Register           Reset      Value bits and rule
====== ================== ========== ====================================================
0      X velocity         0          16:0, signed, in 1/65,536 pixel per tick; -65,536 is taken as -65,535
1      Y velocity         0          16:0, as X
2      Tick period        16,384     23:0, core cycles per tick; values under 16,384 are taken as 16,384
3      Trail length       12         3:0, in epochs; values over 12 are taken as 12
4      Intensity entry    all 0      11:8 index, 7:0 intensity
5      Epoch advance      \-         none; see section 3.4
6-15   reserved           \-         dropped
====== ================== ========== ====================================================

2.3 Reserved words (types ``10`` and ``11``)
--------------------------------------------

They are accepted and dropped.

3. Operation
============

3.1 Coordinates and bank map
----------------------------

A world pixel has row ``r`` (0 to 511) and column ``x`` (0 to 511). Its word
column is ``w = x / 16`` and its nibble ``n = x mod 16``, held in bits
``4n+3:4n`` of the 64-bit word at row ``r``, word column ``w``. The word
lives in partition ``{r[0], w[0]}``, bank ``{r[1], w[1]}`` at macro address
``{r[8:2], w[4:2]}``. Partition 0 (``u_part0``) is north-west, 1 north-east,
2 south-west and 3 south-east.

The committed offset ``(ox, oy)`` maps view pixel ``(vx, vy)`` to world pixel
``((ox + vx) mod 512, (oy + vy) mod 512)``. After reset it is ``(0, 0)``.

3.2 Offset integrator and scroll commits
----------------------------------------

The integrator holds a position per axis of 9 integer and 16 fraction bits.
A tick counter counts core cycles from 0 and restarts at 0 after reset, after
a tick period write and at each tick. A tick occurs in the cycle in which the
counter equals the period minus one; at the tick each position adds its
velocity, modulo 512 pixels.

A crossing occurs when the integer part of a position changes at a tick. A
velocity below one pixel per tick gives at most one crossing per axis and
tick. Each crossing starts a commit sequence:

1. Stamp acceptance stops at the router. Words in the input register stay
   there and later take the new offset.
2. Every stamp that has passed the router is granted, which the top sees as
   every partition's stamp credits returned. Grants to one word take effect
   in grant order, so a grant is enough here and below.
3. The line that enters view is cleared, and the top waits until every
   partition has returned all its maintenance credits. For ``ox`` rising to
   ``ox + 1`` the line is world column ``ox``; for ``ox`` falling to
   ``ox - 1`` it is column ``ox - 1``. Rows follow the same rule with
   ``oy``. Both axes crossing at one tick clear the column first and then
   the row.
4. The new offset is committed and the router resumes.

A crossing that occurs during a commit sequence waits for it to end. A commit
sequence ends within 1,500 cycles, well inside the shortest tick. While the
plane is not valid (plane clear, memory test), a crossing commits its offset
at once, without a line clear.

3.3 Epochs, ages and intensity
------------------------------

The epoch is 1 to 15 and is 1 after reset. A stored code of 0 means empty.
The age of a code ``c`` under epoch ``e`` is ``(e - c) mod 15``. A code is
expired when its age exceeds the trail length. The intensity index is 0 for
an empty or expired code and age + 1 otherwise, and the displayed pixel is
intensity entry ``index``.

3.4 Epoch advance and expire sweep
----------------------------------

An epoch advance word sets ``e`` to ``e + 1``, or to 1 after 15. At the
advance to ``e`` the block starts an expire sweep of the whole plane under
``e``, unless a frame has completed that started after the previous advance
and read every row under one ``oy``. The sweep writes every expired code
back as 0. Each sweep request uses the trail length in force when it is
sent. It runs beside stamps and frames and pauses during a commit sequence.
It sends each partition one request every second cycle, in bank order 0, 1,
2, 3, so that a bank gets at most one sweep request in any eight cycles.
Readout requests are not paced against the sweep. A stamp is never held off
by them for long, because a stamp at the head of its queue that is passed
over once goes ahead of readout and maintenance requests as soon as the slot
rule lets it (section 8.3).
From release 1.1 a stamp at the head of its queue is therefore granted
within three cycles, and a stamp with no other stamp ahead of it is
written to its macro at most 10 core cycles after its acceptance.

An advance that is decoded while a sweep runs is held until every request of
the sweep has been granted, and the stream behind it waits (``stamp_ready``
falls once a word waits behind it). When the advance is otherwise ready, the
readout sequencer stops issuing, and the advance takes effect once every
partition has returned all its readout credits. Readout issue then resumes
under the new epoch. Without this, a readout word of the old epoch held in a
partition's queue by the slot rule could be granted after a stamp of the new
epoch to its word, read the new code at age 14 and clear it.

A stamp is written within one epoch of its acceptance, and every pixel is
visited in at least one of any two consecutive epochs, so a stored code is
written back as empty at age 14 at the latest. This is why the trail length
is limited to 12.

3.5 Frames
----------

An accepted frame request starts a readout of the whole plane, view row 0 to
511. The committed offset is taken afresh at the first word of each view row.
With ``k = ox mod 16`` a row is read as the 32 world words from word column
``ox / 16`` on, or 33 when ``k`` is not 0. The display side drops ``k``
leading and ``16 - k`` trailing pixels of a 33-word row, so that every row is
512 pixels, 128 beats. A frame is 65,536 beats, and ``pix_sof`` marks its
first beat.

A readout word is written back with its expired codes cleared, under the
epoch and trail length in force when the word was issued.

A commit changes the committed offset at one edge ``C`` of ``clk_core``,
for both axes together when both cross at one tick. From the word written
into the FIFO at edge ``C + 5`` on, the pixels of every line that entered
view are shown as intensity entry 0 in every word of a view row whose offset
was taken before ``C``. This includes the tail of the previous row that is
still in the reorder buffer. For a column commit the blanked pixels are one
pixel of one word of each such row. For a row commit they are every
remaining word of a row that reads the entered world row.

A stamp routed with the new offset enters the router register at ``C + 1``
at the earliest and is granted at ``C + 3`` (``C + 4`` in ``u_part1`` and
``u_part3``). A readout of its word granted one cycle later still returns
the new code through forwarding, and reaches the FIFO at ``C + 10`` at the
earliest, so the blanking starts five cycles ahead of it. A word of such a
row that leaves before ``C + 5`` shows the entered line's pixel as read,
either with its old code or empty, because the line clear and the read are
order free.

``pix_frame_ready`` is low from reset until the plane is clear, and while
a request is pending or a frame runs. An accepted request is pending in the
display domain until the core acknowledges it, and a request that a core
reset meets before the acknowledge is held and served once the plane is
clear. Once acknowledged, the frame has started, and a core reset aborts it
even before its first beat. It then ends with no beat, or with the first
beats that section 6 allows (the first with ``pix_sof``) if the core had
already written them into the FIFO, and ``pix_frame_ready`` rises again
after the plane clear, which tells the compositor that no request is
pending. The compositor must then request again. A core reset within about
three display clocks after the acknowledge can give either outcome, and
``pix_frame_ready`` shows which, because it stays low for a held request
until its frame has ended.

The display side learns of ``bist_en`` through the core domain, so
``pix_frame_ready`` falls within two core clocks and four display clocks
after ``bist_en`` rises, and stays low until the plane is clear again after
memory test. A request accepted in that window is served. Either the core
starts it before memory-test entry, which then waits for its frame to end,
or it is held through the test and served after the plane clear.

The readout has priority over maintenance and over stamps that have not
waited (section 8.3), so that under stamping at one word per core cycle, at
a ``REORDER_DEPTH`` of 2 or 4, a frame leaves in 65,536 display clocks from
its first to its last beat when ``pix_ready`` stays high.

4. Requests that meet on one resource
=====================================

Every access to a word is a read-merge-write through its partition's
pipeline, so accesses to one word take effect in the order in which they are
granted.

================================== =================================================================
Requests                           Outcome
================================== =================================================================
Stamp and stamp, one word          Both applied in stream order
Stamp and readout, one word        Order free; the frame shows the word before or after the stamp
Stamp and column or row clear      Stamps that passed the router before the commit are written before the clear; later stamps take the new offset
Stamp and expire, one word         Order free; the displayed result is the same
Clear and readout                  Per row offset, with the entered line blanked in the row in progress (section 3.5)
Expire and readout, one word       Order free; both clear only expired codes
Commit and frame                   Offset taken at the first word of each view row
Epoch advance and sweep            Advance held until every sweep request has been granted; stream waits
Epoch advance and frame            Every readout word issued before the advance is granted before the epoch changes; words issued after it use the new epoch
Trail length or table write, frame Applies to words issued after the write is decoded; a frame in progress may change at any word
Table write to entry 0, blanking   Order free for blanked pixels (section 3.5). They take entry 0 as decoded when their word
                                   enters the FIFO, so a word issued before the write may show its blanked pixels with the new
                                   value and the others with the old table
Trail length raised, stored codes  Order free per word. A pixel hidden by a shorter trail length is shown again after the length
                                   is raised, unless a sweep or readout request issued under the shorter length wrote its word
                                   back as empty in between. Which words a running sweep has passed depends on its position
Memory test and stamps             ``stamp_ready`` falls at ``bist_en``; accepted stamps are written before test mode
Memory test and frames             A running frame ends first, and memory-test entry waits for it without bound while
                                   ``pix_ready`` is low. A request accepted before ``pix_frame_ready`` falls (section 3.5) is
                                   served before the test or after the plane clear that ends it
Frame request and core reset       A request not yet acknowledged is held in the display domain and served after the clear. An
                                   acknowledged frame aborts, even before its first beat, and the compositor requests again
                                   when ``pix_frame_ready`` rises
================================== =================================================================

5. Memory test
==============

When ``bist_en`` rises the block stops accepting stamps and frame requests
(section 3.5 gives the window of ``pix_frame_ready``), lets a running frame
end, writes every accepted stamp and waits for every partition to drain. A
running frame ends only as the compositor takes its beats, so this wait has
no upper bound while ``pix_ready`` is held low. The block then holds every
macro's ``A_MEN`` and ``A_BIST_MEN`` low for one cycle on each side of the
change of ``A_BIST_EN``, clears the fail flags and raises ``bist_ready``.
``bist_en`` must stay high until ``bist_ready`` has risen. ``bist_en`` is
taken as a level, so held high through a core reset it enters memory test
after the plane clear.

While ``bist_ready`` is high, each cycle's ``bist_men``, ``bist_wen``,
``bist_ren``, ``bist_addr`` and ``bist_data`` are applied to all sixteen
macros two cycles later. A write stores ``bist_data`` in every byte. A read
compares every byte of the read word with the ``bist_data`` given with the
read, and a mismatch sets that macro's fail flag within six cycles. Strobes
while ``bist_ready`` is low are ignored. The flags hold until the next entry
into memory test or a core reset.

When ``bist_en`` falls, ``bist_ready`` falls, the macros leave test mode with
the same guard cycles, the plane is cleared, and stamps and frame requests
are accepted again. In memory test and the plane clear after it, a crossing
commits at once, without a line clear (section 3.2).

6. Resets
=========

================================ ================================================================
Event                            Behaviour
================================ ================================================================
``rst_core_n`` alone             Core registers, configuration, epoch and offset reset; any frame aborts, also one acknowledged but not yet begun; both sides of the FIFO flush; ``stamp_ready`` and ``pix_frame_ready`` low until the plane is clear; a pending frame request that the core has not acknowledged is kept
``rst_disp_n`` alone             Display registers reset; any frame aborts and a pending request is dropped; both sides of the FIFO flush; ``pix_valid`` and ``pix_frame_ready`` low until the core side has flushed; stamps, plane and configuration are unaffected
Both                             All of the above
================================ ================================================================

Each reset must be held low for at least 3 cycles of its own clock, with the
clock running or not. The block takes no stamp before ``stamp_ready`` rises
and no frame request before ``pix_frame_ready`` rises, so a request in the
first cycle after a reset ends is held by its source until then. A frame
aborted by a display reset ends at once. A frame aborted by a core reset
alone ends within three display clocks of the reset's assertion, because
the display side learns of the reset only through its synchronizers. Until
then up to three more beats of the frame can be loaded onto ``pix_valid``,
each from data that the core had written before the reset, in order and
none twice. The last beat on ``pix_valid`` stays until it is taken, and the
next frame that is requested follows it whole. A frame whose first word the
core had not yet written into the FIFO ends with no beat and no ``pix_sof``
(section 3.5).

7. Latency
==========

Latency is counted in ``clk_core`` edges without contention.

=================================================== ======= =================
Path                                                Limit   Design
=================================================== ======= =================
Stamp accepted to macro write                       8       7
Readout word issue to FIFO write                    9       8
=================================================== ======= =================

8. Partition interface
======================

The top reaches ``u_part0`` and ``u_part2`` on their west edges. Each of them
registers the requests for its east neighbour and passes them on, and its
east neighbour registers ``u_part0``'s or ``u_part2``'s responses and sends
them east beside its own. Every partition output is driven from a register.

8.1 Request channels
--------------------

Each partition has three request channels with a valid bit each, for its own
requests (``req_``) and for its east neighbour's (``thru_``, passed out on
``fwd_``). The top may drive all six channels in one cycle.

Stamp request, 32 bits:

======= ===========================================
Bits    Field
======= ===========================================
31:30   bank
29:20   macro address
19:16   epoch code
15:0    nibbles to set
======= ===========================================

Maintenance request, 37 bits:

======= ===========================================
Bits    Field
======= ===========================================
36:35   bank
34:25   macro address
24      0 clear, 1 expire
23:20   epoch
19:16   trail length
15:0    nibbles to clear (clear only)
======= ===========================================

Readout request, 26 bits:

======= ===========================================
Bits    Field
======= ===========================================
25      0 read, 1 intensity table write
24:23   bank (read)
22:13   macro address (read)
12:9    epoch (read)
8:5     trail length (read)
11:8    table index (write)
7:0     intensity (write)
======= ===========================================

A table write goes to all four partitions and produces no response. It
needs no bank, so it is always eligible at the head of the readout queue,
and it takes one grant and one ``credit_read`` pulse. It writes the table
two edges after its grant, in the stage in which reads look the table up, so
a read uses exactly the table writes granted before it.

8.2 Credits and queues
----------------------

The stamp queue holds 8 requests, the maintenance and readout queues 4 each.
A partition pulses ``credit_stamp``, ``credit_maint`` or ``credit_read`` for
one cycle, from a register, each time it grants a request of that queue. The
top starts with full credit after reset and never sends a request without
one. A readout request also needs a free word in the partition's slice of the
reorder buffer.

8.3 Arbiter and pipeline
------------------------

The arbiter grants at most one queue head per cycle, readout first, then
maintenance, then stamp. A head is eligible unless its bank was granted two
cycles before. From release 1.1 a stamp head that was at the head and not
granted at the previous edge goes first whenever it is eligible, and the
readout and maintenance heads then wait. Such a stamp can be held only by
the slot rule, for at most two more cycles, so a stamp head is granted at
most three cycles after it reaches the head. In a cycle in which the slot
rule holds the stamp, the other heads are granted as before. The delays
that this adds to the readout are given in section 3.5 of the Elver-TRM
Specification. A grant loaded into the grant register at edge ``g`` reads
the macro at ``g + 1``, registers the read word at ``g + 2`` and writes the
merged word at ``g + 3``. In the merge cycle the read word is replaced by the
word written at the previous edge when that write went to the same bank and
address. A stamp sets its nibbles to its code, a clear clears its nibbles,
and an expire or a read clears every expired nibble. A read also registers
the 128-bit intensity word (bits ``8n+7:8n`` for nibble ``n``) at ``g + 3``,
which is the partition's response.

8.4 Other partition ports
-------------------------

``wake`` opens the partition's root clock gate. The gate passes the edge
that ends a cycle in which ``wake`` is high, so a request is captured when
``wake`` is high in the cycle of its valid bit. The top drives ``wake`` from
a register and holds it high in the cycles given in the following table. A
credit is outstanding from the edge at which the top presents its request
until the edge after its pulse arrives, and a reorder slot from the issue of
its readout request until two edges after its word is written into the
FIFO.

========================== ======================================================
Partition                  ``wake`` is high
========================== ======================================================
``u_part0``, ``u_part2``   In every cycle in which the top presents a request to
                           the partition or through it to its east neighbour,
                           and in every cycle after one in which a credit or
                           reorder slot of the partition or of its east
                           neighbour is outstanding
``u_part1``, ``u_part3``   In every cycle after one in which a credit or reorder
                           slot of the partition is outstanding
All                        From the edge after the top first samples ``bist_en``
                           high until its memory test exit sequence has ended
========================== ======================================================

An east partition's request reaches its inputs from the feedthrough one edge
after the top presents it, when its credit is already outstanding, so
``wake`` is high in the cycle of that valid bit. From then on the partition
keeps its clock running on its own while any queue, pipeline stage,
feedthrough or response register is occupied, while ``rsp_thru_valid`` is
high, and while memory test mode is on or changing.
``bist_en`` selects memory test mode in the partition after the top's
sequencing, and the other ``bist_`` inputs are the registered test strobes.
``bist_fail[3:0]`` are the partition's sticky flags.

The memory test timing inside a partition is counted from the edge ``p0`` at
which it first samples ``bist_en`` high. ``A_BIST_EN`` rises at ``p0 + 1``,
the macro edges ``p0 + 1`` and ``p0 + 2`` carry no access, the flags clear
at ``p0 + 1``, and strobes sampled from ``p0 + 2`` on are applied to the
macros one edge later. A read's data is registered one edge after the macro
edge and a mismatch sets the flag on the next edge. When ``bist_en`` low is
sampled at edge ``x``, strobes from ``x`` on are dropped, ``A_BIST_EN`` falls
at ``x + 1``, the macro edges ``x + 1`` and ``x + 2`` carry no access, and
functional grants resume from ``x + 3``.
