.. ===========================================================================
.. release_1_6.rst
.. Release 1.6 runs top-39 to top-43, part-26 to part-32 and top-44 to top-48
.. ===========================================================================

===================================================
Release 1.6: the link's reset crossings, held beat
===================================================

1. Changes
==========

Release 1.6 mends two faults of the display link's handling of a reset in
the top's RTL and lays the top out again. The partition is release 1.4's,
and its layout and views are unchanged.

* Release 1.5 cleared a notice of each reset asynchronously in the other
  domain's side of the link, and the notice was part of that side's
  ``link_up``. Its fall reached, at any moment of the receiving clock, the
  serializer's output register, read pointer and row position,
  ``frame_active``, ``pix_frame_ready`` and the serializer's clock gate
  enable on the display side, and ``frame_start`` (so ``frame_ack``,
  ``frame_launched`` and ``frame_start_east``), ``link_up_east``, the
  FIFO's flush and the reorder buffer's clock gate enable on the core
  side. Registers that took the fall on different edges could present the
  beat just taken once more after a core reset, or leave
  ``frame_launched`` set with no frame started after a display reset in
  the core cycle of a frame start, after which the link never came up.
  The notices are removed, so each side's ``link_up`` is made from
  registers of its own clock alone, as in release 1.4. Both FIFO pointer
  synchronizers get a third stage (``write_gray_sync`` and
  ``read_gray_sync``), so the link falls no later than a pointer that the
  same reset cleared arrives, even when a handshake synchronizer settles
  an edge late. This keeps release 1.5's mend of the stale beat.
* The serializer kept the end-of-frame flag of a beat held on
  ``pix_valid`` through a core reset. When the compositor took that beat
  after the next frame had been requested and started, the display side
  ended the new frame after its first beat, raised ``pix_frame_ready`` and
  loaded no further beat, and the core waited for FIFO space for good. The
  flag is now cleared while the link is down. The beat's data and
  ``pix_sof`` stay as they were until it is taken. No other state of the
  output register outlives the link: ``frame_active`` and the read pointer
  clear with it, and the clock gate stays open while a beat is held.

After a core reset the display side now learns of the reset through its
synchronizers and can load beats of the aborted frame at the first two
display edges, or three when a synchronizer settles late (Interface
Specification, section 6). The change to ``rtl/`` is kept as
``eco/trm_top_link_reset.patch``, and ``make release-1.5-src`` builds
release 1.5's RTL for the tests that must fail on it.

2. Tests
========

The Verification Plan, sections 3.9 to 3.11, describes the cases and the
bound modules. The following table gives the targets and their results on
release 1.6's RTL (``rtl/``) and on release 1.5's.

=============================== =============================================== ==================
Target                          Release 1.5                                     Release 1.6
=============================== =============================================== ==================
``bench-reset-notice``          "beat taken twice: a transfer with no load      pass, 4 runs, no
(``-1.5`` on release 1.5)       since the one before (frame 1, view row 2,      change of
                                beat 44)" at each of the six core resets;       ``link_up``
                                "link hang: 101 display clocks after a display  between edges,
                                reset ended" after the display reset that fell  no split
                                with ``frame_start`` high; ``link_up`` turned
                                between edges in both domains
``bench-held-beat``             "frame after the held beat stopped after 1 of   pass, 8 of 8
(``-1.5`` on release 1.5)       65536 beats, pix_frame_ready 1", at reorder     rounds at depth
                                depths 4 and 2                                  4 and 2
``bench-fifo-crossing``         not run (release 1.4's target below)            pass, 12 runs
``bench-reorder-depth``         65,536 display clocks at depths 4 and 2         65,536 at 4 and 2
=============================== =============================================== ==================

Without the split module release 1.5 passes both reset notice cases,
because the simulator takes every change at one edge. On release 1.6's RTL
beats are loaded after a core reset at the first two display edges, or up
to the third with the link lag, so the monitor's window of three is met at
its limit under the lag. ``bench-fifo-crossing-1.4`` still fails on release
1.4's RTL for its three faults; under the new window rule the stale beat is
loaded at the third edge, and the bench reports it as the ``pix_sof`` of a
frame that was not requested instead of a beat past the window.

The stamp wait of the sign-off bench's ``latency_wait`` case is 10 core
cycles, one more than release 1.5's 9, within the 16 of the Protocol
Models, decision 7. Release 1.5's RTL with release 1.6's
``trm_top_fifo_write.sv`` alone, whose read pointer synchronizer has the
third stage, gives 10 as well, so the core side's later view of free FIFO
space moves the readout against the stamps. Stamp latency, readout latency
and the frame length are unchanged.

3. Reset crossing
=================

``check-reset-crossing`` times each reset port at the slow corner through
the registers' asynchronous clear to the other domain's link handshake and
pointer first stages. On top-43:

================= ========== ================= ================ ============
Reset             Receiving  Handshakes latest Pointer latest   Bound
================= ========== ================= ================ ============
``rst_core_n``    clk_disp   9.007 ns          9.315 ns         14.384 ns
``rst_disp_n``    clk_core   2.787 ns          2.686 ns         8.708 ns
================= ========== ================= ================ ============

The core reset travels from its synchronizer at the west edge to the
egress strip, where the handshake and pointer registers stand within
150 um of each other. A window of 14 ns must fail, and does.

4. Layout of the top
====================

Synthesis of ``rtl/`` gives the top 10,869 cells (sign-off's
``synth_cells``), 26 more than release 1.5's (synth-top-6). The top is laid
out with release 1.5's settings and ECO stages on release 1.2's floorplan.
The first layouts showed six faults, each mended in the flow:

=========== ============================================================= ===================================================
Run         Fault                                                         Mend
=========== ============================================================= ===================================================
top-39      The route after timing repair ended 1 track over, vertical,   ``INGRESS_METAL2`` gives the ingress strip a Metal2
            at (50.4, 684.0) um, seven gcells into the ingress strip      share of 0.30 in release 1.6 (0.33 before)
top-39      Scan chain 9 ended on ``g_write_sync[0].u_sync.q``, the       ``SCAN_INNER_STAGES`` names the pointer
            second of three stages, which sign-off's ``crossings`` fails  synchronizers' second stages, which end no chain
top-39      ``u_reorder_gate.u_cell/SCE`` at 1.000194 ns against 1.0 in   The crosstalk setup stage sizes the test enable
            sign-off's ``electrical``: a ``buf_1`` drives five clock      tree's buffers to 0.90 ns with ``test_mode`` free
            gates' test enables 700 um apart, and the flow, which holds   (``fanout2999`` to ``buf_2``, 0.479 ns)
            ``test_mode`` at 0, never saw it
top-40      ``clkbuf_2_0_0_clk_core/A`` at 0.359 ns against 0.30: a       The clock repeater stage sizes such ``buf_8``
            ``buf_8`` drives 2 mm of clock wire along the south margin,   drivers to ``buf_16`` first (two of them), then
            and release 1.3's ECO sizes clock buffers only up to          adds repeaters (two); 0.228 ns
            ``buf_8``
top-40      Crosstalk setup -0.058 ns at the top and -0.212 ns flat at    The ECO now searches each end's factor until it
            ``pix_data[21]``: the setup ECO derated the flat ends'        reads the flat slack, and takes an end's worst
            cells with ``set_timing_derate``, which replaces the          path when it lies in two path groups
            router's crosstalk factor on them, so it read those paths
            0.15 ns faster than without the derate
top-41,     Flat crosstalk setup -0.001 ns, then -0.087 ns at             A second pass of the ECO after the hold rounds
top-42      ``scan_out[1]`` after the ECO at 0.05 and at 0.10 ns: the     (``top-eco-final``, 0.05 ns) sizes
            rounds and the rerouted nets move the coupling of the 3 mm    ``rebuffer5564`` to ``inv_16``
            path from ``u_part0``'s scan output round the west margin
=========== ============================================================= ===================================================

The first setup pass runs at a margin of 0.10 ns in release 1.6. Top-41
and top-42 were timed by the project's checks only, and top-39's sign-off
was stopped once its faults were known. Top-40's flat hold in shift mode
was not read, because its session stopped on a driver without parasitics.
The figures of each working run follow.

=========================================== ============ ============ ============ ============ ============
Figure                                      top-39       top-40       top-41       top-42       top-43
=========================================== ============ ============ ============ ============ ============
Overflow, route after timing repair         1 track      0            0            0            0
Setup / hold at sign-off                    stopped      +0.907 /     not run      not run      +0.954 /
                                                         +0.139                                 +0.153
Setup with crosstalk, top / flat            not run      -0.058 /     +0.294 /     +0.294 /     +0.294 /
                                                         -0.212       -0.001       -0.087       +0.194
Hold with crosstalk, top / flat             not run      +0.023 /     +0.025 /     +0.025 /     +0.025 /
                                                         +0.013 func  +0.011       +0.011       +0.011
Worst clock slew                            not run      0.359 ns     0.228 ns     0.228 ns     0.228 ns
=========================================== ============ ============ ============ ============ ============

5. Release run
==============

``make signoff`` on a clean checkout of 6861135, beside the locked limits,
in a build folder of its own, took 68.6 minutes. It rebuilt releases 1.0
to 1.3 equal to their checksums and release 1.4's partition equal to
release 1.4's release run (DEF md5 ef09d7af718c), built release 1.6's top
equal to top-43 (DEF md5 8fffa7bd2e63, GDS digest fe61e48c3dc5 by
``scripts/layout_digest.py``), and gave SIGNOFF PASS at both levels:
part-28 (31 checks passed) and top-44 (32 passed, its figures within 2% of
the record of top-43). Of the 77 steps, 73 passed, and the four that failed
are the listed misses carried over from release 1.5: ``top-glitch``,
``part-glitch``, ``part14-eco-overflow`` and ``part14-depth``.

=========================================== =========================================
Figure                                      part-28, top-44
=========================================== =========================================
Setup, slow corner                          partition +0.718 ns, top +0.954 ns
Hold, fast corner                           partition +0.091 ns, top +0.153 ns
Flat setup / hold                           +1.470 ns / +0.095 ns
Crosstalk setup, partition / top / flat     +0.180 / +0.294 / +0.194 ns
Crosstalk hold, partition / top / flat      +0.010 / +0.025 / +0.011 ns
Glitch, nets over at the fast corner        top 462 of 1,111 (1.236 VDD), partition
                                            4,546 of 15,774 (most at typical, 4,732)
Clock slew, worst                           0.228 ns
Clock insertion, slow                       ``clk_core`` 2.853 ns, ``clk_disp`` 0.655 ns
Standby over full load                      11.33% (3.378 / 29.805 mW)
Placed cells, top                           19,904
Sign-off bench time                         partition 32.3 s, top 26.9 s
=========================================== =========================================

``signoff run --release`` passed at both levels on the release run's build (benches 35.5 s at the partition and 33.5 s at the top). On the working build, whose top equals top-44's,
``top-drc-extra`` found no marker with the kit's 862 extra rules in 27.6
minutes, and ``top-antenna-strict`` no marker in 17.9 minutes. ``.ci/run``
with an empty HOME on a clean clone of 6861135 ended with exit 0 in 13.1
minutes, beside the release run.

6. Not checked
==============

* Release 1.5's top was not rebuilt: its crosstalk setup and clock
  repeater scripts have changed, and it runs at commit 47a93f4.
* The glitch fixes that release 1.4 tried on its levels were not laid out
  again on release 1.6's top.
* The reset crossing's order of arrival is bounded by the router's timing
  of the asynchronous clear arcs, not simulated with delays, and the
  sign-off bench's gate-level runs carry no delays.
* The crosstalk setup ECO's estimates after sizing are taken on the
  start's wires, and no bound covers the change that rerouting brings.
* The partition was not laid out again; its misses are release 1.4's.

7. Document correction after the release
========================================

Three passages said that a frame acknowledged and then aborted by a core
reset before its first beat ends with no beat and no ``pix_sof``: the
Interface Specification, sections 3.5 and 6 (last sentence), and the
Specification, section 10, point c; the Verification Plan, section 3.8,
said the same in general terms. Under release 1.6 the display side learns
of a core reset only through its synchronizers and can load up to three
beats of the aborted frame in the three display clocks after it, each from
data written before the reset (Interface Specification, section 6). When
the core has written the frame's first words into the FIFO before the
reset, those beats can be the frame's first, the first with ``pix_sof``.
The passages now say that a frame ends with no beat only when the core had
not yet written its first word into the FIFO, and otherwise with the first
beats that section 6 allows. The Verification Plan's table of section 1,
its list of cases, section 3.8, its list of findings and its list of
limits now give the ``reset_core`` case's reset as falling before the first
word reaches the FIFO, which the measured times of section 3.8 show, and
the list of limits states that no case places a core reset between the
first FIFO write of an acknowledged frame and its first beat.

No RTL, test, constraint or layout changed, and no layout or sign-off run
was made for this correction; the figures above stay those of release 1.6
(``6861135``).

8. Verdict of ``make signoff``
==============================

From ``b83cc6e``, ``make signoff`` ended with ``check-signoff-steps``. At
that commit it passed only if both levels' sign-off logs gave SIGNOFF PASS
and every failed step was a listed miss of a list of its own,
``flow/listed_misses.txt``, whose figures, read from the step's log, were
no worse than listed. The list named the four steps that fail on limits
the design does not meet, with these figures, which section 9 carries into
the pending list:

======================== ===================================== ======= ========
Step                     Figure                                Lines   Listed
======================== ===================================== ======= ========
``top-glitch``           nets over the bound, worst corner     3       462
``top-glitch``           worst bound, worst corner             3       1.236
``part-glitch``          nets over the bound, worst corner     3       4,732
``part-glitch``          worst bound, worst corner             3       1.104
``part14-eco-overflow``  tracks over, worst hold ECO round     3       33
``part14-depth``         chain ends above four levels          1       2
``part14-depth``         levels of the deepest chain           1       5
======================== ===================================== ======= ========

Two runs of ``make signoff`` on clean checkouts, in build folders of their
own, ran on a machine of the same kind other than the release run's:

================= =========== ============= =========== ================= ============
Runs              Commit      Verdicts      Steps       Exit              Minutes
================= =========== ============= =========== ================= ============
part-29, top-45   ``36e6d4e`` SIGNOFF PASS  73 of 77    2 (any failed     76
                              at both                   step failed it)
part-30, top-46   ``b83cc6e`` SIGNOFF PASS  73 of 77    0                 74.9
                              at both
================= =========== ============= =========== ================= ============

In both, the four steps that failed are the listed misses, at their
listed figures: 450, 460 and 462 of the top's nets over at the slow,
typical and fast corners (worst 1.236 of VDD), 4,726, 4,732 and 4,546 of
the partition's (worst 1.104 of VDD), 33 tracks over in the first hold ECO
round and none in the other two, and 2 chain ends of 5 levels. Both
rebuilt the partition and top with the release run's DEFs (md5
``ef09d7af718c`` and ``8fffa7bd2e63``), and their sign-off figures are the
release run's but for the bench time, which is 45.5 s at the partition
and 42.0 s at the top in part-29 and top-45, and 36.1 s and 42.2 s in
part-30 and top-46. These are over the 40 s that the sign-off guide asks
of the twelve runs; the command notes the figure and passes its bench
check, and the README lists it as open.

9. Misses in the pending list
=============================

Each miss of the project's own checks belongs in the sign-off's pending
list, under a key without a colon, and the design is signed off only when
one run gives SIGNOFF PASS at every level and those checks pass. At ``b83cc6e`` the four
misses stood in a second list, the pending list held no row, and the
verdict's last line, SIGN-OFF STEPS PASSED, and the README called the
design signed off.

From ``fbfd7ba``, ``signoff/pending`` holds one row for each miss, under
the step's name, with the figures of section 8 and the limit missed, and
``flow/listed_misses.txt`` is gone. ``check-signoff-steps`` reads the
pending list's rows whose key has no colon, with the log line of each
figure held in ``scripts/signoff_steps.py`` by the figure's name
(Verification Plan, section 9). Its rules are those of section 8, with a
failed step that has no row failing the verdict. While a row stands, its
last line is SIGN-OFF STEPS OPEN (not signed off) and it exits 0; SIGN-OFF
STEPS PASSED (signed off) needs every step passed and no such row.

``check-signoff-steps-fails`` gained the case that fails only with the
pending list read: a steps folder whose failed steps are the four misses
at their figures, with the ``top-glitch`` row taken out of the pending
list. Run with ``b83cc6e``'s check and list, the same folder passes with
SIGN-OFF STEPS PASSED; with ``fbfd7ba``'s it fails with "top_1_6/top-glitch
FAILED and has no row in". The bad-input test also holds the signed-off
verdict to a folder in which every step passed beside a list without
project rows, and fails on a row with an unknown figure, with none and
without its limit, and on a missing pending list; a row whose step is in
two results files was added with the documents of this section: sixteen
faults in all, each failing with its own message. That test does not run
in ``make signoff``, so the runs below are not affected by the last case.

Two runs of ``make signoff`` on clean checkouts, beside the locked limits,
in build folders of their own, ran on the machine of section 8:

================= =========== ============= =========== ================= ============
Runs              Commit      Verdicts      Steps       Exit              Minutes
================= =========== ============= =========== ================= ============
part-31, top-47   ``fbfd7ba`` SIGNOFF PASS  73 of 77    2 (a figure on    69.0
                              at both                   too few lines)
part-32, top-48   ``d3e0789`` SIGNOFF PASS  73 of 77    0 (open, not      71.1
                              at both                   signed off)
================= =========== ============= =========== ================= ============

Part-31 and top-47 gave the pending list's figures for ``top-glitch``,
``part-glitch`` and ``part14-depth``, but ``part14-eco-overflow`` printed
one figure line where three are listed::

    build/trm_part_1_4/rounds/round_1/eco.log: 33 tracks over on 33 gcell edges
    eco_overflow: build/trm_part_1_4/rounds/round_2/eco.log holds no complete incremental global route
    eco_overflow: build/trm_part_1_4/rounds/round_3/eco.log holds no complete incremental global route
    ERROR: top_1_6/part14-eco-overflow: eco_tracks_over (tracks over capacity, worst hold ECO round):
        1 lines of build/signoff/steps/top_1_6/part14-eco-overflow.log match, 3 expected
    SIGN-OFF STEPS FAILED: 1 problems

The logs of rounds 2 and 3 equal those of part-30 but for times and paths,
and both rounds routed and wrote the same DEFs. The overflow check took
the router's resource line for the incremental route's end, and that line
is left out for a step shorter than about 0.1 s: in part-30 round 2's
route took 0.13 s, and in part-31 it printed no line; no resource line
under 0.10 s appears in the logs of either run. The check now takes the
start of detailed routing as the route's end, since each ECO script runs
it only after the route has ended (``d3e0789``; Verification Plan,
section 9). Its bad-input test had used round 1's log, which fails without
the added overflow line; it now holds round 2's log, with the resource
lines taken out, to pass, and that log with an overflow line added before
detailed routing, or cut before detailed routing starts, to fail. On
part-31's logs the mended check gives 33, 0 and 0 tracks over in the three
rounds and none in the top's six ECO logs.

Both runs rebuilt the partition and top with the release run's DEFs (md5
``ef09d7af718c`` and ``8fffa7bd2e63``), and their sign-off figures are the
release run's but for the bench time: 27.6 s at the partition and 30.7 s
at the top in part-31 and top-47, and 40.5 s and 35.4 s in part-32 and top-48.

In part-32 and top-48 the four steps that failed gave the pending list's
figures: 450, 460 and 462 of the top's nets over at the slow, typical and
fast corners (worst 1.236 of VDD), 4,726, 4,732 and 4,546 of the
partition's (worst 1.104 of VDD), 33 tracks over in the first hold ECO
round and none in the other two, and 2 chain ends of 5 levels. Round 3's
log again held no resource line for its incremental route, and the
mended check read its end from the start of detailed routing. The
verdict's last lines were::

    == steps: 77, 73 passed, 4 failed; 4 project rows in signoff/pending
    SIGN-OFF STEPS OPEN (not signed off): SIGNOFF PASS in each of the 2 levels' sign-off logs;
        4 own checks miss their limits, each within the figures of its row in signoff/pending

and ``make signoff`` exited 0. The design is not signed off while the four
rows stand.

