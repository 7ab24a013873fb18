.. ===========================================================================
.. models.rst
.. Murphi models of the partition protocol and pipeline
.. ===========================================================================

=============================
Elver-TRM Protocol Models
=============================

Two Murphi models check the rules of the Elver-TRM Interface Specification
(sections 3, 4 and 8) before the partition pipeline RTL is trusted. The
message model covers the traffic between ``trm_top`` and its partitions:
credits, the commit sequence, per-row offsets and blanking in the readout,
epoch advance and expire sweep, and the reorder buffer. The pipeline model
covers one ``trm_part`` cycle by cycle: three queues, the arbiter, the slot
rule, the read-merge-write stages, single-entry forwarding, the merges and
the intensity table. Both are checked with rumur, whose generated C is
compiled with ``cc -O2 -mcx16``.

1. Running the models
=====================

``make model`` at the repository root runs ``make -C model``, which checks
every configuration of section 4 and fails if one of them fails or runs past
five minutes. ``make -C model check-broken`` checks the broken designs of
section 5, each of which must give a counterexample, and ``make -C model
check-worst`` checks that each readout delay bound of section 3.4 is the
smallest that holds. ``make -C model check-turn`` checks the arbiter of
release 1.1 (sections 3.5 and 3.6). The runs of section 3.6 in
``check-turn`` and ``check-worst`` have a limit of 30 minutes each
(``LIMIT_LONG``). Generated models, verifiers, logs and a one-line summary
per run go to ``build/model``. The runs use 4 threads.

Each run is the model file with some constants set by ``model/run.sh``. The
constant ``VARIANT`` selects a broken design; 0 is the design as decided in
section 6.

2. Message model (``model/trm_messages.m``)
===========================================

2.1 Size
--------

The model is cut to the smallest plane at which requests collide. The table
below gives its sizes against the design.

======================== ================== ======================================
Item                     Design             Model
======================== ================== ======================================
Plane                    512 x 512 pixels   2 rows x 4 pixels
Pixels per word          16                 2 (so ``k`` is 0 or 1)
Partition                ``{r[0], w[0]}``   ``w[0]`` (2 partitions)
Bank                     ``{r[1], w[1]}``   ``r[0]`` (2 banks, one word each)
Words per view row       32 or 33           2 or 3
Epoch codes              1 to 15            1 to 4
Trail length             0 to 12            1
Stamp queue              8                  1
Maintenance queue        4                  1
Readout queue            4                  2, and 1 in the partition without the tracked pixel
Reorder buffer slice     3                  2, and 1 in the other partition
======================== ================== ======================================

With 4 codes and a trail length of 1 a code has two expired ages (2 and 3)
ahead of the alias age 4, as 13 and 14 lie ahead of 15 in the design.

Pixels never interact, so the data of exactly one world pixel (row 0,
column 0 or 1) is kept. The other words carry traffic only. The pixel's age
is held relative to the epoch, and every request with an epoch holds the
number of advances since it was issued, so the epoch value drops out of the
state.

2.2 Behaviour
-------------

Every event is a rule that can fire in any order: a stream word enters the
input register, the decoder holds an advance, the router splits a stamp into
one or two partition requests under the committed offset, a crossing is
raised on either axis in either direction, the commit sequencer steps, the
sweep issues an expire, the readout sequencer issues a word, the reorder
buffer releases its oldest word, and each partition grants a queue head.

A partition grants the readout head first. A maintenance or stamp head can be
granted ahead of a higher head only when that head is for another bank,
because only then can the slot rule hold it back for a cycle. A grant applies
the request's merge at once and returns its credit.

2.3 Properties
--------------

The following table lists the checks.

=============== ==================================================================
Kind            Check
=============== ==================================================================
Data            An expire or readout merge never clears a code whose true age is within the trail length
Data            At an advance no stored code is at age 3 (14 in the design), so none reaches the alias age
Data            At a commit the entered line is empty and no stamp routed under the old offset is still queued for it
Data            A pixel that leaves the reorder buffer unblanked was not written after a commit that entered its line since its row took its offset (wrong edge)
Data            The readout places the tracked pixel in the view column ``(x - ox) mod width`` of its row
Order           Every response belongs to the oldest open readout word of its partition and to the same word
Ownership       Credits held by the top plus queue entries equal the queue depth, for each queue
Ownership       A reorder buffer slice never holds more words than its depth
Message         A credit beyond the queue depth, or a response without an open readout word, is an error
Deadlock        ``stamp_ready`` recovers, every commit finishes, a held advance takes effect, every sweep and frame ends (from every reachable state)
=============== ==================================================================

The deadlock checks are rumur liveness properties: from every reachable state
a state that satisfies them must be reachable.

Consecutive advances are at least a sweep or a frame apart, far longer than
any queue wait (section 3.3), so an ``assume`` drops paths on which a stamp
waits in its queue through more than one advance.

3. Pipeline model (``model/trm_pipeline.m``)
============================================

3.1 Size
--------

The model tracks one nibble of word 0 (bank 0, address 0). Word 1 shares bank
0 at another address, so the forwarding compare must use the address, and
word 2 is in bank 1. Codes are 1 and 2 under epochs 1 and 2 with a trail
length of 0, so a code is live only in its own epoch. The intensity table
has one bit for each of the two indices. Queues hold 2 requests each.

3.2 Behaviour
-------------

Each rule is one clock edge, chosen with the requests that the top sends in
that cycle (none or one per queue). At an edge the merge stage writes its
merged word and loads the last written word register, the read stage moves
to the read data register, the grant register reads its bank, and the
arbiter loads a new grant: readout, then maintenance, then stamp, among the
heads whose bank was not granted two cycles before. A table write takes
effect at the edge at which a bank access would write (``g + 3``), and a read
looks up the table in its merge cycle. The merge takes the last written word
instead of the read data when that word was written at the previous edge to
the same bank and address.

The top's pacing (section 6, decision 7) limits maintenance and readout
requests together to one in two cycles per partition and one in four cycles
per bank. A table write counts against the partition only. The data run
uses one in three cycles per partition (section 7).

3.3 Properties
--------------

The following table lists the checks.

=============== ==================================================================
Kind            Check
=============== ==================================================================
Data            Every merge result equals the result of applying, in grant order, every earlier granted access to its word
Data            Every read response equals the table, in grant order, at the value seen in grant order
Order           With the pipeline empty the macro and the table equal their grant-order reference
Ownership       No bank is read and written at the same edge
Deadlock        A stamp head is granted within 9 edges, a maintenance head within 3 and a readout head within 2
Deadlock        Under ``READ_ALONE``, every readout entry is granted within ``READ_DELAY`` edges of its earliest grant
Deadlock        Under ``FRAME_START``, the third FIFO write of a frame follows the second within ``THIRD_GAP`` edges (section 3.6)
=============== ==================================================================

The three head wait bounds are ``STAMP_BOUND``, ``MAINT_BOUND`` and
``READ_BOUND``, and each counter stops at ``WAIT_MAX`` (15), the counter
limit. The constant ``WAITS`` turns the counters on, and ``STAMP_WAITS``,
``MAINT_WAITS`` and ``READ_WAITS`` (all true by default) each leave one of
them out. A head wait run with one counter only is much smaller than one
with all three. ``READ_AGES`` (true by default) turns off the readout
entry ages of ``READ_ALONE``, so a head wait run under the RTL's pacing
does not carry them.

3.4 Readout delay
-----------------

The constant ``READ_ALONE`` replaces the pacing of decision 7 with the pacing
of the RTL, in which readout is not paced against the other traffic. A
readout word reaches the partition at most once in two cycles, and the words
of a row alternate between two banks, so each bank sees at most one in four
cycles. Once per path (``ROW_EDGE``), a word may follow the one before it
into the same partition a cycle later, as the first word of a row does after
an ``oy`` commit. Maintenance requests keep their own gaps. The sweep sends
at most one in two cycles to the partition and one in eight to a bank, and
clears are not paced. Stamps are not paced, and table writes come at most
one in two cycles. The readout queue holds 4 entries, and in the sweep runs
the maintenance queue holds 4 as well.

Every readout entry counts the edges that it waits beyond its earliest
grant, and the invariant "readout request granted within its delay bound"
holds that count to ``READ_DELAY``. The bounds found are given in the
following table, in core cycles.

============================================ ============ ========= ======================
Traffic beside the readout                   Within a row Row edge  Runs
============================================ ============ ========= ======================
None                                         0            0         none needed
Expire sweep alone                           1            2         ``pipeline_sweep_row``,
                                                                    ``pipeline_sweep``
Sweep or clears, stamps and table writes     2            3         ``pipeline_readout_row``,
                                                                    ``pipeline_readout``
============================================ ============ ========= ======================

With no other traffic the readout word is the only request of its bank and
is granted at its earliest edge.

The stamp head wait under the RTL's pacing is checked in the configuration
``STAMP`` of ``model/Makefile``: ``READ_ALONE`` with stamps and readout
words (row edge included), and the sweep at one request in two cycles to
the partition. The sweep's bank order 0, 1, 2, 3 falls on the model's two
banks as 0, 1, 0, 1, so each model bank gets at most one request in four
cycles (``MAINT_BANK_GAP=4``), which allows every order of the
``MAINT_BANK_GAP=8`` setting of the sweep runs as well. Only the stamp
counter runs, with no readout ages. The run leaves out table writes and
clears (section 7).

3.5 Release 1.1 arbiter
-----------------------

The constant ``STAMP_TURN`` (false by default, so the runs of release 1.0
are unchanged) models the arbiter of release 1.1. A register
``stamp_waited`` is set at an edge at which the stamp head was valid and not
granted, and cleared otherwise. When it is set and the stamp head is itself
eligible (its bank was not granted two cycles before), the readout head
(readout words and table writes) and the maintenance head are not eligible,
so the stamp is granted. When the slot rule holds the stamp, the other heads
are granted as in release 1.0. The following table gives the rule as
modelled.

================== =====================================================================
Signal             Rule
================== =====================================================================
``stamp_turn``     ``stamp_waited && stamp_eligible``
``read_eligible``  ``read_valid && !stamp_turn && (table write || !read_blocked)``
``maint_eligible`` ``maint_valid && !stamp_turn && !maint_blocked``
``stamp_waited``   ``stamp_valid && !stamp_pop`` at every edge, 0 at reset
================== =====================================================================

The release 1.1 runs under the RTL's pacing (``READ_ALONE``) send the sweep
at one request in two cycles to the partition in bank order, which falls on
the model's two banks as one request in four cycles to each
(``MAINT_GAP=2``, ``MAINT_BANK_GAP=4``). The constant ``COMMIT_CLEARS``
separates clears from the sweep in the runs with stamps. Clears are then
sent only while no stamp is queued and none arrives, and no stamp is sent
while a clear is queued, as in a commit sequence. Clears are not paced, and
the sweep keeps its own gaps (expires to words 1 and 2). The properties are
those of section 3.3. The bounds found with the rule are given in section 6,
decision 7.

The readout delay runs of release 1.1 start from the configuration
``TURN_READOUT`` of ``model/Makefile`` without table writes and the row
edge (``turn_readout_row``). It fails at every bound tried from 2 to 11,
and at 12 and 13 it did not finish in 300 seconds. Two cuts make it
smaller. ``TURN_MAINT`` holds one maintenance request in the queue instead
of two, and ``TURN_SINGLE`` holds one stamp as well. A queue that holds
fewer entries only takes choices away from the top, so a counterexample of
a cut is also one of the full configuration, but a bound of a cut is not a
bound of the full configuration. The runs are given in the following
table, with the queue entries, the bound tried and the result. A run that
did not finish in 300 seconds is open.

=================== ============= =================== ======== ===== ====== ========= =====
Run                 Stamp entries Maintenance entries Row edge Bound Result States    Time
=================== ============= =================== ======== ===== ====== ========= =====
turn_readout_row    2             2                   no       9     fails  2,015,647 111 s
turn_readout_row    2             2                   no       10    fails  3,280,793 187 s
turn_readout_row    2             2                   no       11    fails  3,452,062 200 s
turn_readout_row    2             2                   no       12    open   \-        300 s
turn_readout_row    2             2                   no       13    open   \-        301 s
turn_readout_limit  2             1                   no       14    fails  3,660,259 195 s
turn_readout_single 1             1                   no       12    fails  689,039   40 s
turn_readout_single 1             1                   no       13    fails  1,256,993 71 s
turn_readout_single 1             1                   no       14    passes 1,601,941 98 s
\-                  1             2                   no       14    passes 4,410,377 243 s
\-                  1             1                   yes      14    fails  4,843,480 290 s
issue_readout_row   2             2                   no       5     passes 2,497,413 163 s
=================== ============= =================== ======== ===== ====== ========= =====

Each age counter stops at ``WAIT_MAX`` (15), so a bound of 14 is the
largest that a run can check, and ``turn_readout_limit`` shows that the
delay reaches the counter limit. The rows without a name are not part of a
make target. With the row edge, single entries reach the counter limit as
well, in a run too close to the time limit for a target. With the counter
limit raised to 24 (``WAIT_MAX=24``), ``turn_readout_limit`` did not finish
in 300 seconds. These runs let readout words reach the partition faster
than the top can send them. The last row is ``turn_readout_row`` with the
readout held to the top's issue logic (section 3.6, ``make -C model
check-turn``), and its delay is 5 cycles, because ``worst_issue_readout_row``
fails at 4.

3.6 Readout issue of the top
----------------------------

The runs of section 3.5 let readout words reach the partition faster, and
in more orders, than ``trm_top`` can send them. The readout sequencer
(``trm_top_readout``) loads one word or one table write per cycle into its
issue register, for all four partitions together. A word needs a readout
credit and a reorder slot of its partition, and a table write needs a
credit of every partition. The limits are given in the following table,
with the way the model holds them under ``READ_ISSUE`` and
``READ_ALTERNATE``. Edges are counted from the edge ``g`` at which the
partition grants an entry to the first edge at which another entry can
enter its readout queue.

=============== ============================================================== ==============================================================
Limit           RTL                                                            Model
=============== ============================================================== ==============================================================
Credits         4 per partition. The credit pulse is registered at ``g`` and   Queued entries plus the readout queue grants of the last
                counted at ``g + 1``, the next word is issued at ``g + 2``     ``CREDIT_HOLD`` (2) edges stay below ``READ_DEPTH`` (4)
                and enters a west queue at ``g + 3`` (an east queue at
                ``g + 4``, behind the feedthrough)
Reorder slots   ``REORDER_DEPTH`` (4) per partition, reserved at issue and     Queued words plus the word grants of the last ``SLOT_HOLD``
                freed by the reorder buffer's pop, which reaches the           (9) edges stay below ``READ_SLOTS`` (4). Table writes take
                sequencer two registers later. The response register is        no slot
                loaded at ``g + 3``. A west partition's response then passes
                the east neighbour's feedthrough and an east partition's
                request the west neighbour's, so in both columns the next
                word enters the queue at ``g + 10`` at the earliest
Words of a row  Every second word goes to the partition, so two words are at   ``GAP`` (2) and ``BANK_GAP`` (4) as in section 3.4, and each
                least two cycles apart, and their banks (``w[1]``) alternate   word goes to the other bank than the last. A partition that
                                                                               holds no word and no slot may start with either bank
Table writes    Go ahead of words, at most one in two cycles, and take an      The word gaps stand still at the edge of a table write
                issue cycle from the words of the row
Row edge        After an ``oy`` commit with ``k`` not 0, the first word of the ``ROW_EDGE``, once per path, as in section 3.4
                next row can follow the last into the same partition, and the
                same word, a cycle later
=============== ============================================================== ==============================================================

A partition therefore never has more than 4 readout words outstanding,
counting those in the issue register, in the feedthrough and in its queue.
The runs of section 3.5 hold the queue to 4 entries as well, but a new
word can enter at the edge after a grant, the words of a row can all go to
one bank, and a table write can sit between two words of a row in
consecutive cycles. The model takes the west partition's credit loop,
which is the shorter, and the shortest slot loop, in which the reorder
buffer pops every word as soon as its response arrives. The top may also
pause between any two words, as the sequencer does while it waits for a
credit or a slot of the other partition. Every issue pattern of the RTL is
therefore one of the model.

``FRAME_START`` limits the readout to the first two words of a frame in
the partition, which are the frame's first and third words. The second
word goes to the other partition of the row and is not modelled. The third
word is sent at the first edge at which the issue logic lets it, unless a
table write takes that edge. The second word is issued at least one cycle
after the first and leaves the reorder buffer at least one cycle after it,
so the third FIFO write follows the second by at most the edges from the
first word's grant to the third word's grant, less one. The invariant
"third word of a frame within the frame start margin" holds that count to
``THIRD_GAP`` while the third word waits. Table writes carry no age in
these runs (``TABLE_AGES=false``), because the testbench measures readout
words alone.

The following table gives the runs under these limits. Each bound is the
smallest that passes, and the run one lower fails. The ``issue_`` runs are
part of ``make -C model check-turn`` and the ``worst_issue_`` runs of
``make -C model check-worst``, with a limit of 1,800 seconds each.

======================== ==================================================== ======== ===== ====== ========== =======
Run                      Traffic beside the readout                           Property Bound Result States     Time
======================== ==================================================== ======== ===== ====== ========== =======
issue_readout_row        Stamps, sweep or clears, within a row                delay    5     passes 2,497,413  163 s
worst_issue_readout_row  Same                                                 delay    4     fails  1,017,378  36 s
issue_readout_edge       Stamps, sweep or clears, row edge                    delay    9     passes 10,023,142 706 s
worst_issue_readout_edge Same                                                 delay    8     fails  9,850,927  617 s
issue_frame_start        Stamps, sweep or clears, table writes, frame start   delay    7     passes 5,198,786  365 s
issue_frame_start        Same run                                             third    6     passes 5,198,786  365 s
worst_issue_frame_delay  Stamps, sweep or clears, table writes, frame start   delay    6     fails  4,892,841  324 s
worst_issue_frame_gap    Same                                                 third    5     fails  318,974    7 s
\-                       Stamps, sweep or clears, table writes, within a row  delay    6     fails  24,528,552 1,506 s
\-                       Same                                                 delay    7     open   \-         1,800 s
\-                       Stamps, sweep or clears, table writes, row edge      delay    6     open   \-         1,800 s
======================== ==================================================== ======== ===== ====== ========== =======

All runs have 2 stamp and 2 maintenance entries, as ``turn_readout_row``.
"Delay" is the property "readout request granted within its delay bound"
and "third" the frame start invariant. The last three runs are not part of
a make target. The last one counts the ages of table writes as well, and
it had explored 73.7 million states when it stopped.

Within a row the delay is 5 cycles. In the trace of
``worst_issue_readout_row`` the word waits behind an earlier word of the
other bank, and each of the two is held for one cycle by the slot rule,
behind a stamp to its bank, and for one by a stamp that was passed over at
the edge before. At the row edge the next row's first word follows the
row's last word to the same bank a cycle later, and the word behind them
waits 9 cycles. Table writes add entries ahead of the words and more edges
at which a stamp is passed over, and the delay within a row is then 7
cycles or more.

The frame's third word can wait 7 cycles, but the third FIFO write follows
the second by at most 6 edges, because a third word that waits that long
was queued behind a first word that waited as well. The trace of
``worst_issue_frame_delay`` is given in the following table for the west
partition of the frame's first word. Bank A is the bank of the first word
and bank B that of the third, and every stamp and sweep request goes to
this partition.

==== ============================================= =========================
Edge Enters the partition's queues                 Granted
==== ============================================= =========================
1    Stamp to A, sweep request to A                none
2    First word (A)                                sweep request to A
3    Table write                                   stamp to A (turn)
4    Stamp to B, sweep request to B                none (slot rule)
5    Table write                                   sweep request to B
6    Third word (B), stamp to A, sweep request     stamp to B (turn)
7    none                                          first word (delay 4)
8    Stamp to B, sweep request                     stamp to A (turn)
9    Stamp to B                                    table write
10   none                                          stamp to B (turn)
11   none                                          table write
12   none                                          sweep request (not to B)
13   none                                          stamp to B (turn)
14   none                                          third word (delay 7)
==== ============================================= =========================

The words are issued at edges 1 and 5 and the table writes at 2 and 4, so
the frame's second word goes out at edge 3. The sweep request of edge 6
may go to any bank but B, and that of edge 8 to any bank, so the sweep's
bank order fits the trace when B follows A in it. The sweep requests of
edges 1 and 4 are three cycles apart, which the sweep does only while
another partition lacks a maintenance credit. A testbench case needs stamps to banks A and B in the
cycles given, which the stream can place only to within a few cycles, so
the trace is given here rather than as a case.

What is left out is the advance that stops readout issue until every word
is granted (decision 1). If it falls between a frame's first and third
words, the third word is issued after a pause and the third FIFO write can
follow the second by more than the figures above.

4. Results
==========

The runs below were made with ``make -C model check`` and, for the rows
``turn_*`` and ``issue_*`` (the arbiter of release 1.1, sections 3.5 and
3.6), ``make -C model check-turn``, with rumur 2025.02.02 (the Debian
package), 4 threads and a limit of 300 seconds each (1,800 seconds for the
``issue_*`` runs). The table gives each configuration, what it leaves out
and the result. ``turn_readout_row`` and ``turn_readout_limit`` must fail,
and did. ``make -C model check-turn`` took 2,172 seconds of wall time.

==================== ========================================================== ====== ========== =========== =====
Run                  Configuration                                              Result States     Rules fired Time
==================== ========================================================== ====== ========== =========== =====
messages_epochs      advances, sweeps, frames, y crossings; full-width stamps   pass   19,956,876 94,131,739  120 s
messages_commit_x    x crossings, frames, all stamp masks; no advances          pass   7,381,500  34,486,046  43 s
messages_commit_y    y crossings, frames, all stamp masks; no advances          pass   1,477,728  6,502,768   9 s
messages_progress    advances, sweeps, both axes, liveness; no frames           pass   3,163,464  12,599,774  47 s
pipeline_data        all requests, one in three cycles                          pass   5,722,080  46,487,868  174 s
pipeline_order       data-free requests, unpaced, stamp and maintenance depth 1 pass   510,068    7,157,620   26 s
pipeline_wait        data-free requests, paced, wait counters                   pass   284,624    1,908,964   13 s
pipeline_readout     RTL pacing, all traffic, delay 3                           pass   783,625    9,772,430   53 s
pipeline_readout_row RTL pacing, all traffic, no row edge, delay 2              pass   244,528    2,876,663   16 s
pipeline_sweep       RTL pacing, sweep alone, delay 2                           pass   10,988     28,104      0 s
pipeline_sweep_row   RTL pacing, sweep alone, no row edge, delay 1              pass   2,127      4,967       1 s
turn_data            as pipeline_data, stamp and maintenance depth 1            pass   1,116,116  5,906,652   30 s
turn_order           as pipeline_order                                          pass   1,006,038  12,155,342  55 s
turn_wait            as pipeline_wait, stamp counter only, stamp bound 3        pass   2,967,412  18,525,584  148 s
turn_stamp           RTL pacing, bank-order sweep, commit clears, bound 3       pass   3,563,630  34,212,980  249 s
turn_readout_row     as turn_stamp, readout ages, no row edge or tables, 8      fail   1,068,666  6,100,985   59 s
turn_readout_limit   as turn_readout_row, maintenance depth 1, 14               fail   3,788,073  21,676,214  235 s
turn_readout_single  as turn_readout_limit, stamp depth 1, 14                   pass   1,601,941  7,585,595   99 s
turn_sweep           RTL pacing, bank-order sweep alone, delay 3                pass   61,798     203,182     3 s
turn_sweep_row       RTL pacing, bank-order sweep alone, no row edge, delay 2   pass   17,689     51,673      0 s
issue_readout_row    as turn_readout_row under the top's issue limits, 5        pass   2,497,413  14,555,669  163 s
issue_readout_edge   as issue_readout_row with the row edge, 9                  pass   10,023,142 60,725,874  706 s
issue_frame_start    issue limits, tables, a frame's first two words, 7, gap 6  pass   5,198,786  32,118,166  365 s
==================== ========================================================== ====== ========== =========== =====

``make -C model check-worst`` runs each ``READ_ALONE`` configuration with
its delay bound one lower, and each must fail, and does the same for the
stamp bound of release 1.1. The results of that target are given in the
following table. All thirteen failed as required, so every bound of
section 3.4, and the stamp bound, the sweep-alone delays, the delay with
one stamp and one maintenance entry and the bounds under the top's issue
limits of release 1.1, are reached in the model. The target took 1,157
seconds of wall time.

========================= ================================================== ===== ========= ====
Run                       Configuration                                      Bound States    Time
========================= ================================================== ===== ========= ====
worst_readout             all traffic                                        2     549,904   30 s
worst_readout_row         all traffic, no row edge                           1     90,537    2 s
worst_sweep               sweep alone                                        1     281       0 s
worst_sweep_row           sweep alone, no row edge                           0     135       0 s
worst_turn_stamp          release 1.1, stamp head under RTL pacing           2     200,562   2 s
worst_turn_wait           release 1.1, stamp head under paced traffic        2     35,788    1 s
worst_turn_sweep          release 1.1, bank-order sweep alone                2     11,572    0 s
worst_turn_sweep_row      release 1.1, bank-order sweep alone, no row edge   1     2,154     0 s
worst_turn_readout_single release 1.1, one stamp and one maintenance entry   13    1,234,385 77 s
worst_issue_readout_row   release 1.1, issue limits, within a row            4     1,017,378 36 s
worst_issue_readout_edge  release 1.1, issue limits, row edge                8     9,850,927 617 s
worst_issue_frame_delay   release 1.1, issue limits, frame start, delay      6     4,892,841 324 s
worst_issue_frame_gap     release 1.1, issue limits, frame start, third gap  5     318,974   7 s
========================= ================================================== ===== ========= ====

Every configuration passes with the decisions of section 6, except
``turn_readout_row`` and ``turn_readout_limit``, which show that the
readout delay under the arbiter of release 1.1 exceeds 8 cycles and reaches
the counter limit of 15 when readout words arrive faster than the top can
send them. Held to the top's issue logic, the delay is bounded (section
3.6 and section 6, decision 7). A message model
with all traffic in one run, and with credits returned a message later than
the grant, ran past 300 million states in 30 minutes without finishing. The
model is therefore split as above, and x and y crossings never meet a frame
in one run.

5. Counterexamples and bench cases
==================================

Each broken design below is kept as a ``VARIANT`` or a constant setting, and
``make -C model check-broken`` checks that it fails with the named property.
The table gives the results of that target, all of which failed as
required.

==================== ============================================ ============================================= ========== ====
Run                  Change from the design                       Property that fails                           States     Time
==================== ============================================ ============================================= ========== ====
broken_spec_advance  advance with old-epoch readout words queued  expiry clears a live code                     308,469    2 s
broken_no_hold       advance not held while a sweep runs          code survives to the alias age                145,445    1 s
broken_any_frame     frame replaces the sweep although oy changed code survives to the alias age                16,066,162 95 s
broken_trail_margin  codes 1 to 3 with trail length 0             code survives to the alias age                4,412,483  22 s
broken_no_drain      clears sent before routed stamps are granted stamp of the old offset lands after the clear 18,410     0 s
broken_no_clear_wait commit before the clears are granted         entered line not empty at the commit          8,615      0 s
broken_no_blank      no blanking after a commit                   stamp shown at the wrong edge                 476,919    2 s
broken_no_forward    no forwarding                                merge misses an earlier grant to its word     807,119    9 s
broken_no_slot       no slot rule                                 bank read and written at one edge             522        0 s
broken_table_early   table written at g + 1                       response differs from grant order             91,484     1 s
broken_half_slots    half of the slots, no bank limit             stamp head granted within its bound           280,680    8 s
broken_stamp_alone   release 1.0 arbiter under the RTL's pacing   stamp head granted within its bound (14)      526,230    26 s
==================== ============================================ ============================================= ========== ====

The states are those explored until the counterexample was found, which
varies a little between runs because the checker uses 4 threads.

Each counterexample is a bench case for the top-level testbench. The table
gives the case, its inputs in design terms and the expected outcome.

================================ =================================================================== =================================================================
Bench case                       Inputs                                                              Expected outcome
================================ =================================================================== =================================================================
advance_stale_readout            Frame running, trail length 12. In one partition a readout word      The stamped pixel is kept and shown at age 0 in the next frame
                                 of bank A waits on the slot rule ahead of a readout word W of
                                 bank B. An epoch advance with no sweep running, then a stamp
                                 that hits W.
late_stamp_replacing_frame       Trail length 12 and 0, frames back to back. A stamp accepted in     No pixel is shown after its trail and none returns after 15
                                 the cycle before each advance, to a word that the next frame         advances
                                 reads first.
advance_during_sweep             Frames stopped, advances every few hundred cycles (faster than a    ``stamp_ready`` low while a sweep runs; no pixel returns after
                                 sweep), stamps between them.                                         15 advances
row_commit_during_frame          Frames back to back with a y crossing in every frame, trail         A sweep runs at every advance; no pixel returns after 15 advances
                                 length 12, 30 advances.
stamp_before_column_clear        Stamps into view column 0 in the cycles just before an x crossing   Cleared column empty; no stamp appears at the right edge
                                 toward higher ``ox``.
stamp_after_clear_backlog        Sweep running (maintenance queues full) at a y crossing toward      Every new stamp is shown
                                 higher ``oy``; stamps into view row 511 right after the commit.
blank_rows_in_reorder_buffer     ``pix_ready`` low until the reorder buffer holds words of two       The entered pixel is blank in every word of both rows that leaves
                                 rows; x crossing; stamp into view column 511; ``pix_ready`` high.    after the commit
forwarding_back_to_back          Pairs of requests to one word in consecutive grants (stamp-stamp,    Each merge contains every earlier grant; no result is lost
                                 stamp-read, clear-read, expire-stamp), and to the same bank at
                                 another address.
table_write_between_reads        A read of a word, a table write of the entry it uses and a second   The first response uses the old entry and the second the new one
                                 read, issued back to back to one partition.
stamp_wait_under_maintenance     Sweep and readout at the paced limit, all to the bank of a waiting  Stamp granted within 9 cycles of reaching the queue head
                                 stamp.
third_word_behind_stamp_turns    Release 1.1. Frame start with the sweep running, two table writes   Third FIFO write at most 6 core cycles after the second; the
                                 issued between the frame's first and third words, and stamps to     third word waits 7 cycles beyond its fixed path, above the
                                 the banks of both words in the cycles of section 3.6.               testbench's readout delay limit of 6
word_after_row_edge              Release 1.1. A commit that lowers ``oy`` during a row with ``k``    The word after the row edge waits up to 9 cycles beyond its
                                 not 0, the sweep running, and stamps to the banks of the row's      fixed path; no display clock without a beat
                                 last word and of the word after it.
================================ =================================================================== =================================================================

The case blank_rows_in_reorder_buffer comes from decision 6, which the model
could not show at its size (section 7). The last two come from the runs of
section 3.6 that fail one below their bound. The others follow the
counterexamples of the table above.

6. Decisions
============

Each decision below was forced by a counterexample or by a gap in the
specification. Where the specification should change, the replacement
wording is given for the Elver-TRM Interface Specification.

**Decision 1. A readout word of the old epoch is granted before an advance
takes effect** (``broken_spec_advance``). A readout word issued under epoch
``e`` can still wait in its partition's readout queue, behind a head of
another bank that the slot rule holds back, when the advance to ``e + 1``
takes effect. A stamp of code ``e + 1`` to the same word is then granted
first, and the readout merge sees that code at age 14 and writes it back as
empty. The stamp is lost. Section 3.4, second paragraph, should read:

    An advance that is decoded while a sweep runs is held until every
    request of the sweep has been granted, and the stream behind it waits
    (``stamp_ready`` falls once a word waits behind it). When the advance is
    otherwise ready, the readout sequencer stops issuing, and the advance
    takes effect once every partition has returned all its readout credits.
    Readout issue then resumes under the new epoch.

The row "Epoch advance and frame" of section 4 should read: "Every readout
word issued before the advance is granted before the epoch changes; words
issued after it use the new epoch."

**Decision 2. "Written" means "granted"** (all drain steps). The top only
sees credits, which pulse at the grant. The pipeline applies grants to a word
in order, so a grant is enough wherever section 3.2 or 3.4 says "written".

**Decision 3. The margin behind the trail-length limit** (``broken_trail_margin``).
A stamp accepted just before an advance can be granted after a frame that
starts after the advance has read its word, because the readout has priority
over the older stamp. That frame can replace the next sweep, so the stamp's
first visit can come two epochs after it is written. With the design's
trail length of at most 12 the code is still cleared by age 14; the model
with no spare code (codes 1 to 3, trail length 0) aliases. The limit of 12
stays. The last sentence of section 3.4 should read:

    A stamp is written within one epoch of its acceptance, and every pixel
    is visited in at least one of any two consecutive epochs, so a stored
    code is written back as empty at age 14 at the latest. This is why the
    trail length is limited to 12.

**Decision 4. The frame that replaces a sweep reads every row under one**
``oy`` (``broken_any_frame``). The rule of section 3.4 is needed as written.
A frame during which ``oy`` changed skips or repeats a world row.

**Decision 5. Drain, clear and commit are observed through credits**
(``broken_no_drain``, ``broken_no_clear_wait``). The maintenance queue has
priority over stamps, so a clear sent while a routed stamp is still queued
can be granted first, and the stamp lands after the clear at the wrong edge.
A stamp routed after the commit can likewise be granted ahead of a clear of
its word that waits behind a clear to another bank. Steps 2 to 4 of section
3.2 should read:

    2. Every stamp that has passed the router is granted, which the top
       sees as every partition's stamp credits returned.
    3. The line that enters view is cleared, and the top waits until every
       partition has returned all its maintenance credits. [line rule as
       before]
    4. The new offset is committed and the router resumes.

**Decision 6. Blanking applies to every row read under the old offset.**
Section 3.5 speaks of "the row in progress", but the reorder buffer can hold
words of two view rows, both with offsets taken before the commit, and a
stamp routed after the commit can reach a word of the older row before its
readout is granted. The model blanks every such row. It shows that
blanking is needed (``broken_no_blank`` shows a stamp at the wrong edge), but
it cannot show the case of the older row at its size, because every model
row lies in one bank (section 7). The third paragraph of section 3.5 should
begin:

    When a commit occurs, the pixels of the line that entered view are
    shown as intensity entry 0 in every word that leaves the reorder buffer
    after the commit and belongs to a view row whose offset was taken before
    the commit.

**Decision 7. Pacing of maintenance and readout per bank**
(``broken_half_slots``). Under the rule "at least half of each partition's
slots left to stamps" alone a stamp can wait for ever. Requests at one in
two cycles, all to one bank, use both slots that the bank has in four
cycles, and the slot rule blocks a stamp to that bank in the others. The
model finds waits at its counter limit of 15 cycles. A limit per bank bounds
the wait. The following table gives the largest wait of a queue head, in
cycles, that the model finds for each pacing.

===================================== ===== =========== =======
Maintenance and readout requests      Stamp Maintenance Readout
===================================== ===== =========== =======
1 in 2 cycles per partition           none  \-          \-
1 in 3 cycles per partition           7     \-          \-
1 in 2 per partition, 1 in 4 per bank 9     3           2
1 in 3 per partition, 1 in 4 per bank 5     2           2
===================================== ===== =========== =======

A dash marks a figure that was not measured, and "none" a wait that reached
the counter limit. The design keeps the half rate and adds the bank limit. In section 3.4,
"with at least half of each partition's slots left to stamps" should be
replaced by a reference to a new paragraph in section 8.3:

    Outside a commit sequence the top sends a partition at most one
    maintenance or readout request in any two cycles, and at most one to
    any bank in any four cycles. A stamp at the head of its queue is then
    granted within 9 cycles, a maintenance head within 3 and a readout head
    within 2.

The stamp bound of 9 cycles assumes that maintenance and readout are paced
together. The RTL paces the sweep alone and does not pace readout against it
(Elver-TRM Interface Specification, section 3.4), so the bound does not
hold there. The bench case stamp_wait_under_maintenance fails against it
(Elver-TRM Verification Plan, section 5), and the readout's own delay under
the RTL's pacing is bounded in section 3.4 instead.

*Release 1.0 under the RTL's pacing.* The stamp head wait has no bound.
``broken_stamp_alone`` (configuration ``STAMP`` of section 3.4, arbiter of
release 1.0) reaches the counter limit of 15 cycles. In its trace a readout
word and a sweep request to the stamp's bank are granted in two consecutive
cycles of every four, and the slot rule holds the stamp in the two cycles
between, so the pattern can repeat for ever with only half of the cycles
granted. The sweep's bank gap of 8 of the sweep runs reaches the limit as
well. The bench case reaches long waits the other way, with the sweep and
the readout granted in turn at every cycle.

*Release 1.1* (``STAMP_TURN``, section 3.5). A stamp head is granted within
3 cycles, under the pacing of this decision (``turn_wait``) and under the
RTL's pacing with table writes, clears between stamps and the sweep in bank
order (``turn_stamp``). Both fail with a bound of 2 (``worst_turn_wait``,
``worst_turn_stamp``). The acceptance bar of 9 cycles at the head holds.
The following table gives the largest head waits and readout delays found,
in cycles, with the runs that show them.

=========================== ===== =========== ======= ====== ======== ==================================================
Arbiter and pacing          Stamp Maintenance Readout Within Row edge Runs
                            head  head        head    a row
=========================== ===== =========== ======= ====== ======== ==================================================
1.0, this decision          9     3           2       \-     \-       pipeline_wait
1.0, RTL                    none  \-          \-      2      3        broken_stamp_alone; section 3.4
1.1, this decision          3     open        open    \-     \-       turn_wait, worst_turn_wait
1.1, RTL                    3     none        open    none   none     turn_stamp, worst_turn_stamp, turn_readout_limit
1.1, RTL, single entries    \-    \-          \-      14     none     turn_readout_single, worst_turn_readout_single; section 3.5
1.1, RTL, sweep alone       \-    \-          \-      2      3        turn_sweep_row, turn_sweep, worst_turn_sweep*
1.1, RTL, issue limits      \-    \-          \-      5      9        issue_readout_row, issue_readout_edge, worst_issue_readout*; section 3.6
1.1, issue limits, tables   \-    \-          \-      7+     open     section 3.6
=========================== ===== =========== ======= ====== ======== ==================================================

A stamp that the slot rule holds still sets ``stamp_waited``, so it goes
ahead of a readout word that has waited longer as soon as its bank is free.
Stamps to both banks, each held by the slot rule behind a sweep request or
an earlier stamp, can take such a turn every few cycles, and the readout
queue then serves its words more slowly than they arrive. In the trace of
``turn_readout_limit`` the partition repeats five grants (a stamp, a
readout word, a stamp, none, a sweep request), so the readout queue is
served one word in five cycles while words arrive one in two, and it fills.
Under the RTL's pacing the readout delay within a row then reaches the
counter limit of 15 cycles, without table writes, with clears only between
stamps and with one maintenance entry (section 3.5). The row edge and table
writes only add paths, so the row edge delay reaches it as well. With one
stamp entry too the delay is exactly 14 (``turn_readout_single`` passes and
``worst_turn_readout_single`` fails at 13). That is the delay within a row
when no stamp can wait behind another, and it is no bound for the design.
At the row edge the same cut reaches the counter limit.

A maintenance head under the RTL's pacing reaches the counter limit of 15
(configuration of ``turn_stamp`` with the maintenance counter alone, bound
14, 5,661,197 states in 276 seconds). Its trace needs no stamp. Readout
words and table writes, each at one in two cycles, take every grant but
those in which the slot rule holds the maintenance head as well, so the
wait comes from table writes beside readout and is not caused by the rule.
This run is not part of a make target.

The sweep-alone runs have no stamps, so the rule has no effect there. Their
delays (2 and 3) are larger than those of section 3.4 (1 and 2) only
because the sweep is sent in bank order on the model's two banks (one
request in four cycles to each) instead of the sweep runs' bank gap of 8.

The rows "RTL" and "single entries" let readout words reach the partition
faster than the top can send them. Under the top's credits, reorder slots
and bank order (section 3.6) the delay is 5 cycles within a row and 9 at
the row edge without table writes. With table writes it is at least 7
within a row (6 fails, 7 did not finish in 1,800 seconds), and with table
writes and the row edge it is open. "7+" marks that lower limit.

The frame start margin of the Elver-TRM Specification (section 3.5) needs
the third word of a frame in the FIFO four display beats (61.5 ns) after
the first beat. The testbench holds the third FIFO write to 7 core cycles
after the second (``READOUT_THIRD_GAP``), and every word to a delay of 6
cycles beyond its partition's fixed path (``READOUT_DELAY_LIMIT``), which
is the delay that a third word issued a cycle after the second can take.
The model's cycles are core cycles beyond the earliest grant, the same
unit. With stamps, the sweep or clears and table writes beside a frame
start, the third FIFO write follows the second by at most 6 cycles
(``issue_frame_start``, and ``worst_issue_frame_gap`` fails at 5), so
release 1.1 meets the margin with one cycle to spare. The delay of a single
word does exceed the testbench's limit of 6: 7 cycles on the third word of
a frame, behind a first word that waited 4 (``worst_issue_frame_delay``,
section 3.6), and 9 at a row edge. Neither leaves the display without a
beat. At the frame start the first word's wait shortens the gap, and
within a frame each word waits at least 22 core cycles in the reorder
buffer once the FIFO has filled (Elver-TRM Specification, section 3.5). A
testbench case that reaches either pattern fails ``READOUT_DELAY_LIMIT``
without a missed beat. The margin rests on the model's issue limits and
leaves out the advance that stops readout issue (section 3.6).

Release 1.1 therefore meets the stamp bar and, under the top's issue
limits, the frame start margin.

The readout needs about one word in 25 cycles per partition. A sweep at one
request in two cycles meets the bank limit only when consecutive requests go
to different banks (A B C D), so the pair order A A B B is kept for clears.
During a commit sequence no stamp is queued, so clears are not paced.

**Decision 8. Table write position** (``broken_table_early``). Section 8.3
does not say when a table write takes effect. If it takes effect before the
lookup of a read granted earlier, that read uses the new entry. Section 8.3
should add: "A table write takes effect at the pipeline position of the
intensity lookup, so a read uses exactly the table writes granted before
it." The partition RTL writes the table as the write leaves the read stage,
where reads decode their intensity, which meets this rule.

**Confirmed without change.** Forwarding from the word written at the
previous edge covers every hazard of the schedule (``broken_no_forward``
fails without it), and the slot rule is the only port conflict
(``broken_no_slot`` fails without it). Holding the advance while a sweep
runs is needed (``broken_no_hold``). No deadlock was found with a held
advance, a stamp behind it in the input register and a crossing.

7. What the models leave out
============================

The message model leaves out trail-length, velocity and table words, memory
test, resets and the plane clear after them, the display FIFO and
``pix_frame_ready``. Crossings and frame requests arrive at any time, with
no tick period, and a commit can fall at any point of a row. Credits return
at the grant, with none of the design's cycle of delay, and a grant writes
its word at once. The pipeline model checks what happens inside that step.
Crossings on the two axes are checked in separate runs, and both axes in
one commit only without frames. The liveness properties are checked only in
``messages_progress``. Stamps wait through at most one advance.

The message model maps a row to a bank, so the words of one view row share
a bank and a stamp can overtake a readout word only across rows. Because of
this the model cannot show the older-row case of decision 6.

The pipeline model has two banks instead of four and queues of 2 instead of
8, 4 and 4. It leaves out memory test (``grant_ok``), the feedthroughs and
the response path beyond the intensity register. The data run is paced at
one maintenance or readout request in three cycles, stricter than decision
7, because at one in two it did not finish in 300 seconds. Two maintenance
or readout grants then meet back to back only from the queues. The unpaced
run covers back-to-back non-stamp grants and table writes with the tracked
word kept empty, and with one-entry stamp and maintenance queues. An
unpaced run with full data did not finish in 300 seconds.

The readout delay runs of section 3.4 have two banks instead of four, so
every other request falls on the readout's bank or the one beside it, and
their bounds are upper bounds for the design. The sweep-alone runs leave out
table writes as well as stamps. A delay of 3 cycles is a bound of the model
only and has not been seen in RTL runs.

The stamp head wait runs under the RTL's pacing (``STAMP``) leave out
table writes and clears, have queues of 2 and count the stamp head alone;
with table writes, or with readout queues of 4, they did not finish in 300
seconds. Clears come only during a commit sequence, when no stamp is
queued. The release 1.1 runs cut further. ``turn_data`` has stamp and
maintenance queues of 1, ``turn_wait`` counts the stamp head alone, and
``turn_stamp`` has readout queues of 2. ``turn_readout_row`` leaves out
table writes and the row edge, and with a bound of 12 or more it did not
finish in 300 seconds. ``turn_readout_limit`` also has a maintenance queue
of 1, so the sweep and the clears cannot both wait in it.
``turn_readout_single`` has stamp and maintenance queues of 1, so no stamp
can wait behind a stamp that the slot rule holds, and its bound of 14
covers only that traffic. Where the full delay of these runs stops beyond
the counter limit of 15 is open. The maintenance and readout head waits of
release 1.1 under the pacing of decision 7, and the readout head wait under
the RTL's pacing, were not run with the rule of section 3.5 and are open.

The runs of section 3.6 take the west partition's credit loop and the
shortest slot loop for every partition, let the top pause between any two
words, and let a partition that holds no word and no slot start with
either bank, so they allow more than the RTL. They keep two banks, queues
of 2 stamp and 2 maintenance entries, and the sweep as one request in two
cycles with a gap of 4 on each model bank. Deeper queues were not run.
With table writes the delay within a row is open at 7, and with table
writes and the row edge it is open at 6. The frame start runs leave out
the advance that stops readout issue (decision 1) and a wait of the
frame's second word for a credit of its own partition.
