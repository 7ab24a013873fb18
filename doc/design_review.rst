.. ===========================================================================
.. design_review.rst
.. Findings of the plan review and their covering tests
.. ===========================================================================

=========================================
Elver-TRM Design Review
=========================================

The Elver-TRM Specification, which is the plan of the design, was reviewed
before any design work began. The reviewers had no part in writing it and
were given only the requirements and the plan. Their task was to break it.
They worked concrete cases through it step by step, recomputed its budgets
(area and pin counts against the floorplan, timing across boundaries and
corners, clocking and power), and reported only faults that they could show
with a failing case. The plan was then corrected for every finding. Later
work that changes the architecture is reviewed in the same way.

The review also recomputed the following and found them sound: the bank map
and the clear counts, the split of a stamp across two partitions including
the wrap at word column 31, the slot rule with one forwarding entry, the
stamp throughput, the latency table, the readout bandwidth at a reorder depth
of 2, the port budgets, the macro orientation and partition size, the pin
counts at the band ends and in the channels, the clock insertion delay, the
IR-drop split and the standby estimate.

1. Findings
===========

Rows R1 to R10 are the findings of the review. Rows C1 to C4 are further
cases found by reading the plan against the Elver-TRM Interface
Specification. Each of them held for the plan and was fixed by a decision in
section 10 of the Elver-TRM Specification. A finding is serious when it leads
to a wrong picture, lost data, a deadlock or an untested macro, and minor
when it puts a figure or a rate off without a functional fault. The test or
model check named for a serious finding is one that fails without the fix.
The status is "passed" where the covering runs pass and "met" where the
covering timing has slack. The
findings are listed in the following table.

===  ========================================  ========  ==============================  ==============================  =======
ID   Failing case                              Severity  Fix                             Test or run                     Status
===  ========================================  ========  ==============================  ==============================  =======
R1   A frame starts with ``ox`` = 100. At      serious   The readout sequencer takes     ``test=scroll``, with           passed
     view row 200 the offset crosses upward,             the committed offset at the     crossings on both axes in both
     world column 100 is cleared and                     first word of each view row,    directions during frames and
     ``ox`` = 101 is committed. A new stamp              and the fine offset ``k``       every pixel's position
     at view x = 511 is written to world                 travels with the row through    compared with the reference
     column 100, but rows 201 to 511 are                 the FIFO.                       model, which fails with one
     still read with ``ox`` = 100, so it                                                 offset per frame. Message
     appears at view x = 0. Crossings that                                               model.
     lower ``oy`` fail in the same way.

R2   Trail length 13, and a pixel stamped      serious   Trail length limited to 12. An  ``test=epochs``, with 30        passed
     with code 1. It is shown at age 13 and              advance to ``e`` starts a       advances while frames are
     reaches age 14 at epoch 15. At the                  sweep under ``e`` unless a      stopped at trail lengths 0, 6
     advance to epoch 1 either no sweep runs,            frame that started after the    and 12, and advances faster
     because a frame that straddled the                  previous advance has            than a sweep. A shown expired
     advance counts as complete, or the sweep            completed. The sweep runs       pixel fails it. Message model,
     runs under the new epoch, which gives               beside stamps and ends before   which fails when a code
     the pixel age 0 and shows it at full                the next advance takes effect,  reaches age 15.
     intensity. A sweep under the old epoch              which is held until then.
     instead erases new stamps of code 1, and
     a second advance during a sweep leaves
     the rest of the plane unswept.

R3   ``rst_core_n`` pulses in standby with no  serious   The ``pix_frame`` capture, the  ``test=reset_core``,            passed
     frame running. The display-side                     reset synchronizers and the     ``test=reset_disp`` and
     synchronizer of the reset notification              reset notifications run on      ``test=reset_both``, each
     is on a gated clock and never sees it,              ungated clocks.                 reset alone and both together,
     so ``stamp_ready`` stays low. With the                                              idle, in standby and in
     ``pix_frame`` capture also gated, no                                                mid-frame, with the first
     frame can be requested after power-up.                                              access in the first cycle
                                                                                         after release. A gated
                                                                                         synchronizer hangs them.

R4   After reset and the plane clear every     serious   A registered ``bist_en`` wakes  ``test=bist``, started from     passed
     partition's clock gate is closed.                   all four partitions.            the idle, gated state, with a
     ``bist_en`` rises and the test runs, but                                            bit error injected in one
     ``A_BIST_CLK`` and the fail flags are on                                            macro of each partition. A
     the gated clock, so all sixteen macros                                              flag left clear fails it.
     pass without being tested.

R5   The SRAM allows no access in the cycle    serious   On ``bist_en`` the block stops  ``test=bist``, entering and     passed
     before or after ``A_BIST_EN`` changes,              stamps and frames, drains,      leaving memory test during
     yet a column clear in standby can drive             keeps ``A_MEN`` and             stamping and a crossing. An
     ``A_MEN`` next to the change. Stamps                ``A_BIST_MEN`` low for a cycle  assertion at the SRAM wrapper
     accepted during the test are lost, and              on each side of the change,     fails on an access next to an
     after it every word holds the background            and then raises                 ``A_BIST_EN`` change, and the
     and shows as trails.                                ``bist_ready``. Exit follows    frame after exit must be
                                                         the same order and clears the   empty.
                                                         plane.

R6   A column clear takes about 263 to 384     serious   Tick period at least 16,384     ``test=scroll`` at the minimum  passed
     cycles. With a 100-cycle tick and 0.99              core cycles, with smaller       tick and the largest velocity
     pixel per tick, crossings come every 101            values raised. Velocity below   on both axes with a sweep
     cycles, so either columns are skipped or            one pixel per tick. The sweep   running. A line left uncleared
     ``stamp_ready`` never rises again.                  pauses during a commit, and a   or a ``stamp_ready`` that
                                                         crossing waits for the commit   stays low fails it.
                                                         in progress.

R7   With ``k`` = 4 a row of 33 words holds    minor     Drop ``k`` leading and          ``test=trim``, frames at        passed
     528 pixels. Dropping only the 4 leading             ``16 - k`` trailing pixels.     ``k`` = 0, 1 and 15 compared
     pixels leaves 524, so every following                                               with the reference model.
     row is shifted.

R8   A clear issued to its two banks           minor     Clears and sweeps are issued    ``test=scroll``,                passed
     alternately (A B A B) gets two grants in            in pairs to each bank (A A B    ``FIGURE clear_cycles``.
     three cycles under the slot rule, so a              B).
     column clear takes 384 cycles instead of
     256.

R9   The SRAM read slack was given as 1.3 ns.  minor     Figure corrected. The read      Placed and routed timing of     met
     It is 9.708 - 7.72 = 1.99 ns, which                 data register stays at the      the read path at the slow
     leaves about 1.5 ns after uncertainty               macro pins.                     corner.
     and setup.

R10  The merge wire was given as 1.6 mm. Bit   minor     Figure corrected. The budget    Placed timing of the            met
     0 runs from x = 21 um to the middle of              still closes.                   read-merge-write path at the
     the band at 805 um and back to 13 um,                                               slow corner.
     plus about 300 um in y, which is about
     1.9 mm.

C1   A frame starts at ``oy`` = 40. At view    serious   Decision (a). A completed       ``test=epochs``, with row       passed
     row 300 a row commit sets ``oy`` = 41,              frame replaces the sweep only   commits during frames. Message
     so the frame never reads world row 340.             if ``oy`` did not change        model, which fails when a code
     The frame completes and replaces the                between its first and last      reaches age 15.
     next sweep, and world row 340 misses                row.
     that epoch's visit. If it misses the
     next one as well, a code in it reaches
     age 15 and a 15-epoch-old echo returns
     as new.

C2   An epoch advance is held behind a         serious   Decision (b). A commit drains   ``test=epochs``, with a         passed
     running sweep, and a crossing starts a              only the stamps that have       crossing while an advance is
     commit, which pauses the sweep and waits            passed the router. Words        held. Message model, which
     for every accepted stamp. With a                    behind a held advance stay in   fails on the deadlock.
     registered ``stamp_ready`` a stamp is               the input register and later
     already accepted behind the held                    take the new offset.
     advance. The commit waits for that
     stamp, the stamp for the advance, the
     advance for the sweep and the sweep for
     the commit.

C3   ``pix_frame`` has no handshake. A         serious   Decision (c). A registered      ``test=collide`` and            passed
     request raised during a frame or a core             ``pix_frame_ready`` handshake,  ``test=reset_core``, which
     reset is lost, and a request held high              and an accepted request is      count the frames against the
     past the end of a frame starts a second             held in the display domain      accepted requests. A lost or
     frame.                                              until the core acknowledges     doubled frame fails them.
                                                         it, also across a core reset.

C4   A row is being read when a column commit  minor     Decision (d). The entered       ``test=scroll``, with commits   passed
     lowers ``ox``. The row's remaining words            line's pixels in the row's      in mid-row. Message model.
     use the old offset, under which the                 later words are shown as
     entered column lies at the right edge. A            intensity entry 0.
     stamp written there after the commit
     belongs at the left edge, but shows at
     the right edge in that row.
===  ========================================  ========  ==============================  ==============================  =======

The statuses come from these runs. Every testbench run named above passes on
the RTL and on the synthesized and final netlists of both levels in the
sign-off runs part-13 and top-21 (commit ``739a161``). The message and
pipeline models pass in every design configuration, and their broken
variants without the advance hold, the one-``oy`` frame rule, the stamp
drain, the clear wait, the blanking, forwarding and the slot rule each fail
(Elver-TRM Protocol Models, section 5). The read path of R9 and the
read-merge-write path of R10 meet timing in the routed partition of run
part-13, whose worst setup slack at the slow corner, 0.702 ns, is on the
reset's recovery.

The testbench runs were not run against designs without each fix, so their
claim to fail without it rests on the models' broken variants and on the
reasoning in each row. The mid-row commit of C4 is exercised, but a design
without blanking was not built to show the run failing.

2. Findings from layout
=======================

The sign-off runs of the routed top found three faults of the plan that the
review had not. Each changed the plan, and the changes were not put through
the review. They are listed in the following table, with the check of the
sign-off command that covers each.

===  ========================================  ========  ==============================  ==============================  =======
ID   Failing case                              Severity  Fix                             Test or run                     Status
===  ========================================  ========  ==============================  ==============================  =======
L1   A net between the strips runs 3.3 mm      serious   The margins north and south of  Sign-off ``electrical``,        passed
     through the horizontal channel, where               the array keep rows for         slew and capacitance at every
     no cell may stand. Extracted, its far               repeaters, one every 750 um on  corner and in both modes.
     end switches in up to 5.24 ns against               every net between the strips
     2.5 ns, and the east partitions'                    and to a test edge, and the
     credit outputs drive 537 fF against                 north partitions are mirrored
     300 fF.                                             so that their test edges face
                                                         the north margin. Credit and
                                                         BIST result outputs are sized
                                                         for 0.75 pF.

L2   The east partitions' clock crosses the    serious   The partition's feedthrough     Sign-off ``slack``, hold at     met
     channels and arrives up to 0.13 ns                  inputs keep 0.2 ns of hold for  the fast corner in both modes.
     after the west partitions' at the fast              a neighbour whose clock runs
     corner, and the wires between                       late.
     neighbours hold no cell, so three paths
     from a west partition to its neighbour
     miss hold by 0.019 ns.

L3   ``scan_en`` has a 4.8 ns budget at        minor     Both test enables are held at   Sign-off ``slack``, setup in    met
     103 MHz in functional timing and reaches            0 in functional timing, and     both modes.
     all four partitions and the top's scan              ``scan_en`` is timed in shift
     flip-flops from the south edge, which               mode at the shift clock.
     misses setup by 0.587 ns.
===  ========================================  ========  ==============================  ==============================  =======

A serious finding here is one that breaks a limit of the specification, and
a minor one a budget that the mode does not need. The statuses come from
the top's whole sign-off run top-21, repeated with ``--record`` on the same
build (SIGNOFF PASS): no pin over its slew or capacitance limit at any
corner, hold +0.163 ns and setup +0.250 ns.

3. Review of the changed architecture
=====================================

The changed architecture was reviewed by a reviewer with no part in the
design, from the requirements, the Elver-TRM Specification and the Elver-TRM
Interface Specification alone. The review worked concrete cases through
them, was limited to about ten minutes and reported at most five serious
faults. Each finding was then checked against the RTL and the testbench. The RTL is frozen, and every finding held as a
fault of the documents rather than of the RTL, so every fix is a correction
of the two specifications. The findings are listed in the following table.

The status is "fixed in text" where the specifications now state what the
RTL does, "open" where the failing case or a run needed to close the finding
is not yet in the testbench, and "passed" only where a named run covers the
case and passes. The runs named below are those of the sign-off runs part-13
and top-21 (commit ``739a161``).

===  ========================================  ========  ==============================  ==============================  =============
ID   Failing case                              Severity  Fix                             Test or run                     Status
===  ========================================  ========  ==============================  ==============================  =============
S1   A request is accepted and the core        serious   Text. Decision (c) and          ``test=reset_core`` ends with   passed
     acknowledges it at core edge ``t``.                 sections 3.5, 4 and 6 of the    a core reset about 100 ns
     ``rst_core_n`` is asserted at ``t + 6``,            Interface Specification now     after a request is taken,
     before the first word reaches the FIFO.             say that a request is held      after the acknowledge and
     The display side ends the frame with no             until the core acknowledges     before the first beat, and
     beat and no ``pix_sof``, and                        it, also across a core reset.   checks that the frame ends
     ``pix_frame_ready`` rises again after               An acknowledged frame that a    with no beat and no
     the plane clear. The RTL does what                  core reset aborts may end with  ``pix_sof`` and that the next
     section 6 of the Interface Specification            no beat and no ``pix_sof``,     request is served (runs
     says (any frame aborts), but decision               and the compositor must         part-17 and top-27, both
     (c) and sections 3.5 and 4 said the                 request again when              releases).
     request is never lost and is served                 ``pix_frame_ready`` rises       ``bench-ack-reset-fails``
     after the clear, so a compositor built              after the clear.                moves the reset before the
     on them waits for a frame that never                                                acknowledge and fails.
     comes.

S2   Epoch 10, trail length 12, and pixels P   serious   Text. Section 4 of the          ``test=epochs`` shows codes     fixed in text
     (world row 0) and Q (world row 500) at              Interface Specification gives   hidden at trail length 0 again
     age 7. The trail length is set to 4, so             the outcome as order free per   at 12 when no sweep or readout
     both are shown empty, and the advance to            word. A pixel hidden by a       has written their words back,
     epoch 11 starts a sweep under 4. When               shorter trail length is shown   and passes in run top-21. The
     the sweep has passed P but not Q, the               again after the length is       testbench changes the trail
     trail length is set back to 12. P was               raised unless a sweep or        length only between sweeps
     written back as empty, but Q is shown at            readout request issued under    (Verification Plan, section
     age 8, so swept and unswept rows differ.            the shorter length wrote its    6), so a change during a sweep
     The documents gave no outcome for this.             word back as empty in between.  is not tested.

S3   In standby with every clock gate closed,  serious   Text. Section 8.4 of the        ``test=standby`` sends row      fixed in text
     the top loads a stamp for ``u_part1``               Interface Specification gives   clears and table writes to
     into the ``thru_`` channel of                       the wake terms of every         ``u_part1`` and ``u_part3``
     ``u_part0`` at edge ``t``. ``u_part0``              partition as the RTL sets       while the gates are closed
     captures it at ``t + 1``, and                       them, and section 6.4 of the    between packets, and passes in
     ``u_part1`` then needs ``wake``, for                Specification the reason for    run top-21. No assertion
     which the documents gave no rule. A                 the east partitions' term.      checks that every request
     model built from them drops the request,                                            meets an edge of the gated
     its credit never returns and the next                                               clock.
     commit waits for ever. The RTL holds
     ``wake`` of ``u_part1`` and ``u_part3``
     while any credit or reorder slot of that
     partition is outstanding.

S4   Standby counts sweeps and clears, but no  serious   Text. Section 8.3 of the        ``check-standby-sweep`` on      limit met at
     rate of epoch advances or crossings was             Specification gives the         ``test=standby_sweep``: one     the stated
     given. With advances back to back, each             standby workload of the         sweep takes 2.535 uJ, so one    epoch period,
     partition runs 4,096 sweep requests at              testbench's ``standby`` run     advance every 2.5 s gives       broken at the
     one every second cycle without pause,               (minimum tick, 65,535/65,536    11.38%, and advances back to    fastest rate
     and standby power approaches the                    pixel per tick on both axes, a  back give 114.3% against 15%
     partitions' share of full load, far                 table write every 2,000         (run top-28, Elver-TRM
     above 15%. The ratio of 5 to 8% was an              cycles, no advance), and the    Standby and Latency Figures,
     estimate without a workload.                        epoch period that standby       section 2.5). The
                                                         assumes (2.5 s, one antenna     limit holds for advances at
                                                         revolution). The ratio at the   least 2.27 ms apart.
                                                         fastest advance rate is given
                                                         beside it and breaks the
                                                         limit.

M1   ``has_credit`` comes from the registered  minor     Text. Sections 2.2, 2.3, 3.6    ``FIGURE clear_cycles`` of      fixed in text
     credit count, so the credit loop of                 and 4.1 of the Specification    ``test=scroll`` gives 256 for
     ``u_part1`` and ``u_part3`` is five                 give the figures of the RTL.    word column 0, in the west
     cycles, and their four maintenance                  Section 3.2 derives about 400   partitions. A clear of an odd
     credits allow four requests in five                 cycles for the longest commit   ``w`` is not measured.
     cycles. A column clear of an odd ``w``              sequence, against the bound of
     takes about 320 cycles instead of 256,              1,500.
     and the plane clear about 5,120 instead
     of about 4,100.

M2   Section 2.3 of the Specification gave     minor     Text. Both specifications give  None needed. The text now       fixed in text
     the sweep the order A A B B, while the              the bank order and the grant    matches the RTL.
     RTL sends each partition one sweep                  rule of the RTL, and so does
     request every second cycle in bank order            the table of section 4 of the
     0, 1, 2, 3. Section 3.4 of the                      Interface Specification.
     Specification held an advance until the
     sweep had written its last word, and the
     Interface Specification until every
     sweep request had been granted, which is
     what the RTL does.

M3   Blanking started "from the fourth cycle   minor     Text. Section 3.5 of the        ``test=scroll``, with commits   fixed in text
     after the commit" with no commit edge               Interface Specification         in mid-row (row C4), passes in
     defined, and a new stamp was said to be             defines ``C``, gives both       run top-21. The margin of five
     read "at the earliest three cycles                  edges, covers both lines of a   cycles is not measured.
     later". With forwarding, a readout                  two-axis commit and the tail
     granted one cycle after the stamp                   of the previous row in the
     returns the new code. Taking ``C`` as               reorder buffer, and states
     the edge that changes the offset,                   which words may show the old
     blanking starts with the FIFO write at              code or empty.
     ``C + 5`` and such a word reaches the
     FIFO at ``C + 10`` at the earliest.

M4   Blanked pixels take a copy of intensity   minor     Text. Section 4 of the          Not in the testbench.           fixed in text
     entry 0 that changes when the table                 Interface Specification gives
     write is decoded. A word issued before a            the outcome as order free for
     write to entry 0 and written to the FIFO            blanked pixels.
     after it shows its blanked pixels with
     the new value and its other pixels with
     the old table, against "applies to words
     issued after the write".

M5   ``pix_frame_ready`` learns of             minor     Text. Sections 3.5, 4 and 5 of  The testbench checks            fixed in text
     ``bist_en`` through two core edges and a            the Interface Specification     ``pix_frame_ready`` low from 8
     two-stage display synchronizer, so a                give the window, its outcome    display clocks after
     request can still be accepted about four            (the request is served before   ``bist_en`` rises
     display clocks after ``bist_en`` rises,             the test or after the plane     (Verification Plan, section
     where the text said none is. Entry waits            clear) and the unbounded        6), but ``test=bist`` places
     for a running frame, so ``bist_ready``              entry, and sections 9.2 and 10  no request in the window.
     has no upper bound while ``pix_ready``              (g) of the Specification the
     is held low.                                        unbounded entry.
===  ========================================  ========  ==============================  ==============================  =============

The review also checked the following and found them sound:

* The commit drain does not deadlock with a held advance.
* The readout drain before an advance pauses issue for about 6 core cycles,
  which the 16 reorder slots and the 4 FIFO entries cover without loss of
  frame time.
* The blanking margin, as given in M3.
* The sweep pacing does not starve stamps. A stream of stamps to one bank
  drops from one grant in two cycles to one in four.
* The margins of 10 rows on each side, with 3 rows of repeaters beyond 25 um
  of the partitions.
* The outlines and the latency tables.

Neither specification gave the depth of the asynchronous FIFO, which the RTL
fixes at 4 entries. Section 3.5 of the Elver-TRM Specification now gives
it.

4. Review of release 1.1's ECO
==============================

Release 1.1's change to the partition's arbiter (Elver-TRM Specification,
section 11) was reviewed by a reviewer with no part in it, from the
requirements, both specifications, the RTL patch and the ECO script. The
review worked concrete cases through ordinary traffic, a sweep with a frame
and a commit, resets and memory test, and the budgets, was limited to about
ten minutes and reported one serious fault. The findings are listed in the
following table.

===  ========================================  ========  ==============================  ==============================  =============
ID   Failing case                              Severity  Fix                             Test or run                     Status
===  ========================================  ========  ==============================  ==============================  =============
R1   The first form of the rule held readout   serious   The rule holds readout and      ``turn_stamp`` passes at 3      fixed for
     and maintenance while ``stamp_waited``              maintenance only while the      and fails at 2, and the bench   idle slots;
     was set, also while the slot rule held              waiting stamp is eligible       case ``latency_wait`` gives 9   readout delay
     the stamp. A maintenance grant to bank 0            (``stamp_turn``). The stamp's   edges (part-17, top-27). With   under stamps
     passes over a stamp to bank 0, which is             bound stays three cycles, and   the sweep alone the readout     unbounded in
     granted next, and a second maintenance              a cycle in which the slot rule  delay is 2 and 3                the model
     grant to bank 1 passes over the next                holds the stamp is left to the  (``turn_sweep_row``,
     stamp; that stamp is then blocked for               other heads.                    ``turn_sweep``). With stamps
     two cycles, in which nothing is granted,                                            the model finds no readout
     and a readout head to bank 0 waits 6                                                delay bound
     cycles (release 1.0: 2). The last of                                                (``turn_readout_limit``), so
     four readout words at a frame start                                                 the frame-start margin of
     waited 13, beyond the delays of section                                             section 3.5 of the
     3.5 of the Specification and the margins                                            Specification rests on the
     derived from them.                                                                  testbench: largest delay 3
                                                                                         (``bench-readout-delay``).

R2   ``make -C model check`` ran the pipeline  minor     The model's constant for the    ``make -C model check-turn``    passed
     model with release 1.0's arbiter only,              rule (``STAMP_TURN``) is set    runs release 1.1's
     so release 1.1's arbiter was not model              in release 1.1's runs.          configurations (551 s), and
     checked.                                                                            ``check-worst`` its bounds.

R3   The ECO script keeps on the register's    minor     None needed for release 1.0's   ``rtl`` and ``equiv`` of the    passed
     output every load whose fan-out reaches             netlist, whose arbiter loads    partition's sign-off prove the
     the clock gate. A cell shared by the                are direct. The equivalence     ECO's netlist equal to the
     busy term and the arbiter would be left             checks would fail on such a     patched RTL.
     ungated, which only the equivalence                 netlist.
     checks would show.

R4   With the first form, a sweep under a      minor     The second form leaves no       ``collide`` passes on release   fixed
     burst of stamps into one bank took                  slot idle that another head     1.1 with its plan of 4 cycles
     15,648 cycles, and section 8.3 of the               could take.                     per repeated stamp; its sweep
     Specification gives about 8,200.                                                    takes 8,636 cycles (release
                                                                                         1.0: 8,521; Verification
                                                                                         Plan, section 3.7).
===  ========================================  ========  ==============================  ==============================  =============

The review found no fault in these cases: without contention
``stamp_waited`` stays 0, so the latencies stay 7 and 8; clears start only
after the commit has drained every stamp, so ``stamp_waited`` is 0 through
every clear and the commit sequence keeps its estimate of about 400 cycles;
a core reset clears the register with the queues, and with
``stamp_waited`` set the stamp head is still valid, so the partition's
clock gate never stops with it set; the new register's setup slack is
3.95 ns and its scan paths hold by 0.186 ns or more; and the three gates of
the first form computed the patched logic, with the busy term of the clock
enable left on the queues' own outputs.

5. Review of release 1.2's top floorplan
========================================

Release 1.2's top floorplan (Elver-TRM Specification, sections 7.1 to 7.5)
was reviewed by a reviewer with no part in it, from the requirements, those
sections and the scripts of ``flow/trm_top_1_2``. The review worked
concrete cases through the data flow from the west pins to each partition
and on to the east pins, the test and memory test nets, the clock
insertion and the channels, and the budgets, read plan-31's routed DEF and
reports for figures, was limited to about ten minutes and reported four
serious faults. The findings are listed in the following table, with the
runs that were made for them.

===  ========================================  ========  ==============================  ==============================  =============
ID   Failing case                              Severity  Fix                             Test or run                     Status
===  ========================================  ========  ==============================  ==============================  =============
F1   The east partitions' clocks do not cross  serious   Section 7.1 now gives the real  check-flat-timing and           open: slews
     the channels as section 7.1 of the                  paths and slews. Plan-32 let    check-clock-insertion time      kept
     Specification said. Held to Metal4 and              both nets take Metal3 through   both levels' netlists with
     above as long nets, they find the                   the channel: u_part3_clock      their SPEF, so the partitions'
     horizontal channel's Metal5 taken by the            then crossed it (2.32 mm, 0.29  trees see these slews. Release
     nets between the fences, and go round               ns), u_part1_clock still went   run top-30.
     through a margin: u_part1_clock is 2.89             round, and a net between the
     mm long through the north margin and                fences rose to 2.533 ns
     u_part3_clock 2.97 mm through the south             against its slew limit of
     one. The slew at their clk_core pins is             2.507 ns (F4). The change was
     0.40 and 0.45 ns at the slow corner,                taken back.
     against 0.33 and 0.30 ns in release 1.1
     and under 0.09 ns at the west
     partitions. Sign-off's clock checks
     measure registers' clock pins, not a
     partition's.

F2   The ingress strip's Metal2 share of 0.33  serious   Section 7.5 now rests the       make top-grt-overflow and the   passed; small
     was justified by the strip's mean                   share on detailed routes        detailed route of the release   margin, open
     utilization of 39.7%. In plan-31's final            without violation, not on the   run top-30.
     placement the ingress logic fills the               mean. Plan-31's global route
     rows between the pin bands at 63 to 76%             was routed in detail with the
     by 100 um band from 0.4 to 1.6 mm, where            router's seeds 1, 2 and 3 and
     the request buses run, and leaves 0.1 to            with 8 threads, all without
     0.4 mm and 1.6 to 1.95 mm nearly empty.             violation. Placed at a target
     The global router's tightest area is                density of 0.69 the floorplan
     there, at (86.4, 1,123) um, 117% of what            stayed inside capacity, and at
     detailed routing can fill.                          0.67 it ended 4 tracks over at
                                                         the south end of the ingress
                                                         strip.

F3   The egress strip starts at 59.5% and      serious   Section 7.5 gives the cause:    Detailed route of the release   passed
     ends placement at 66.0% on average and              the egress strip's overflow,    run top-30 with Metal4 at
     70 to 84% by 100 um band from 0.2 to 1.8            with no cell pin on the layer   0.00, and make
     mm (plan-31). With release 1.0's Metal4             to lose access. The top's       top-grt-overflow.
     share of 0.15 there, the route ended one            starting utilization is 53.9%
     track over on u_reorder nets (plan-29               over both strips, as section
     and plan-30), and Metal4 was then set to            7.4 defines it, and the split
     0.00 on the whole die. 'No cell pin' was            between the strips is the
     true in release 1.0 as well, so it is               floorplan's (section 7.3).
     not the reason for the change.

F4   The 42 nets between the fences cross the  serious   None in release 1.2: 16x        Sign-off electrical of the      met; 43 ps
     horizontal channel, 3.3 mm on Metal5,               repeaters did not fit the       release run top-30, slew at     margin, open
     from one 8x repeater each, and repair               fences and the margins have no  every corner and in both
     may not touch them. In plan-31 the worst            tracks for these nets           modes.
     (step_y_east[0]) switches in 2.464 ns               (Elver-TRM Top Floorplan
     against the limit of 2.507 ns at the                Study, section 4.2). Section
     slow corner, 43 ps of margin, and                   7.1 says that any change to
     plan-32's change of the channel's use               the fences or to the channel
     took row_view_east[2] to 2.533 ns.                  must be judged by sign-off's
                                                         electrical check.

F5   Section 7.5 gave Metal2 0.65 in the       minor     Section 7.5 explains that 0.66  Release run top-30's log of     fixed
     egress strip while fastroute.tcl sets               of a gcell leaves the 5 of 15   the global route.
     0.66, and the router's log of plan-29 to            tracks that 0.65 of the layer
     plan-31 still named Metal4 as derated               left. The message was
     east of the ingress column.                         corrected, with no change to
                                                         the layout.

F6   The ports stand at release 1.0's places,  minor     None needed: the ports are      Sign-off frozen (ports, pins,   accepted
     and the array moved 21.60 um east, so               frozen against release 1.1,     pin order, outline) and slack
     the scan ports of the south partitions              and the nets are short.         in the release run top-30.
     stand that much further from their pins.
===  ========================================  ========  ==============================  ==============================  =============

The review also noted two paths that pass without a fault: the north
partitions' test nets through the vertical channel, whose worst path
(``scan_in[0]`` to ``u_part0``) keeps 1.224 ns of setup and is the top's
worst in plan-31, and the paths between neighbouring partitions across the
vertical channel, whose worst hold at the fast corner is 0.269 ns and rests
on the clock tree, because no cell can stand there (finding L2).

6. Review of release 1.3's transition limits and plans
======================================================

The transition limits of release 1.3 and their derivation (Elver-TRM
Specification, section 8.5), the plan for the nets across the array and the
partitions' clocks at the top, and the plan for the partition's buffer trees
were reviewed before the first layout by a reviewer with no part in them.
The review worked concrete cases in that order, read release 1.2's routed
top, flow SPEF and partition netlist and the slow-corner Liberty for
figures, was limited to about ten minutes and stopped at five serious
faults. The findings are listed in the following table, with the runs that
cover them.

===  ========================================  ========  ==============================  ==============================  =============
ID   Failing case                              Severity  Fix                             Test or run                     Status
===  ========================================  ========  ==============================  ==============================  =============
R1   The plan drove the 42 nets between the    serious   The drivers stand in a column   Cells sent to their strip       passed: 184
     fences from 16x buffers at the channel              just outside each fence,        after global placement, make    cells moved
     mouth with a 0.6 um wide, double-spaced             placed and fixed after global   top-grt-overflow, the detailed  as in release
     rule. Each fence is 19.20 um wide and               placement, so that placement    route and sign-off's            1.2, 0 tracks
     sized for its registers at half density,            equals release 1.2's. Width     electrical check on the 42      over, 0
     so 21 more 16x cells take the west fence            buys nothing at sign-off,       nets.                           violations,
     from 49% to 74%, as in plan-26. At two              whose extraction takes each                                     0.964 ns
     tracks a net the 42 nets need 84 of the             layer's own width for                                           worst
     79 tracks that Metal3 and Metal5 leave              resistance, so the nets get
     in the horizontal channel after                     twice the spacing, in detailed
     derating.                                           routing only, and global
                                                         routing keeps back a third of
                                                         Metal3 and Metal5 over the
                                                         channel rows (Specification,
                                                         sections 7.1 and 7.5).

R2   The 33 nets through the vertical channel  serious   A 16x length repeater at each   Sign-off's electrical check at  passed: under
     run about 1,970 um with no cell, 32 of              mouth. A rule of twice the      every corner and in both        0.7 ns
     them from 4x repeaters, and were left               width on these nets took two    modes.
     out of the plan. lane_repeater_95_out               TopMetal1 tracks each and
     reads about 0.92 ns in the flow and 1.45            overflowed the channel by 716
     ns at sign-off, and 18 of the 33 exceed             tracks.
     1.0 ns at sign-off while none does in
     the flow, so repair never sees them.

R3   The flow repaired to the same 1.0 ns and  serious   Both levels' flows repair 40%   Sign-off's electrical check at  passed: no
     0.30 ns as sign-off, while sign-off                 under the limits, and the       every corner of both levels.    pin over at
     reads long wires up to 1.64 times slower            project's corner SPEFs, views                                   either level
     than the flow (1.50 against 2.46 ns on              and flat checks take OpenRCX's
     one net of release 1.2). The 26% that               extraction on the kit's rules,
     the derivation left was the distance to             as sign-off does.
     the tables' 1.263 ns point, not to the
     limit.

R4   Only the partitions' clock pins at the    serious   A flat check of both levels     The check on release 1.2, on    passed:
     slow corner were to be measured, while              reads the slew at every pin of  release 1.3 and on its bad      release 1.3
     the clock limit binds every clock pin at            every clock network at every    input.                          0.278 ns
     every corner and in both modes: the                 corner and in both modes and                                    after the
     branch repeaters, the partition's root              fails over 0.30 ns (make                                        ECO's clock
     gate, the macros' clock pins.                       check-clock-slew).                                              buffers,
                                                                                                                         release 1.2
                                                                                                                         fails (0.361
                                                                                                                         ns)

R5   The chain check counts every non-clock    serious   Setup repair only sizes cells   make part13-depth on release    passed: 4
     net, but the trees are built only for               and swaps pins, hold cells      1.3's partition, and            levels;
     nets of more than 8 loads, while repair             stand at capture pins, and the  part13-depth-fails on release   release 1.1
     and hold fixing string chains on small              check's rules are written into  1.1's.                          fails at 13
     nets too. In release 1.1's partition                the script: an inverter pair
     u_bist.bist_data_reg[5] (3 loads) passes            counts as one level, a hold
     nine stages, a hold cell among them, and            cell at a capture pin and a
     the deepest chains are 13 stages                    named length repeater as none.
     (rebuffer5116, rebuffer2880).

R6   The derivation called the flip-flops'     minor     Section 8.5 of the              Text of the Specification.      fixed
     setup and hold tables dense below 0.33              Specification gives the
     ns, but they have four points (0.019,               four-point axis of those
     0.516, 1.263, 2.507 ns).                            tables.

R7   Balancing the partitions' clock branches  minor     Each trunk splits in its        make top-partition-clocks at    passed:
     by stage count leaves a spread of 0.15              margin halfway between the      every corner and                spread 0.041
     to 0.24 ns at the slow corner between               west and east pins, so that     check-flat-timing at the fast   ns slow,
     east branches of about 3.05 mm and west             every pin has seven 16x stages  corner.                         0.015 ns
     ones of 0.6 to 0.73 mm, against the 0.2             and about the same wire                                         fast; flat
     ns of hold that the partition's SDC                 (Specification, section 6.5).                                   hold +0.076
     leaves on the feedthrough inputs.                                                                                   ns

R8   Two buffer levels serve 512 loads and     minor     The figures are corrected, and  make part13-depth.              fixed
     three serve 4,096, one fewer than the               a load beyond 800 um of its
     plan gave. The top level of a tree over             tree gets a named length
     the whole partition spans about 1.5 mm.             repeater.

R9   The macro outputs need no listing:        minor     No slew listing. The            Sign-off's electrical check of  passed
     A_DOUT switches in 0.234 ns at its 0.064            capacitance listing of A_DOUT   the partition.
     pF limit.                                           stays, for its Liberty's unit.
===  ========================================  ========  ==============================  ==============================  =============

The findings were taken into the plan before the first layout of release
1.3. The status column gives the figures of release 1.3's release run.

7. Review of release 1.4's signal-integrity method and plans
=============================================================

The signal-integrity method of release 1.4 (Elver-TRM Specification,
section 8.6, as first drafted) and the plans for the top and the partition
were reviewed before the first layout by a reviewer with no part in them.
The review worked concrete cases in this order: where the glitch bound or
the timing run is not an upper bound, the fixes against the routing
capacity of the margins and channels, and the budgets. It read release
1.3's routed top and extraction, the kit's extraction rules and Liberty,
and the first crosstalk-aware timing reports, was limited to about ten
minutes and stopped at five serious faults. The findings are listed in the
following table, with the runs that cover them.

===  ========================================  ========  ==============================  ==============================  =============
ID   Failing case                              Severity  Fix                             Test or run                     Status
===  ========================================  ========  ==============================  ==============================  =============
R1   The top's fixes were sized on release     serious   The bound is the largest        make top-glitch on release      open: 431 top
     1.3's single-pole bound, while the                  window integral of each         1.3's top at three corners,     nets and 4,732
     drafted Devgan metric gives                         aggressor's step response over  then on each fixed copy.        of the
     length_repeater_162_out (1,524.5 um,                its edge length, still an                                       partition's
     331 fF coupled, 2.40 kOhm) about 3.6                upper bound and bounded by                                      over (worst
     VDD. Wire spacing alone cannot bring                VDD per aggressor. Spacing,                                     1.29 and 1.10
     1.5 mm lanes under 30%.                             stronger drivers and shields                                    VDD); trials
                                                         were judged on it.                                              in the run
                                                                                                                         record

R2   The folded coupling took the far-row      serious   One neighbour's part is         top-glitch-fails and            passed: the
     fringe as ground, which understates a               fringe(s) minus the fringe at   part-glitch-fails (a lane at    folded lane
     neighbour at 0.42 um by up to 0.024                 the least spacing, the most     0.42 um beside a passing        takes net5524
     fF/um on Metal3, and the timing run                 shielded ground part. The       victim). Timing: listed as a    from 0.291 to
     sees no folded neighbour on either                  timing run's blindness to       weakness.                       0.741 of VDD;
     edge. SRAM outputs switch between 30%               folded neighbours and the                                       timing
     and 70% with a derate of 0.5.                       SRAM edges' threshold factor                                    weakness open
                                                         are listed.

R3   The hold ECO's margin rested on table     serious   Each round times the ECO'd      make part14-views and           passed:
     delays, while the early-edge reading                level with crosstalk again,     make si-timing                  partition
     takes most of a delay cell's delay:                 and the cells were chosen from  TOP_RELEASE=1.4.                +0.010 ns,
     the path from u_bank2.read_data[7] to               the gains measured in a first   make spice-hold.                flat +0.011
     u_bank3's A_DIN[7] loses 0.037 ns over              round (0.011, 0.048, 0.152 ns                                   ns with
     five gates.                                         for dlygate4sd1_1, sd2_1,                                       crosstalk;
                                                         sd3_1).                                                         circuit
                                                                                                                         simulation:
                                                                                                                         7 paths
                                                                                                                         conservative

R4   Spacing in units off the track grid: the  serious   Spacing is given in tracks.     Trial on a copy of the top:     open: three
     nets between the fences already sit at              Shields or a layer change are   337 margin nets at three        times the
     0.64 um (two tracks), and three tracks              the only fixes left for the     times the spacing, then         spacing left
     for 42 nets need 126 of the 76 tracks               margins, and they do not fit    make top-glitch.                1,859 tracks
     that the channel leaves after its                   the capacity of release 1.2's                                   over and 416
     derating. The south margin's entry                  floorplan, which release 1.4                                    nets over the
     already uses 114 Metal3 and Metal5                  keeps.                                                          limit
     tracks.

R5   The ECO list and setup budget came from   serious   Each round lists the pins of    si_hold_rounds.sh and make      passed: setup
     the partition alone, while flat hold                the partition alone and of all  si-flat-timing, setup at slow   +0.180 ns
     failed at 2,193 endpoints and flat                  four flat copies, and the       and hold at fast.               alone, +0.046
     setup is +0.050 ns. The new cells go                rounds end when neither has a                                   ns flat; ECO
     into the band under the SRAMs' pins,                pin under 0.01 ns. The cells                                    route 33
     which overflows already.                            stand a quarter of the way                                      tracks over
                                                         from pin to driver.                                             (open)
===  ========================================  ========  ==============================  ==============================  =============

The findings were taken into the method and the plans before the first
layout of release 1.4. The status column gives the working build's figures
of release 1.4, whose layouts its release run rebuilds.
