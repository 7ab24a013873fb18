.. ===========================================================================
.. specification.rst
.. Elver-TRM architecture, floorplan, clocking and budgets
.. ===========================================================================

=========================================
Elver-TRM Specification
=========================================

1. Design
=========

Elver-TRM is the true-motion trail memory of the radar display processor. It
holds a 512 x 512 plane of 4-bit age codes in a toroidal world frame, takes
stamps and configuration packets from the scan converter on a 32-bit stream,
and sends the plane to the compositor as 8-bit intensities, four pixels per
display clock. The plane is 16,384 words of 64 bits, each word holding sixteen
pixels of one row. It is stored in sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist
single-port SRAMs of IHP SG13G2, four in each of four identical partitions.
The 2048x64 shape of the same SRAM family is withdrawn. It appears in no
netlist, and the build's copy of the kit holds none of its views.

The ports, stream words, registers, ordering rules, resets and the partition
interface are defined in the Elver-TRM Interface Specification. This document
gives the architecture behind them, the floorplan, clocking, power and timing
budgets, and test.

1.1 Levels
----------

The design is hardened in two levels, whose names are used in the RTL, the
flow and sign-off. The following table gives the contents of each level and
its standard cells. The planned counts are the estimates made before
synthesis. The synthesized counts are the standard cells of each level's
synthesized netlist, and the placed counts those of its final layout,
buffers, repeaters, tie cells and antenna diodes included. Macros,
partition instances and fill cells are counted apart, and the kit places no
tap cells. The top's counts are its own, and the total adds four
partitions. All counts are at ``REORDER_DEPTH`` 4, the value that the design
uses (section 1.2) and the one nearest the plan. The design has sixteen
SRAM macros.

=========== ============ ========================================================== =========
Level       Module       Contents                                                   Planned
=========== ============ ========================================================== =========
top         ``trm_top``  Packet decoder, offset integrator, stamp router,            11,000
                         scroll-clear sequencer, readout sequencer, reorder
                         buffer, asynchronous FIFO, display serializer, four
                         partitions
partition   ``trm_part`` Three request queues, bank arbiter, read-merge-write       15,000
                         pipeline with forwarding, age-to-intensity lookup,         each
                         memory test collar, registered feedthroughs, four SRAM
                         wrappers
total                                                                               71,000
=========== ============ ========================================================== =========

The counts of each release are given in the following table. Release 1.1
changed the partition by an ECO of five cells and kept release 1.0's top,
release 1.2 laid the top out again on release 1.1's partition, release
1.3 laid out both levels again, the partition from synthesis of release
1.1's RTL, and release 1.4 added delay cells to both of release 1.3's
routed levels and resized hold cells of its partition (sections 7.2 and
8.6).

======================================= ============ ============ ============ ============ ============
Count                                   Release 1.0  Release 1.1  Release 1.2  Release 1.3  Release 1.4
======================================= ============ ============ ============ ============ ============
Partition, synthesized                  11,623       11,623       11,623       11,552       11,552
Partition, placed                       15,579       15,584       15,584       15,505       16,265
Partition, antenna diodes (in placed)   354          354          354          354          355
Partition, fill cells                   42,990       42,964       42,964       39,897       36,563
Top, synthesized                        10,829       10,829       10,829       10,829       10,829
Top, placed                             19,522       19,522       18,446       19,303       19,304
Top, antenna diodes (in placed)         2,075        2,075        2,090        2,107        2,107
Top, fill cells                         81,186       81,186       84,108       81,141       81,136
Total, synthesized                      57,321       57,321       57,321       57,037       57,037
Total, placed                           81,838       81,858       80,782       81,323       84,364
======================================= ============ ============ ============ ============ ============

Release 1.3's top counts were first given as 19,356 placed cells and
80,938 fill cells. Those were the counts of an earlier layout of the top,
before its routed ECO was run again, whose hold repair placed 53 fewer
cells; the release run's layout holds 19,303, as sign-off's
``placed_cells`` also gives. The figures of releases 1.3 and 1.4 come from
their layouts, those of release 1.0
from runs part-16 and top-26, those of release 1.1 from its ECO on them,
and those of release 1.2 from run top-30. Release 1.3's partition is
synthesized from release 1.1's RTL, which earlier releases synthesized only
as the reference of the ECO's equivalence check. The top's netlist is the
same in every release. ``scripts/count_cells.py`` makes every count of this
section from a build's synthesized netlists and final DEFs, and
``make part13-classes`` splits the partition's placed cells by class
(section 7.2).

The partition instances are ``u_part0`` (north-west), ``u_part1``
(north-east), ``u_part2`` (south-west) and ``u_part3`` (south-east). SRAMs,
clock gates and synchronizers are instantiated only through the wrappers
``trm_sram``, ``trm_clock_gate`` and ``trm_sync``.

1.2 Parameters
--------------

``trm_top`` has one sizing parameter.

================== ======= ======= ===========================================
Parameter          Range   Value   Meaning
================== ======= ======= ===========================================
``REORDER_DEPTH``  2 to 4  4       Words per partition in the reorder buffer
================== ======= ======= ===========================================

The reorder depth has the largest effect on the top's area. A frame under
full stamping leaves at the display rate at depths 2 and 4.

2. Bank map
===========

2.1 Pixel and word address
--------------------------

A pixel is addressed by its world row and world column. The column splits
into a word column and a nibble, as the following table shows.

=============== ============ ========== =========================================
Field           Symbol       Range      Meaning
=============== ============ ========== =========================================
World row       ``r[8:0]``   0 to 511   Row of the plane
Word column     ``w[4:0]``   0 to 31    World column ``x`` divided by 16
Nibble          ``n[3:0]``   0 to 15    ``x mod 16``, held in word bits ``4n+3:4n``
=============== ============ ========== =========================================

The partitions are interleaved on the lowest row and word column bits, so
that the words of a raster row alternate between the two partitions of one
floorplan row. A word is placed as follows.

================ ====================== ========================================
Location         Bits                   Note
================ ====================== ========================================
Partition        ``{r[0], w[0]}``       0 for an even row and an even word column
Bank (macro)     ``{r[1], w[1]}``       Four banks per partition
Macro address    ``{r[8:2], w[4:2]}``   1,024 words per macro
================ ====================== ========================================

The partition index selects the instance and its place in the floorplan.

========= ======== ======== ============ ==============
Index     ``r[0]`` ``w[0]`` Instance     Position
========= ======== ======== ============ ==============
0         0        0        ``u_part0``  North-west
1         0        1        ``u_part1``  North-east
2         1        0        ``u_part2``  South-west
3         1        1        ``u_part3``  South-east
========= ======== ======== ============ ==============

2.2 Line clears
---------------

A column clear fixes ``w`` and varies ``r``, so it touches the two partitions
of one floorplan column and, in each, the two banks with the same ``w[1]``. It
clears one nibble of every word. A row clear fixes ``r`` and varies ``w``, so
it touches the two partitions of one floorplan row and, in each, the two banks
with the same ``r[1]``. It clears whole words. The counts are given in the
following table.

========== ====================== ====================== ======= =========== ========
Clear      Partitions             Banks                  Words   Per         Per
                                                                 partition   bank
========== ====================== ====================== ======= =========== ========
Column     0 and 2 (even ``w``),  0 and 2 (``w[1]=0``),  512     256         128
           1 and 3 (odd ``w``)    1 and 3 (``w[1]=1``)
Row        0 and 1 (even ``r``),  0 and 1 (``r[1]=0``),  32      16          8
           2 and 3 (odd ``r``)    2 and 3 (``r[1]=1``)
========== ====================== ====================== ======= =========== ========

The two partitions of a clear work in parallel. A column clear of an even
``w`` runs in the west partitions at one request per cycle and takes about
256 cycles. One of an odd ``w`` runs in the east partitions, whose credit
loop allows four maintenance requests in five cycles (section 4.1), and
takes about 320. A row clear always involves one east partition and takes
about 20 cycles. Each adds the pipeline.

2.3 Bank order
--------------

The slot rule of section 4.2 forbids a grant to a bank that was granted two
cycles earlier. A sequencer that alternates between the two banks of a clear
(A B A B) therefore loses every third cycle, while one that sends pairs to
each bank (A A B B) keeps a grant in every cycle. The following table shows
the grants of one partition for the two orders.

============= ===== ===== ===== ===== ===== ===== ==================
Order         0     1     2     3     4     5     Grants per cycle
============= ===== ===== ===== ===== ===== ===== ==================
A A B B       A     A     B     B     A     A     1
A B A B       A     B     idle  A     B     idle  2/3
============= ===== ===== ===== ===== ===== ===== ==================

The scroll-clear sequencer sends line clears and the plane clear in the
order A A B B. A column clear in the west partitions then takes 256 cycles
rather than 384, and one in the east partitions the 320 cycles that their
credit loop allows. The expire sweep is paced instead. It sends each
partition one request every second cycle, in bank order 0, 1, 2, 3, so a
bank sees one sweep request in eight cycles and two sweep requests never
block each other under the slot rule.

3. Operation
============

3.1 Stream and configuration
----------------------------

The scan converter sends stamp words and configuration words on one
valid/ready stream (Elver-TRM Interface Specification, section 2). A stamp
word carries a view row, a view word column and a 16-bit hit mask. A
configuration word sets the velocity of each axis, the tick period, the trail
length, an intensity table entry, or advances the epoch. The packet decoder
applies each word in stream order, and reserved words are accepted and
dropped.

3.2 Offset integrator and commits
---------------------------------

The offset integrator adds the signed velocity of each axis to a fixed-point
position once per tick. The tick period is at least 16,384 core cycles and
the velocity is below one pixel per tick, so each tick crosses at most one
cell per axis. A crossing starts a commit sequence in the scroll-clear
sequencer. Acceptance stops at the router, every stamp that has passed the
router is written, the line that enters view is cleared, the new offset is
committed and the router resumes. Without this order a stamp routed with the
old offset could be written after the clear and appear at the opposite edge.
A commit sequence of two lines ends well within one tick, and a crossing that
occurs during a commit waits for it. The exact rules are in section 3.2 of
the Interface Specification.

The Interface Specification bounds a commit sequence at 1,500 cycles. The
longest one commits both axes with a column clear in the east partitions
while a frame runs, and its steps are estimated in the following table.

=================== ======================================================= ===========
Step                Derivation                                              Cycles
=================== ======================================================= ===========
Stamp drain         8 stamps per partition to one bank, one grant in two    about 25
                    cycles, plus the stamp latency
Column clear        256 requests per partition, four in five cycles         320
Row clear           16 requests per partition, four in five cycles          about 20
Readout grants      One word in about 24 cycles per partition at the        about 20
                    display rate, plus 4 queued
Settle              Last grant, credit return and commit                    about 10
Total                                                                       about 400
=================== ======================================================= ===========

The sequence therefore ends in less than a third of its bound.

3.3 Stamp routing
-----------------

The stamp router adds the committed offset to each stamp. When
``ox mod 16`` is not zero, the shifted mask spans two world words in adjacent
word columns, which lie in the two partitions of one floorplan row. Both
words are sent in the same cycle, and an empty half is not sent. Each stamp
carries the epoch code in force when it was decoded.

3.4 Epochs and expire sweep
---------------------------

A pixel holds the epoch code (1 to 15) of its last hit, and 0 when empty. Its
age is the difference between the current epoch and its code, modulo 15. A
pixel is expired when its age exceeds the trail length, which is limited to
12, so an expired code has two epochs (ages 13 and 14) before it aliases to a
young age.

To keep every code below age 15, each advance to epoch ``e`` starts an expire
sweep of the whole plane under ``e``, which writes expired codes back as
empty. The sweep is skipped when a frame that started after the previous
advance has completed and read every row under one ``oy``, because that frame
has already visited every pixel. The sweep runs beside stamps and frames,
leaves at least half of each partition's slots to stamps, and pauses during a
commit. An advance decoded while a sweep runs is held until every request of the
sweep has been granted, and the stream behind it waits. A grant is enough,
because grants to one word take effect in grant order. Every pixel is
therefore visited in at least one of any two consecutive epochs.

3.5 Frames
----------

A frame request starts a readout of the whole plane. The readout sequencer
takes the committed offset afresh at the first word of each view row, so a
commit during a frame moves the picture by one pixel or one row and never
shows a new line at the wrong edge. A view row is read as 32 world words, or
33 when ``k = ox mod 16`` is not zero, and ``k`` travels with the row. Each
partition returns a 128-bit intensity word, the reorder buffer puts the words
back in issue order, and the asynchronous FIFO carries them into the display
domain. The reorder buffer holds ``REORDER_DEPTH`` words per partition, 16 in
all at the value of 4. The FIFO holds 4 entries of 135 bits (the blanked intensity word, ``k``,
and marks for the first row, the last row and the last word of a row), and
its 3-bit Gray-coded pointers cross the domains through ``trm_sync``. While
the link is up, each pointer changes by one code per edge of its clock. The
last beat of a view row with ``k`` from 1 to 3 retires two words, so the
read pointer shown to the core side follows the serializer's own by one
entry for one display edge. The display serializer drops ``k`` leading and
``16 - k`` trailing pixels, so that every row is 512 pixels, and sends four
pixels per beat.
Readout requests have priority over maintenance and over stamps that have
not yet waited in every partition, so a frame leaves at the display rate
under full stamping at depths 2 and 4. The frame rules are in section 3.5 of
the Interface Specification.

Readout requests are not paced against the expire sweep, the line clears or
stamps. A readout word at the head of its queue is held back only by the
slot rule (section 4.2). Two grants to its bank in the two cycles before it
becomes eligible hold it for two cycles, and it is granted in the third,
because its bank cannot be granted while it is held. The words of a view
row reach a partition at most once in two cycles and alternate between two
banks, so the delay does not grow along the row. When ``oy`` rises during a
row with ``k`` not 0, the first word of the next row can follow the last
word into the same partition one cycle later and then wait three cycles.
This needs two free reorder slots in the partition at the row end, which a
frame at the display rate does not leave.

From release 1.1 a stamp that was passed over goes ahead of the readout
whenever the slot rule lets it (section 4.2 and the Interface
Specification, section 8.3), so a readout word can also wait for such
stamps. The following table gives the largest delay in core cycles, as
bounded by the pipeline model (Elver-TRM Protocol Models, sections 3.4 to
3.6), and the resulting latency from issue to FIFO write. The model's sweep
runs of release 1.1 send the sweep in bank order, which its two banks see
as one request in four cycles each, so their bounds are one cycle higher
than the release 1.0 runs with a gap of eight. With stamps beside the
readout, release 1.1's bounds come from runs that hold the readout words to
what the top can issue to one partition: four credits, four reorder slots,
at most one word in two cycles within a row and the two banks in turn
(Elver-TRM Protocol Models, section 3.6). Without those limits the model
found no bound, because it let a queue of four words refill at every
grant. Under them the delay is 5 cycles within a row and 9 at a row edge.
With table writes as well it is at least 7 within a row, and at a row edge
it was not decided within the run's time limit. At a frame start the third
FIFO write follows the second by at most 6 core cycles. In the testbench
(``make bench-readout-delay``, five cases with stamps, sweeps and clears)
the largest delay is 3 cycles on release 1.1 and 2 on release 1.0, and
every frame's third word reaches the FIFO one cycle after its second.

========================================= ============= ============= ============= =============
Traffic beside the readout                Case          Delay, 1.0    Delay, 1.1    Latency, 1.1
========================================= ============= ============= ============= =============
None                                      any           0             0             8
Expire sweep                              within a row  1             2             10
Expire sweep                              row edge      2             3             11
Stamps, sweep or clears                   within a row  2             5             13
Stamps, sweep or clears                   row edge      3             9             17
Stamps, sweep or clears and table writes  within a row  2             7 or more     15 or more
Stamps, sweep or clears and table writes  row edge      3             open          open
========================================= ============= ============= ============= =============

The latency limit of section 5 counts uncontended latency and still holds.
Once the FIFO has filled, each word waits at least 22 core cycles in the
reorder buffer before the FIFO takes it (measured in frames with stamps at
one word per core cycle and a sweep), so a delay of three cycles never
empties the FIFO during a frame, and neither do release 1.1's 9. The first
beat of a frame has far less margin. For ``k`` from 9 to 12 the second beat
needs the second word one display clock (15.384 ns) after the first beat.
Without contention the two words reach the FIFO 9.708 ns apart, but after a
one-cycle delay they are 19.416 ns apart, which left a display clock
without a beat for about a quarter of the clock phases. The display
serializer therefore holds the first beat of such a frame until the FIFO
holds two words. The third word is then needed at least four beats (61.5
ns) after the first beat. The first beat comes at least one display clock
after the second word's FIFO write, because the write pointer crosses into
the display domain first, so the third word has 76.9 ns (7.9 core cycles)
from that write. In release 1.0 the third word reaches the FIFO at most
three core cycles (29.1 ns) after the second. In release 1.1 it does so at
most six core cycles (58.2 ns) after it, under the top's issue limits above
with stamps, the sweep or clears and table writes beside the frame start. A
single word can then wait 7 cycles at the frame start, when the frame's
first word has waited too, and 9 at a row edge, more than the testbench's
limit of 6 for every word, without a missed beat. The model leaves out an
epoch advance that stops readout issue between a frame's first and third
words.

3.6 Plane clear
---------------

SRAM contents are undefined after power-up and hold test patterns after
memory test. After a core reset and after memory test, the scroll-clear
sequencer therefore clears the whole plane before ``stamp_ready`` rises and
before a frame is served. The plane clear sends 4,096
requests to every partition together, so the east partitions' credit loop
sets its pace at four requests in five cycles, and it takes about 5,120 core
cycles.

4. Partition pipeline
=====================

4.1 Queues and credits
----------------------

Each partition has three request queues, one for stamps, one for
maintenance (clears and expire sweeps) and one for readout and intensity
table writes. Flow control between the top and the partitions uses credits,
so no ready signal crosses a feedthrough or a channel combinationally. A
partition returns one credit pulse from a register for every request it
grants, and the top sends a request only against a credit. A readout request
also reserves a word in the partition's slice of the reorder buffer. The
queue depths and request formats are given in section 8 of the Interface
Specification.

The top counts each credit pulse into a register and sends a request only
against the registered count. The credit loop of a west partition is then
four cycles long (top request register, queue write, grant with its credit
pulse, credit count), and that of an east partition five, because the
feedthrough register in ``u_part0`` or ``u_part2`` adds one. The four
maintenance credits of ``u_part1`` and ``u_part3`` therefore allow four
requests in five cycles, which sets the clear times of sections 2.2 and 3.6.
The eight stamp credits cover the longer loop, and readout requests and
sweep requests come at lower rates than the loop allows.

4.2 Arbiter and slot rule
-------------------------

The arbiter grants at most one queue head per cycle, readout first, then
maintenance, then stamp. A head is eligible unless its bank was granted two
cycles earlier. That grant writes at the same edge at which the new grant
would read, which is the only port conflict of a single-port macro in this
schedule. Each bank therefore takes two operations in four cycles, and the
partition one per cycle when requests are spread over banks. An intensity
table write accesses no bank and is always eligible.

From release 1.1 the arbiter keeps a register ``stamp_waited``, set when
the stamp head was valid at an edge and not granted. While it is set and
the stamp head is eligible (``stamp_turn``), the readout and maintenance
heads are not. A stamp at the head can then be held only by the slot rule,
for at most two more cycles, so it is granted at most three cycles after it
reaches the head, whatever the other queues hold (Elver-TRM Protocol
Models, section 3.5). In release 1.0 the stamp had no such bound.

4.3 Read-merge-write schedule
-----------------------------

Every access is a read-merge-write of one word. The schedule of a request
loaded into the grant register at edge ``g`` of ``clk_core`` is as follows.

=========== ====================== ===================================================
Edge        Stage                  Action
=========== ====================== ===================================================
``g``       Grant register         Bank, address and read enable to the macro
``g + 1``   Macro read             Macro samples the read, the request enters the read stage
``g + 2``   Read data register     ``A_DOUT`` registered at the macro pins, forward select registered
``g + 3``   Macro write            Merged word written, last written word and intensity word registered
=========== ====================== ===================================================

4.4 Forwarding
--------------

A request granted one cycle after another to the same word reads the macro
before the earlier write has landed. In the merge cycle the bank mux selects
the registered read word, and a forwarding compare replaces it with the last
written word when that write went to the same bank and address at the
previous edge. The compare is made one stage early and registered, so the
merge cycle sees only a select. Together with the slot rule this single
entry covers every hazard of the schedule, because a grant two cycles earlier
never hits the same bank and any older write reaches the macro before the
read.

4.5 Merges and intensity
------------------------

The merge drives the macro write pins in the same cycle in which it is
computed. Its action depends on the request.

=============== ==================================================================
Request         Merge
=============== ==================================================================
Stamp           Hit nibbles set to the stamp's code, others unchanged
Clear           Masked nibbles cleared
Expire          Expired nibbles cleared
Readout         Expired nibbles cleared, 128-bit intensity word registered
Table write     No bank access, intensity table entry written
=============== ==================================================================

Each partition holds its own copy of the 16-entry intensity table, and a
table write goes to all four. The epoch and trail length of a request are
decoded for all sixteen codes in the grant stage, the table is looked up in
the read stage, and the merge cycle only selects by the stored nibble. A
table write takes effect at the lookup stage, so reads and table writes take
effect in grant order.

4.6 Feedthroughs
----------------

The top reaches ``u_part0`` and ``u_part2`` on their west edges. Requests for
the east neighbour enter on the west edge and leave registered on the east
edge. Responses of the west neighbour enter on the west edge and leave
registered on the east edge beside the partition's own. The top ties off the
feedthrough inputs of ``u_part1`` and ``u_part3``. Every partition output is
driven from a register.

5. Latency
==========

Latency is counted in ``clk_core`` edges without contention. The stamp
latency runs from the edge that samples ``stamp_valid`` and ``stamp_ready``
high to the edge at which the macro samples the write. The readout latency
runs from the edge that loads a word into the readout issue register to the
edge that writes it into the asynchronous FIFO. The longest cases are a stamp
to ``u_part1`` and a readout from ``u_part0``, because both pass a
feedthrough. Their stages are listed below.

======= ===================================== =====================================
Edge    Stamp to ``u_part1``                  Readout from ``u_part0``
======= ===================================== =====================================
0       Input register                        Issue register
1       Router register                       Queue write
2       Feedthrough register in ``u_part0``   Grant register
3       Queue write                           Macro read
4       Grant register                        Read data register
5       Macro read                            Intensity register
6       Read data register                    Feedthrough register in ``u_part1``
7       Macro write                           Reorder buffer write
8                                             FIFO write
======= ===================================== =====================================

The totals are compared with the specification's limits in the following
table.

===================================== ========== ==========
Path                                  Design     Limit
===================================== ========== ==========
Stamp accepted to macro write         7          8
Readout word issue to FIFO write      8          9
===================================== ========== ==========

Each path has one spare cycle. A register added on either path must use that
cycle or replace one of the stages above. The testbench reports both figures
(section 9.3).

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The two clocks are asynchronous to each other.

============== ============ ============= ======================================================
Clock          Port edge    Period        Logic
============== ============ ============= ======================================================
``clk_core``   West         9.708 ns      Top ingress, sequencers, partitions, reorder buffer,
                                          FIFO write side
``clk_disp``   East         15.384 ns     FIFO read side, display serializer
============== ============ ============= ======================================================

The only crossings are the asynchronous FIFO, the link and frame handshakes
and the frame permission. The FIFO's Gray-coded pointers pass three stages
in the receiving domain, a ``trm_sync`` and a register, and each handshake
and the permission pass a ``trm_sync`` of two stages. Each domain learns of
the other's reset only through these handshakes, and each side's
``link_up`` is made from registers of its own clock alone.

A reset clears its domain's FIFO pointer and its side of the link
handshakes at once. The other side must not use the cleared pointer while
its link is up, so its link must fall no later than the cleared pointer
arrives. The pointer registers and the handshake registers of a side stand
together in the egress strip and are cleared by one reset net. Every path
from the reset port through their asynchronous clear to the other domain's
first stages must arrive within one period of the receiving clock less
1 ns, so that the cleared values reach those stages less than one of its
periods apart. The Verification Plan, section 9, gives the check. A
two-stage synchronizer whose first stage resolves an edge late then still
changes no later than a three-stage one whose first stage resolves at
once, and the link falls no later than the pointer changes.
The extra stage delays each pointer by one clock of the receiving domain,
which the FIFO's four entries absorb, and the frame stays 65,536 display
clocks (section 3.5).

6.2 Resets
----------

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_disp_n``.
Each is asserted asynchronously into every register and synchronizer it must
clear, and released in its domain through ``trm_sync``. A reset of one domain
alone aborts a running frame, flushes both sides of the FIFO, and holds the
ports of that domain closed until the other side has seen it. The behaviour
of each reset and the minimum length of 3 cycles of the reset's own clock are
given in section 6 of the Interface Specification.

6.3 Modes
---------

Timing is signed off in two modes.

========= ========================= ================================================
Mode      Clocks                    Case analysis
========= ========================= ================================================
func      9.708 ns and 15.384 ns    ``scan_en`` = 0, ``test_mode`` = 0
shift     40 ns (25 MHz), both      ``scan_en`` = 1, ``test_mode`` = 1, every clock
                                    gate transparent through its test enable
========= ========================= ================================================

6.4 Clock gating
----------------

Gating keeps the standby power within its limit (section 8.3). The gated
trees and their enables are listed below.

==================== ========================== ============================================
Tree                 Gate                       Enabled by
==================== ========================== ============================================
Partition            Root gate at the           ``wake`` from the top, or the partition's
                     partition's ``clk_core``   own busy state (a queue, pipeline stage or
                     pin                        feedthrough register occupied, or an
                                                upstream response arriving)
Readout sequencer    Gate in the ingress strip  A frame pending or running
Reorder buffer       Gate in the egress strip   A frame pending or running, or a word
                                                outstanding
Reorder slot         One gate per slot          The slot's write
FIFO entry           One gate per entry         The entry's write
Display serializer   Gate in the top            A frame pending or running
==================== ========================== ============================================

The slot and entry gates replace a load multiplexer in front of every
flip-flop of a 128-bit word, which saves about a third of the top's cells.

The partition's root gate drives every register of the partition and both
clocks of every macro. The top holds a partition awake while any request or
response is queued for, in, or passing through it. It raises ``wake`` of a
west partition in the cycle in which it presents a request to that partition
or through it to the east neighbour. An east partition receives its requests
one edge later from the feedthrough, when the top no longer presents them,
and its own busy state does not include an arriving request. The top
therefore holds ``wake`` of ``u_part1`` and ``u_part3`` from the edge after
it sends them a request until every credit and reorder slot of that
partition has come back. The exact terms are given in section 8.4 of the
Interface Specification. A registered ``bist_en`` wakes all four
partitions, so memory test never runs on a stopped clock. The
``pix_frame`` capture, the reset synchronizers and the reset notifications
between the domains stay on ungated clocks, so that a reset or a frame
request in standby is always seen.

The clock insertion delay is at most 5.1 ns. For ``clk_core`` it counts from
the top's port to any register or macro clock pin through both levels,
including the partition's root gate. It is estimated at 2.5 to 3.5 ns before
clock tree synthesis.

6.5 Clock distribution
----------------------

The tree builder clocks the top's own registers from each clock port. The
four partitions' ``clk_core`` pins are taken off ``clk_core`` before it
runs and get a distribution of their own afterwards. One root stands in the
ingress strip halfway between the margins and feeds a trunk to each margin.
In its margin each trunk splits halfway between the west and east clock
pins. One branch runs west to the west halo, and the other east to the
vertical channel's mouth, from where the last stage climbs 420 um up the
channel to the pin. Every partition pin is thus seven 16x stages from the
port, and no stage drives more than about 500 um of wire, which keeps the
edge near 0.1 ns at minimum width. A wider rule on the trunks overflowed the
south margin's entry beside the memory test region.

A partition's registers are clocked its timing view's clock tree delay
after its pin. A chain of 4x buffers ahead of the top tree's root brings the
top's registers to the partitions' registers' mean arrival at the slow
corner, one buffer at a time until the difference is under half a stage;
release 1.3 has five. The distribution and the chain keep their cells and
wires through every later repair. ``clk_disp`` has the tree builder's tree
from the east edge alone.

The partitions' pins and the insertion delay through both levels are given
in the following table, from release 1.3's release run
(``make top-partition-clocks``, ``make check-clock-insertion``).

===================================== ============ ============ ============
Item                                  Slow         Typical      Fast
===================================== ============ ============ ============
Slew at the four pins                 0.042-0.050  0.028-0.033  0.020-0.024
Arrival at the four pins              1.228-1.268  0.796-0.820  0.556-0.571
Spread of the four arrivals           0.041        0.024        0.015
Insertion through both levels         2.821        1.801        1.243
===================================== ============ ============ ============

All values are in ns. Release 1.2's east partitions saw 0.40 and 0.45 ns at
their pins from 16x drivers 2.9 mm away with no repeater. Its insertion was
2.476 ns at the slow corner as then measured, and 2.685 ns once the flat
check joined the top's wire to the partitions' (Elver-TRM Verification Plan,
section 9). Release 1.3's is longer by the seven stages and the chain, well
inside the limit of 5.1 ns.

7. Floorplan
============

7.1 Arrangement
---------------

The data flows from west to east, and the floorplan follows it. The top's
ingress strip (input register, decoder, integrator, stamp router,
maintenance, readout and memory test sequencers) lies along the west edge,
facing the scan converter. The 2x2 partition array fills the middle, and
the egress strip (reorder buffer, FIFO and display serializer) lies along
the east edge, facing the compositor. Scan and memory test pins are on the
south edge. The south row of partitions is placed R0 and the north row
mirrored in y (MX), so that the test edge of every partition faces the
margin on its own side of the array.

This section describes release 1.3's floorplan, which is release 1.2's
with the nets across the array and the partitions' clocks designed to the
transition limits of section 8.5. Release 1.0's top, which release 1.1
keeps, had the same arrangement with the array 21.60 um further west
(section 7.3), and its global route ended about 13,000 tracks over the
derated capacity in the ingress strip. Release 1.2 kept the die, the ports
and their places, the partitions' orientations, the channels, the halos
and the margins, and was derived from the demand of each net class in the
ingress column (Elver-TRM Top Floorplan Study, sections 1 and 2). Release
1.3 keeps all of release 1.2's floorplan.

The channels between partitions are 24.96 um (vertical) and 24.78 um
(horizontal) wide and hold no cell. The wide request and response buses
never run along a channel. They cross the vertical channel only straight
from a west partition's east edge to its neighbour's west edge, and the
east partitions drive the egress strip directly, where the four 128-bit
response buses converge on the reorder buffer.

The places of the modules and the path of each net class are given in the
following table.

=================================== ==========================================================================
Module or class                     Place or path
=================================== ==========================================================================
Memory test sequencer ``u_bist``    region at the south end of the ingress strip, with its registers and the
                                    logic that reaches no other module's registers, at half density
Registers between the strips        fences at the two mouths of the horizontal channel
Decoder, integrator, stamp router,  free in the ingress strip; they gather between the west partitions' two
maintenance and readout sequencers  pin bands (0.40 to 0.62 mm and 1.37 to 1.59 mm up), where their buses go
Request buses, credits and wake     vertical in the ingress strip between the pin bands
Nets between neighbouring           straight across the vertical channel, kept from repair from global
partitions                          placement on, so that no strip's buffer takes them round a margin
Test nets of the north partitions   along the south margin to the vertical channel, north through it, then
                                    along the north margin to the partitions' test edges, from a 16x length
                                    repeater at each mouth of the channel and none inside it
Nets between the two fences         straight across the horizontal channel from a 16x driver in a column just
                                    outside the driver's fence, on Metal3 and Metal5 at twice the least
                                    spacing, kept from repair
Reset and other nets of more than   along the driver's margin; their pins on the east partitions' west edges
16 loads                            (in the vertical channel) from one repeater at the channel's mouth
Other nets across the array         through the margins, with a length repeater every 750 um
Partitions' clock pins              a distribution of their own from one root in the ingress strip, seven 16x
                                    stages to every pin (section 6.5)
Ports                               release 1.0's places, edges and order
=================================== ==========================================================================

Each margin is 37.80 um (south) or 39.48 um (north) deep and keeps three
rows of repeaters, beyond a channel's width from the partitions. A net
across the array is 3.3 mm long, and without a repeater its far end
switches in up to 5.2 ns at the slow corner once extracted. Release 1.2
drove the nets between the fences from 8x repeaters at the least spacing,
and sign-off read up to 2.46 ns at their far ends, because the neighbours
in the channel nearly doubled each net's capacitance (0.98 pF). Release
1.3 drives them from 16x cells and gives them twice the spacing, which
keeps each net under about 0.45 pF. A wider wire does not help, because
sign-off's extraction takes each layer's own width for resistance. The
spacing is given only to the detailed router, since the global router
prices any larger spacing at three tracks a net and then sent twelve of
these nets round through a margin. Global routing instead keeps back a
third of Metal3 and Metal5 over the channel rows for it, and Metal1 is
closed over the horizontal channel, where the router had moved two of these
nets onto Metal1's narrower, more resistive wire. The worst far end of these
nets reads 0.964 ns at sign-off's slow corner (section 8.5).

The nets through the vertical channel are about 1,970 um long between their
two repeaters, and a 16x repeater at each mouth keeps their far ends under
0.7 ns. A wider rule on these 33 nets took two TopMetal1 tracks each and
overflowed the channel.

7.2 Partition
-------------

Inside a partition the four macros face a central logic band. Every macro has
``A_DOUT``, ``A_DIN`` and its control pins on one long edge, so the macros
are oriented to turn that edge toward the band, as the following table shows.

=============== =============== ============================
Macro row       Orientation     Pin edge
=============== =============== ============================
North           R0              South, toward the band
South           MX              North, toward the band
=============== =============== ============================

Banks 0 and 1 are on the west side and banks 2 and 3 on the east side. The
read data registers sit along the macro edges, the bank mux and merge in the
middle of the band, and the partition's pins at the band's west and east
ends. The south row is the north row mirrored in y.

Release 1.3 lays the partition out again from synthesis inside release
1.1's outline, with release 1.1's pins and pin order, and the macros at the
Bank Map's places. Every net of more than eight loads, the clock aside,
gets a buffer tree from its loads' places before electrical repair: the
loads are grouped by place into groups of at most eight, a buffer stands at
each group's centre with its drive chosen for the group's load, and the
levels repeat until the driver sees at most eight. A synthesized tree of
inverters on such a net is taken out first and rebuilt in both polarities.
A load beyond 800 um from its tree gets a named length repeater, and the
trees are kept from later repair. Setup repair only sizes cells and swaps
pins, so it adds no buffer to a path, and hold cells stand at capture
pins. The deepest buffer chain of any data, enable or reset net is four
levels, against thirteen in release 1.1 (``make part13-depth``), where
repair had strung buffers along the fanout of the merge's selects, the
stamp queue's write select and the reset. An inverter pair counts as one
level, and a hold cell at a capture pin and a length repeater count as
none.

The output groups carry the load that release 1.2's top puts on them,
measured on its sign-off extraction and rounded up to 5 fF (0.070 to 0.205
pF, ``make part13-loads``), so that the port drivers meet the data limit at
the top's far loads, and each port buffer stands at its pin. The placed
cells of both releases are given by class in the following table
(``make part13-classes``, fill cells and macros apart).

=================================== ============ ============
Class                               Release 1.1  Release 1.3
=================================== ============ ============
Synthesized logic                   8,508        8,438
Scan flip-flops                     1,772        1,772
Clock tree                          307          320
Clock gates                         1            1
Hold buffers                        286          346
Setup and electrical repair         2,905        735
Designed trees                      0            2,075
Port buffers                        711          718
Antenna diodes                      354          354
Tie cells                           740          746
Placed cells                        15,584       15,505
=================================== ============ ============

The designed trees include 316 length repeaters.

Release 1.4 keeps every cell of release 1.3's partition in its place.
Each pin whose hold at the fast corner with crosstalk is under 0.01 ns,
alone or in any of the four partitions of the top flat (section 8.6),
gets more delay. Where one or two of release 1.3's hold cells stand ahead
of the pin, the nearer one with room in its row is resized in place to a
longer delay cell, so that the chain keeps its levels: 93 hold cells, 73
of them to ``sg13g2_dlygate4sd3_1`` and 20 to ``sg13g2_dlygate4sd2_1``.
Every other such pin gets a delay cell of its own: 759 cells, 612
``sg13g2_dlygate4sd3_1`` and 147 ``sg13g2_dlygate4sd2_1``. Most stand
before SRAM data and address inputs of both ports, the rest before the
feedthrough registers. An added cell is placed a quarter of the way from
its pin to the pin's driver and legalized into a free site, and only the
changed nets are routed again. Two chain ends lie behind two hold cells
that have no room to grow, and their added cells make them five levels
deep (``make part14-depth``), where a hold cell at a capture pin, of
release 1.3 or of the ECO, counts as none. The release adds no shield,
spacing rule or layer change at either level, because the glitch bound is
set by the share of each net's capacitance that couples, which only
shields could lower, and the margins and channels of release 1.2's
floorplan have no tracks for them (section 8.6). The top adds one delay
cell, before ``u_input.stamp_ready``. ``runs/release_1_4_hold_cells.txt``
lists every added and resized cell with its pin.

7.3 Sizes
---------

The macro is 784.48 x 336.46 um. The outlines follow from the synthesized
netlists and the arrangement of section 7.1 at 54% utilization at the start
of placement (section 7.4). A partition's core is two macro widths with a
40.48 um channel between them, and two macro heights with the logic band
between them, whose height sets the utilization. The top's core height is
set by the partitions, the channel and the margins, and the strips share
the core's width beside the array, on the 0.48 um site. The derivation is
given in the following table. The cell areas include the scan flip-flops
and tie cells and leave out synthesis buffers.

=================================== ================================================== =====================
Quantity                            Derivation                                         Value
=================================== ================================================== =====================
Partition cells                     synthesized partition at the start of placement    207,413 um2
Partition free core area            core less four macros and their keep-outs          384,187 um2
Partition utilization               207,413 / 384,187                                  53.99%
Partition core                      2 x 784.48 + 40.48 by 2 x 336.46 + 260.74 band     1,609.44 x 933.66 um
Partition die                       core and 4.80 um, 3.78 um edges                    1,619.04 x 941.22 um
Top core height                     37.80 + 2 x 941.22 + 24.78 + 39.48 (525 rows)      1,984.50 um
Top core width                      strips, 2 x 12.48 halos, 2 x 1,619.04, 24.96       3,581.28 um
Strips together                     3,581.28 - 2 x 12.48 - 2 x 1,619.04 - 24.96        293.28 um
Ingress strip at 54%                65,100 um2 / 0.54 / 1,984.50 um                    60.96 um
Ingress strip                       60.96 + 21.60 (45 sites, three gcells)             82.56 um
Egress strip                        293.28 - 82.56                                     210.72 um
Ingress utilization                 65,100 / (82.56 x 1,984.50)                        39.7%
Egress utilization                  248,700 / (210.72 x 1,984.50)                      59.5%
Top utilization                     313,800 / (293.28 x 1,984.50)                      53.9%
West partitions' origin             4.80 + 82.56 + 12.48                               x = 99.84 um
Vertical channel                    99.84 + 1,619.04 to 1,743.84                       x = 1,718.88 to 1,743.84 um
Top die                             core and 4.80 um, 3.78 um edges                    3,590.88 x 1,992.06 um
=================================== ================================================== =====================

The partition figures come from the floorplan check of the partition
(``make check-floorplan``), and the top's from its placer at the start of
global placement, with the margins still closed to cells, which reported
54.07% for the whole top.

The ingress strip is 21.60 um wider than its cells need at 54%, for the
vertical tracks of the request buses between the west partitions' pin
bands (about 140 tracks, against 227 after derating in release 1.0's
60.96 um column). The egress strip gives up that width and starts at
59.5%. At the placer's target density of 0.62 it spilled reorder logic
into the ingress strip, so the top's target density is 0.68. Wider ingress
strips (89.76 and 96.96 um) spilled egress logic again (Elver-TRM Top
Floorplan Study, section 2.1).

7.4 Utilization
---------------

Utilization is the standard-cell area divided by the core area less the
macros, their halos and the channels, taken at the start of placement. The
same definition holds at both levels, where the top counts the partitions as
macros. The starting target is 54% in the partitions and at the top. The
top's margins hold only repeaters, so they are counted with the halos.
Release 1.2's strips start at 39.7% (ingress) and 59.5% (egress), 53.9%
together (section 7.3).

7.5 Global routing capacity
---------------------------

Global routing keeps back a share of each layer's tracks, by layer and by
place, as the following table gives for release 1.3. The west halo column
is the column of 7.2 um gcells over the west halo and the die edge west of
the core, and the channel rows are the gcell rows over the horizontal
channel, across the array. Placement sees release 1.2's shares, so that it
places the cells as release 1.2 did, and every global route of the top's
flow after placement uses the shares below. The top's global route must end
inside the capacity that they leave (``make top-grt-overflow``).

=========== ======== ========== ============ ============ ========== ======================================================
Layer       Ingress  West halo  Channel      Egress       Elsewhere  Reason
            strip    column     rows         strip,
                                             margins
=========== ======== ========== ============ ============ ========== ======================================================
Metal1      0.80     0.00       1.00         0.80         0.80       cell pins and rails; shut over the horizontal
                                                                     channel, where the router had moved nets between the
                                                                     fences onto its narrow wire; free over the west halo,
                                                                     which holds no cell and which every net into the south
                                                                     margin from the west crosses
Metal2      0.33     0.00       0.00         0.66         0.00       release 1.2's shares
Metal3      0.50     0.00       0.35         0.50         0.50       a third kept back over the channel rows for the twice
                                                                     spaced nets between the fences, which the global router
                                                                     prices as plain nets; free over the west halo
Metal4      0.00     0.00       0.00         0.00         0.00       release 1.2's share
Metal5      0.00     0.00       0.35         0.00         0.00       as Metal3 over the channel rows; no cell pin
                                                                     elsewhere, and at 0.15 the route ended one track over at
                                                                     the egress strip's edge after repair
TopMetal1   0.00     0.00       0.00         0.00         0.00       no cell pin
=========== ======== ========== ============ ============ ========== ======================================================

Two later releases change a Metal2 share. Release 1.5 keeps back 0.50 in
the egress strip's first gcell column, where the partitions' east outputs
turn into the reorder buffer and its first route ended one track over at
0.66. Release 1.6 keeps back 0.30 in the ingress strip, where its route
after timing repair ended one track over at 0.33, seven gcells in from
the core's west edge among the stamp inputs' nets. Both were routed in
detail with no violation.

Release 1.2's shares were 0.80 on Metal1, 0.50 on Metal3 and 0.15 on Metal5
everywhere, 0.15 on TopMetal1 outside the ingress column, and the same on
Metal2 and Metal4. The shares are cut by region alone, on whole gcells, so
that the channel and the west halo can be left free. Region cuts round
differently from layer shares: on release 1.2's routed top, 0.80 by region
left 36,962 Metal1 tracks against 29,004 at 0.80 by layer.

Every share below release 1.0's is supported by a run that was routed in
detail with no violation, which shows that pin access stays clean. The
runs behind each share are named in the Elver-TRM Top Floorplan Study,
section 3, and in the run records of releases 1.2 and 1.3. The region adjustment of
0.66 leaves 5 of a gcell's 15 Metal2 tracks, as 0.65 of the whole layer did
in release 1.0.

The capacity left is small: release 1.1's floorplan with the clock fix
ended 13,452 tracks over, and the nets of the ingress column were moved
until no gcell edge was over. A change that moves the ingress logic or the
nets through the channels must be routed again.

8. Power and budgets
====================

8.1 Layers
----------

The routing and power grid layers of each level are listed below.

============= ========================== =========================================================
Level         Signals                    Power grid
============= ========================== =========================================================
Partition     Metal1 to Metal5           Metal5 and TopMetal1, Metal5 stripes crossing the SRAMs'
                                         Metal4 supply pins
Top           Metal1 to TopMetal1        TopMetal2, joining the partitions' TopMetal1 pins
============= ========================== =========================================================

Where a TopMetal2 line wider than 5 um runs beside another TopMetal2 line for
more than 50 um, the two must be at least 5 um apart (the kit's rule
TM2.bR). The rule holds for straps and rings as well as signals, and must be
checked on the final layout.

The top's TopMetal2 straps are 10 um wide and run east to west across the
die, one of each net every 60 um from 30 um above the core's south edge, so
that every two neighbours are 20 um apart. The south margin then lies under
a VSS strap only, and its TopMetal1 stubs of VDD, which the south partitions
cut short, need a strap of their own. One more VDD strap is therefore drawn
at 9 to 19 um, 9.78 um from the VSS strap above it. The north margin lies
under a strap of each net already.

8.2 IR drop
-----------

The static IR-drop limit of 3% per rail is divided between the levels,
because their drops add.

============= =================
Level         Limit per rail
============= =================
Partition     2.0%
Top           1.0%
============= =================

8.3 Standby
-----------

Standby means no stamps and no frames, while configuration packets arrive
and the integrator runs. Full load means stamps at one word per core cycle
spread across banks, with frames back to back. In standby the standard-cell
power must be at most 15% of full load. It is measured on the routed
netlists with extracted parasitics at the typical corner, with the macros
excluded. Clears and sweeps that the integrator and the packets start in
standby wake the partitions for their duration and are part of the standby
figure.

The standby workload is that of the testbench's ``standby`` run, given in
the following table.

=================== ==========================================================
Item                Value
=================== ==========================================================
Tick period         16,384 core cycles, the minimum
Velocity            +65,535 in x and -65,535 in y (1/65,536 pixel per tick),
                    so both axes cross at nearly every tick
Packets             An intensity table write every 2,000 core cycles, with a
                    trail length write beside every fourth
Epoch advances      None
Window              48,061 core cycles (2.9 tick periods)
=================== ==========================================================

Each tick's commit clears a column in two partitions (256 or 320 cycles)
and a row in two (about 20 cycles), as section 2.2 gives, so the clears keep
partitions awake for about 2% of the time. The ratio measured on this
workload is 11.38% in run top-26 and in release 1.1's run top-28, and
11.27% on release 1.2's top in run top-30 (Elver-TRM Standby and Latency
Figures, section 2.4).

An epoch is one scan of the radar. The specification assumes the antenna
rotation of a usual marine radar, 24 rpm, and so an epoch period of 2.5 s:
standby holds one epoch advance, with its expire sweep, every 2.5 s. A sweep
keeps all four partitions awake for about 8,200 core cycles (4,096 requests
per partition, one every second cycle), 0.003% of that period. The check
``check-standby-sweep``, run on the routed netlists of release 1.2
(``build/trm_part_eco/final/trm_part.v`` and
``build/trm_top_1_2/final/trm_top.v`` with their typical SPEFs, run
top-30), measures 2.529 uJ per sweep, so that standby with one advance
every 2.5 s is 11.27% of full load, within the limit. The fastest rate
that the block accepts is one advance per sweep. With advances back to
back, standby is 115% of full load, far above the limit, which therefore
holds only for advances at least 2.2 ms apart (Elver-TRM Standby and
Latency Figures, section 2.5).

8.4 Timing budgets
------------------

The SRAM read path and the read-merge-write path set a partition's timing.
The budget of the read path is derived below from the macro's slow-corner
Liberty tables.

============================================= ============
Item                                          Value
============================================= ============
Clock period                                  9.708 ns
Clock to ``A_DOUT``, typical slew and load    7.35 ns
Clock to ``A_DOUT`` with 5% derate            7.72 ns
Left for the path to the read data register   about 2.0 ns
Left after 0.3 ns uncertainty and setup       about 1.5 ns
============================================= ============

About 1.5 ns must cover the wire to the read data register, clock derate and
skew, so the read data register sits at the macro pins, with no logic in
front of it. The table's clock to ``A_DOUT`` grows to 7.58 ns (7.96 ns with
derate) at its largest clock slew and output load, so the clock slew at the
macro and the load on ``A_DOUT`` must be kept small.

The read-merge-write path runs from the read data register through the bank
mux, forwarding compare and nibble merge to the macro's write pins within one
cycle. Bit 0 runs from the north-west macro's read data register to the
middle of the band and back to the south-west macro's ``A_DIN``, which is
about 1.9 mm of wire. The path has about 9 ns, which must cover that wire and
about 3 ns of logic, and the negative setup time of the write pins helps.

The enable of a partition's root clock gate is launched by registers on the
full clock tree and captured at the root, so the enable path loses the whole
insertion delay. It must be timed with that in mind.

The port budgets leave the following time inside the block.

================ ==================== ============================================
Ports            External delay       Inside the block
================ ==================== ============================================
Stamp inputs     3.9 ns input         5.8 ns to the input register
Readout outputs  7.7 ns output        7.7 ns, driven from registers at the pins
================ ==================== ============================================

The port budgets of every group are given in the Elver-TRM Integration
Notes.

8.5 Transition limits
---------------------

From release 1.3 the SDC of both levels and both modes sets a maximum
transition for data and clock pins, and sign-off's ``electrical`` check holds
the layout to it at every corner. Earlier releases were held only to the
library's own limit of 2.507 ns. The values are derived in the following
table.

=================================== ================================================== ==========
Quantity                            Derivation                                         Value
=================================== ================================================== ==========
Clock period                        ``clk_core``                                       9.708 ns
Library limit                       last input transition point of the cells' tables   2.507 ns
Table points below it               0.019, 0.097, 0.174, 0.329, 0.641, 1.263 ns
Data limit                          about 10% of the period, below the 1.263 ns point  1.0 ns
Clock limit                         about 3% of the period, below the 0.329 ns point   0.30 ns
SRAM input pins                     the macro's own Liberty limit, which is tighter    0.595 ns
=================================== ================================================== ==========

The cells' delay and transition tables step from 1.263 ns straight to the
library limit, and so do the setup and hold tables, so a slower edge is read
from the widest and least accurate interval of every table. The data limit keeps each lookup below that point,
and a data edge of 1.0 ns adds about half of itself to the receiving cell's
delay, or about 5% of the period.

The limits are judged on sign-off's extraction, which reads long wires
slower than the layout flow's estimates (one net of release 1.2 read
1.50 ns in the flow and 2.46 ns at sign-off, up to 1.26 times the flow's
slew on nets near the target). Both levels' flows therefore repair 40%
under the limits. The nets that no repair can reach, across the channels,
are designed to the limit (section 7.1). Release 1.3's worst pins at the
slow corner are given in the following table.

=========== ===================================================== ==========
Level       Worst pin against its limit                           Slew
=========== ===================================================== ==========
Partition   an SRAM data input, against the macro's 0.595 ns      0.538 ns
Top         a register at the far end of a net between the        0.964 ns
            fences, against 1.0 ns
Clocks      a buffer's input in the top's tree, both levels flat  0.278 ns
=========== ===================================================== ==========


The clock limit keeps every clock pin inside the first four points of the
clock-to-output tables, and inside the first step (0.019 to 0.516 ns) of the
flip-flops' setup and hold tables, which have four points of their own
(0.019, 0.516, 1.263 and 2.507 ns). It binds the partitions' clock pins,
which the top drives over the longest clock wires of the block. The partitions' own trees and the top's trees end below
0.1 ns on average (``clock_slew_ps`` of 54 ps and 66 ps in release 1.2's
sign-off).

8.6 Signal integrity
--------------------

Release 1.4 holds both levels to crosstalk-aware timing and to a glitch
limit, on the routed layouts and sign-off's extraction. Neither is a check
of the sign-off command, so both are project checks (Elver-TRM Verification
Plan, section 9), and ``make signoff`` runs them as steps after both
levels' sign-off.

**Crosstalk-aware timing.** The router times each level on its corner SPEF
with the coupling capacitances kept, with its sign-off aim set to the
tables' reading (share and early factors of 1, no stacking, pin or port
terms) and its coupling factor at 2, the setting that models crosstalk as
an extraction-based sign-off finds it. Without the coupling factor the same
session reads within 2 ps of sign-off's slack (release 1.3: 0.732 and
0.046 ns in the partition against sign-off's 0.731 and 0.048 ns, 0.842 and
0.151 ns at the top as at sign-off), so the difference between the two
readings is crosstalk alone. The settings are
given in the tools' notes. For a late edge, the router adds the delay that
the net's coupled share and those aggressors whose timing windows overlap
the victim's edge can cause. For an early edge it removes what the coupled
share, the input's slew and the driving gate allow, whatever the
aggressors' windows, so hold is timed as if every aggressor switched with
the victim. The router times both edges, so no separate bound is needed
for early edges. Setup is timed at the slow corner and hold at the fast
corner, in the functional and shift modes. Each level is timed alone (the
top with the partitions' timing views of the same corner) and both levels
flat, with each net joined at the partitions' pins and its coupling
capacitances kept. The limit is a slack of at least zero everywhere.
Release 1.3's reading of -0.721 ns at the top came from the router's full
aim, whose share factor of 1.04 and stacking term are no crosstalk.

The early-edge reading is severe: it gives some gates of short paths a
negative delay (an ``a22oi_1`` at -0.057 ns with a 0.151 ns input edge) and
takes most of the delay of a delay cell. The neighbours that the extraction
folds into ground (see below) add their load to both edges but no
crosstalk delta, which is a known weakness of the timing run. The glitch
bound counts them.

**Noise limit.** None of the cell or SRAM Liberty files of the kit carries
noise immunity data (no ``ccsn`` or noise groups at any corner), so a
glitch at a receiving input is limited to 30% of VDD, a customary DC noise
margin for static CMOS inputs. The bound below is a fraction of the
aggressor's swing, which is VDD at every corner, so the limit is the same
fraction at every corner. In volts it is tightest at the slow corner
(0.324 V at 1.08 V). The bound itself is largest where the holding
resistance and the aggressors' edge rates are largest, so every corner is
checked with its own extraction, Liberty and edges.

**Coupling model.** Couplings are read from sign-off's corner SPEFs. The
kit's extraction rules ("Extraction Rules for OpenRCX", the ``DIST`` tables
of each ``Metal N OVER``, ``UNDER`` and ``OVER ... UNDER`` section) give a
coupling capacitance only for a neighbour at the least spacing (0.21 um,
0.118 fF/um on Metal3 over substrate). From the next row (0.42 um) on, the
neighbour's part is folded into the fringe column, which the extraction
books to ground. Such a neighbour still switches, so the glitch check finds
every parallel wire of another net on the same layer between the first
row without coupling and the tables' last row (2.52 um) in the routed DEF.
Only the nearest wire on each side counts over any stretch, since it
screens those behind it. The common length L gives the coupling
L * (fringe(s) - fringe(least spacing)), the largest over the layer's
tables. The fringe at the least spacing is the ground part under the most
shielding, so the difference bounds the neighbour's share whatever lies
above and below. A folded neighbour's charge can be no more than the ground
capacitance that the extraction booked along the victim, and neighbours
beyond 2.52 um are not counted.

**Glitch bound.** Each victim is its extracted network, with every
capacitor at its node (ground, couplings, and the input capacitance of its
receiving pins, the least of the Liberty's values), held through its
drivers' output resistances. The holding resistance is the steepest slope
of the driver's transition table over load divided by ln 4, which
overstates a transistor held in its linear region. A step of one aggressor
leaves a response at every node that is never negative, since the network
is passive. An aggressor edge of swing VDD and slope at most
S = VDD ln 4 / slew (the steepest slope of a single-pole edge of the
aggressor's fastest 20-80% transition) therefore gives at most S times the
largest integral of that response over a window of VDD / S. Each
aggressor's part is taken at its own worst window, and the parts add, so
the bound holds for every combination of edges and every timing window.
The windows are one grid step longer than the edge, so that the grid never
lowers the bound. Folded neighbours fill the nodes that answer the load
most first, up to each node's ground capacitance. The bound is the largest
value at any receiving pin of the victim. It is tighter than the steady
state of the same network under the same currents (Devgan's metric,
A. Devgan, "Efficient coupled noise estimation for on-chip interconnects",
ICCAD 1997), which release 1.3's top exceeded by up to 106 times VDD on
the 3.3 mm nets between the fences, because their resistance and
capacitance take far longer to charge than an aggressor edge lasts.

**Circuit simulation.** Two further checks simulate the method's worst
cases with the kit's transistor models (ngspice, the fast and slow model
corners at 1.32 V and -40 C and at 1.08 V and 125 C). The glitch check
takes the five worst victims of each level at the fast and slow corners,
with the victim's extracted network, its holding driver held at each level
and its receivers at transistor level, and drives every coupling
capacitor, folded neighbours included, by an ideal ramp at the bound's
steepest edge, over a search of alignments. It fails where a simulated
peak exceeds the bound, and reports the peak again with each aggressor's
edge carried through its own wires from its driver. The hold check takes
the three worst crosstalk hold paths of the partition, the two worst of
the top and the worst flat one at the fast corner, and simulates them
stage by stage, each driver at transistor level on its extracted net, with
the aggressors switching with the victim at their steepest edges. It fails
where the router's early arrival with crosstalk is later than the
simulated earliest arrival. The clock network, the input ports' driving
cells and folded neighbours as hold aggressors are not simulated.

The checks and their bad inputs are given in the following table.

=================== ================================================ ==========================================
Check               Judges                                           Bad input that must fail
=================== ================================================ ==========================================
``si-part-timing``  setup at slow and hold at fast, func and shift:  the partition's slow SPEF with one
``si-top-timing``   the partition alone, the top alone, both levels  coupling of its worst setup path raised
``si-flat-timing``  flat                                             to 0.5 pF; flat SPEFs without coupling
``part-glitch``     every signal net of the partition, three corners a SPEF without coupling; one capacitor
``top-glitch``      the top's nets in channels and margins           raised; a folded lane laid beside a
                                                                     passing victim in the DEF
``spice-glitch``    the five worst victims of each level at the fast the glitch reports with every bound
                    and slow corners against their bounds            halved
``spice-hold``      the worst crosstalk hold paths of each level and the router's paths with every crosstalk
                    flat against the router's early arrivals         arrival 0.2 ns later
=================== ================================================ ==========================================

Release 1.6's figures, with release 1.4's partition, are given in the
following table. Setup is at the slow corner and hold at the fast corner,
the worse of the two modes. The glitch figures are the most nets over at
any corner and the worst bound at any corner.

=========== =========================== =========================== =================================
Level       Setup, tables / crosstalk   Hold, tables / crosstalk    Glitch bound, nets over (worst)
=========== =========================== =========================== =================================
Partition   +0.718 / +0.180 ns          +0.091 / +0.010 ns          4,732 of 15,774 (1.10 VDD)
Top         +0.954 / +0.294 ns          +0.153 / +0.025 ns          462 of 1,111 (1.24 VDD)
Flat        +0.985 / +0.194 ns          +0.095 / +0.011 ns          not judged flat
=========== =========================== =========================== =================================

Crosstalk-aware timing is met at every level and flat. Release 1.3 read
-0.173 ns of hold with crosstalk in the partition (716 pins) and -0.039 ns
at the top (one pin), and release 1.4 gives each such pin a delay cell or
resizes the hold cell ahead of it (section 7.2). The tops of releases 1.5
and 1.6, laid out again, read setup with crosstalk from the top's own
wires and, flat, from the partition's too: cells on such paths are sized
up where either reading falls under a margin (0.10 ns in release 1.6, and
0.05 ns in a second pass after the hold rounds), and a long clock wire
behind a ``buf_16`` gets a repeater, after a ``buf_8`` on it is sized up.
The glitch bound is not met. By it, the top's
repeater lanes along the margins and the nets between the fences and
through the channels, and about a third of the partition's nets, can see
more than 30% of VDD. Each fix that release 1.2's floorplan allows was laid
out on release 1.4's routed top, which shares release 1.6's floorplan and
lanes, and left as many nets over the limit
or more: three times the least spacing on the margin lanes, stronger
holding drivers resized in place, and repeaters every 400 um staggered
against the nearest lane, alone and with the drivers. On the partition,
stronger drivers saved about 1% of the count, repeaters added to it, and
twice the least spacing did not fit its routing. A stronger driver or
a shorter segment hastens the neighbours' edges as much as it holds its own
net, so in a bundle of like lanes the bound stays near the coupled share.
Shields do not fit the margins and channels (``runs/release_1_4.rst``,
section 4).

The circuit simulations bear the method out where it was run. Under the
bound's own assumptions the worst victims reach 87 to 92% of their bounds,
so the bound is close to what the network can do with every neighbour at
its steepest edge. Its margin over a real glitch lies in those
assumptions: carried through its own wires, the largest aggressor's edge
at the coupling nodes has 0.06 to 0.53 of the steepest slope, and with the
folded neighbours quiet as well, 10 of the 18 simulated victims that have
extracted couplings come under 30% of VDD. Those are not limits that the
kit's data can prove, so the bound stands as the check. The router's early
reading is conservative on every simulated path by 0.079 to 0.378 ns, but
not at every stage: an input buffer and a register's clock-to-output were
up to 23 ps faster in simulation than the router read them, within the
paths' own margins (``runs/release_1_4.rst``,
section 11).

9. Test
=======

9.1 Scan
--------

Scan chains are stitched by location, separately for each clock domain, in
both levels. A chain never ends on a synchronizer's first stage, so that
stage drives only the second stage and keeps its settling time. The top has
10 chains, whose assignment is given in section 1.4 of the Interface
Specification. The top's core-domain registers form one chain, which is
expected to be the longest and to set the shift time. Its length will be
known after stitching.

9.2 Memory test
---------------

A memory test controller outside the block drives all sixteen macros in
parallel through their own test ports, from the south-edge ``bist_`` pins. The
macros' test and functional clocks share the partition clock, and ``A_DLY`` is
tied high. Because the SRAM allows no access in the cycle before or after its test
enable changes, the block stops taking stamps and frame requests, lets a
running frame end, drains every partition, and keeps every macro idle for one
cycle on each side of the change before it raises ``bist_ready``. A
running frame ends only as fast as the compositor takes its beats, so entry
has no upper bound while ``pix_ready`` is held low. Exit follows the same
order and ends with the plane clear of section 3.6. The strobe timing and
the fail flags are given in section 5 of the Interface Specification.

9.3 Verification
----------------

The reference model of the plane is written in Python from this
specification. Two Murphi models check the protocol at the smallest size at
which requests collide. The message model covers the traffic between the
top and the partitions (credits, commit sequences with per-row offsets, epoch
advances and sweeps, readout order). The pipeline model covers one partition
cycle by cycle (queues, slot rule, forwarding, merges). They are described
in the Elver-TRM Protocol Models.

The self-checking top-level testbench is written from this specification and
the Interface Specification, and compares every frame with the reference
model. It prints ``FIGURE frame_clocks`` (display clocks from the first to the
last beat of a frame under full stamping), ``FIGURE stamp_latency`` and
``FIGURE readout_latency`` (largest uncontended latencies in cycles), and
``FIGURE clear_cycles`` (cycles per column clear, taken on word column 0,
which lies in the west partitions). Its workload run gives the switching
activity for the power figures. The tests and their checks are listed in the
Elver-TRM Verification Plan.

10. Resolved design points
==========================

The following decisions close the points left open when the architecture was
first written. They are reflected in the Interface Specification.

a. A completed frame replaces the expire sweep of an epoch only if ``oy`` did
   not change between its first and last row. A row commit during a frame
   skips one world row, so without the rule that row could miss its visit in
   an epoch, and an expired code in it could age to 15 and show as new.

b. A commit drains only the stamps that have passed the router. Words waiting
   behind a held epoch advance stay in the input register and later take the
   new offset. Draining them as well would wait on the held advance, which
   waits on the sweep, which waits on the commit.

c. The frame request has a registered handshake, ``pix_frame_ready``. An
   accepted request is held in the display domain until the core domain
   acknowledges it, also across a core reset, so it is never served twice.
   Once acknowledged, the frame has started, and a core reset aborts it even
   before its first beat. It then ends with no beat and no ``pix_sof``, or,
   if the core had already written the frame's first words into the FIFO,
   with the first beats that section 6 of the Interface Specification allows,
   the first with ``pix_sof``. ``pix_frame_ready`` rises again after the
   plane clear, which tells the compositor that no request is pending, and
   the compositor must request again.

d. When a commit occurs while a view row is being read, the pixels of the
   entered line in that row's later words are shown as intensity entry 0.
   Those words are read with the row's old offset, under which the entered
   line lies at the opposite edge, and the line may already hold new stamps.

e. A stamp carries the epoch in force when it is decoded, in stream order, so
   an epoch advance applies to every stamp behind it in the stream.

f. The minimum reset length is 3 cycles of the reset's own clock. Each reset
   is asserted asynchronously into every register and synchronizer it must
   clear, so its length does not depend on the other clock or on the depth of
   any pipeline.

g. Entry into memory test lets a running frame end first, so the compositor
   never sees a truncated frame. Entry therefore waits as long as the
   compositor holds ``pix_ready`` low.

11. RTL freeze
==============

The RTL of both levels is frozen. Its die and core outlines at 54%
utilization at the start of placement are given in the following table,
from the derivation of section 7.3.

=========== ========================= ===================================
Level       Die                       Core
=========== ========================= ===================================
trm_part    1,619.04 x 941.22 um      4.80 3.78 1,614.24 937.44 um
trm_top     3,590.88 x 1,992.06 um    4.80 3.78 3,586.08 1,988.28 um
=========== ========================= ===================================

A later change to the RTL needs a reason from a report, a review or a
failing test, and is listed in this section with that reason.


The changes made since the freeze are listed in the following table.

========================== ============================ ======================================================
File                       Change                       Reason
========================== ============================ ======================================================
``trm_part_bank.sv``       Assertion ``a_bist_guard``   It judged an edge inside a reset, and a partition
                           only, no logic               whose clock gate stops during a reset has no edge
                                                        inside it (Elver-TRM Verification Plan, section 5)
``trm_top_serializer.sv``  First beat of a frame that   The slot rule can hold the frame's second readout
                           starts 9 to 12 pixels into   word back one or two core cycles behind a sweep
                           its word waits for the       request or a stamp, which left a display clock
                           second word                  without a beat, so that the frame took 65,537 clocks
                                                        (section 3.5, found by the readout stall analysis of
                                                        the pipeline model)
``trm_part_arbiter.sv``    Register ``stamp_waited``:   The testbench case ``stamp_wait`` failed: under an
(release 1.1, ECO)         a stamp head passed over     expire sweep and a fast frame, stamps waited up to
                           at the last edge goes ahead  22 core cycles from acceptance to their macro write,
                           of readout and maintenance   against the 16 that the Protocol Models allow
                           whenever it is eligible      (decision 7). The arbiter served readout and
                                                        maintenance first, and only the sweep was paced
``trm_top_link_core.sv``,  Notice of the other          A core reset cleared the write pointer at once, and
``trm_top_link_disp.sv``   domain's reset, cleared      a display edge could see the cleared pointer one edge
(release 1.5)              asynchronously by that       before the link fell, load a beat from an entry
                           reset and released through   already sent and send it with ``pix_sof`` (Interface
                           ``trm_sync``, in each        Specification, section 6). The display reset clears
                           side's ``link_up``           the read pointer at once in the same way (section 6.1)
``trm_top_serializer.sv``  The read pointer shown to    The read pointer stepped two codes at the end of
(release 1.5)              the core side follows the    every view row with ``k`` from 1 to 3, so
                           serializer's by one code     ``read_gray`` turned two bits at one edge against
                           per edge                     the Gray crossing of section 6.1
``trm_top_link_core.sv``,  Release 1.5's notices        A notice's fall entered the other domain's logic
``trm_top_link_disp.sv``,  removed; each FIFO pointer   through ``link_up`` at any moment of its clock, so
``trm_top_serializer.sv``, passes three stages in the   registers that took it on different edges could
``trm_top_fifo_write.sv``  receiving domain             send a beat twice after a core reset, or hang the
(release 1.6)                                           link after a display reset in the cycle of a frame
                                                        start (section 6.1)
``trm_top_serializer.sv``  A beat held on ``pix_valid`` A last beat held through a core reset ended the
(release 1.6)              loses its end-of-frame flag  next frame after its first beat when it was taken,
                           while the link is down       and the display path stopped until another reset
                                                        (Interface Specification, section 6)
========================== ============================ ======================================================

Release 1.0 of this frozen RTL is commit ``250c23c``. ``make signoff`` on a
clean checkout of it gives SIGNOFF PASS at both levels (runs part-16 and
top-26). Later changes are made as ECO scripts and patches on the release,
with their own sign-off configuration, so that the release itself stays
buildable.

Release 1.1 changes the partition alone, by a functional ECO on release
1.0's routed partition. ``eco/trm_part_eco.tcl`` adds the new register and
four gates to the routed database without moving any cell of release 1.0.
The top keeps release 1.0's routed layout and is signed off with the
changed partition's views. Release 1.1 is commit ``37ec9e3``. ``make
signoff`` on a clean checkout of it gave SIGNOFF PASS for the partition
(run part-18) and SIGNOFF OPEN for the top (run top-28), on a ``[frozen]``
table that had nothing to judge.

Release 1.1.1 changes no layout, and both levels' layouts, netlists and
partition views equal release 1.1's by checksum (``check-release-1.1``).
``rtl/`` holds release 1.1's RTL, with the stamp turn in
``trm_part_arbiter.sv`` and named in its header, so the RTL delivered with
the block is the RTL of its layout. ``eco/trm_part_arbiter.patch`` holds the
change from release 1.0, and make reverses it into a copy in the build
folder, from which ``make release-1.0`` builds release 1.0 at both levels.
The top's sign-off configuration has no ``[frozen]`` table, because the top
keeps release 1.0's routed layout. ``check-release-1.0`` is the evidence:
both levels' DEFs and netlists, rebuilt from the checkout, equal the
checksums of release 1.0's release run. The testbench's clocks changed to
shorten its run time in the sign-off simulator, with the same stimulus,
checks and figures. Release 1.1.1 is commit ``0e5e8b9``. ``make signoff``
on a clean checkout of it gives SIGNOFF PASS at both levels (runs part-19
and top-29), and ``signoff run --release`` passes at both levels.

Release 1.2 changes the top's layout alone. It is laid out again on the
floorplan of section 7, from release 1.0's synthesized netlist of the top,
with release 1.1's partition views, and its ports, pins and die are
release 1.1's, which its sign-off configuration freezes (``[frozen]`` on
ports, pins, pin order and outline against release 1.1's top DEF). The
RTL, the constraints and the testbench are unchanged, but for a comment in
``tb/bench.mk`` on the readout delay limit. Release 1.2 is
commit ``4389abb``. ``make signoff`` on a clean checkout of it builds
release 1.0, the ECO, release 1.1's top and release 1.2's top, and gives
SIGNOFF PASS at both levels (runs part-20 and top-30), with release 1.0's
and release 1.1's layouts rebuilt equal to their checksums.

Release 1.3 lays out both levels again and changes neither the RTL nor the
testbench. It adds the transition limits of section 8.5 to new constraints
of both levels and modes, ``trm_part_1_3_*.sdc`` and ``trm_top_1_3_*.sdc``,
which also give the partition's output groups the loads of the top
(section 7.2), while earlier releases keep their own constraints. The
partition is synthesized from ``rtl/`` and laid out with designed buffer
trees inside release 1.1's outline and pins, which its sign-off
configuration freezes against release 1.1's partition DEF. The top keeps
release 1.2's floorplan, netlist, ports and pins, which its configuration
freezes against release 1.2's top DEF, and gets the nets across the array
and the partitions' clock distribution of sections 6.5 and 7.1.
``make signoff`` on a clean checkout builds releases 1.0 to 1.2 and
checks them against their checksums, and builds and signs off release
1.3's levels. The README gives the release commit and its run.

Release 1.4 changes neither the RTL, the constraints nor the testbench. It
adds delay cells to release 1.3's routed partition and top for hold with
crosstalk (sections 7.2 and 8.6), with every cell of release 1.3 in its
place and only the changed nets routed again. The sign-off configurations
freeze placement, pins, pin order and outline against release 1.3's
levels, and the top's ports too. ``make signoff`` on a clean checkout
builds releases 1.0 to 1.3 and checks them against their checksums, builds
release 1.4's levels from release 1.3's, signs them off and runs the
crosstalk-aware timing and glitch checks. The README gives the release
commit and its run.

Release 1.5 changes the top's RTL in the FIFO crossing (table above) and
keeps release 1.4's partition. ``eco/trm_top_fifo_crossing.patch`` holds
the change from release 1.4, so that releases 1.0 to 1.4 still build from
``rtl/`` with the patches reversed. The top is synthesized from ``rtl/``
and laid out again on release 1.2's floorplan with release 1.3's settings,
and its ports, pins, pin order and outline are frozen against release
1.3's top. Its own check of clock insertion measures both clocks. ``make
signoff`` on a clean checkout builds releases 1.0 to 1.3 and checks them
against their checksums, builds release 1.4's partition and release 1.5's
top, signs them off and runs the crosstalk-aware timing and glitch checks.
The README gives the release commit and its run.

Release 1.6 changes the top's RTL in the link's reset crossings and the
serializer's held beat (table above) and keeps release 1.4's partition.
``eco/trm_top_link_reset.patch`` holds the change from release 1.5. The top
is synthesized from ``rtl/`` and laid out again on release 1.2's floorplan
with release 1.5's settings and stages, and its ports, pins, pin order and
outline are frozen against release 1.3's top. Its constraints are release
1.3's with the crossings restated (``constraints/trm_top_1_6_func.sdc`` and
``_shift.sdc``). ``make signoff`` builds release 1.6's top in place of
release 1.5's, whose top runs at its release commit.
