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
