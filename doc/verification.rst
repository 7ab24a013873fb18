.. ===========================================================================
.. verification.rst
.. Testbench, reference model, runs and their coverage
.. ===========================================================================

=========================================
Elver-TRM Verification Plan
=========================================

1. Testbench
============

The self-checking testbench ``trm_tb`` drives ``trm_top`` at its ports only.
It holds no reference to signals inside the design, uses no DPI and writes no
file. Each run reads a program and its expected frames from ``tests/cases``,
which the case generator ``model/cases.py`` writes from the reference model
``model/plane.py``. The runs are selected with ``+test=NAME`` (and ``+seed=N``
for the random run), and ``+period_ns`` sets the core clock. Every run ends
with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends it after 200 ms of
simulated time.

1.1 Structure
-------------

The bench consists of the following parts.

================================= ==================================================================
Part                              Function
================================= ==================================================================
``tb/trm_tb.sv``                  Clocks, resets, program interpreter, stamp stream, frame monitor
``tb/trm_tb_pkg.sv``              Access log, macro identities and fault injection, shared with the
                                  macro model through package variables
``tb/trm_sram_model.sv``          Model of RM_IHPSG13_1P_1024x64_c2_bm_bist
``tb/sg13g2_slgcp_1.sv``          Clock gate cell for the project's own simulations only; sign-off
                                  uses the kit's model
``tb/trm_tb.f``                   File list for both simulators
``tb/trm_latency_monitor``        Latency monitor bound into ``trm_top``, outside the sign-off bench
                                  (section 4.1)
``tb/trm_readout_delay_monitor``  Readout delay monitor bound into ``trm_top``, outside the sign-off
                                  bench (section 4.2)
``tb/bench.mk``                   Make targets of the runs outside the sign-off bench
``tb/latency_check.sh``           Comparison of the monitor's figures with the bench's
``model/plane.py``                Reference model of the plane and its self-test
``model/cases.py``                Generator of the programs and expected frames
================================= ==================================================================

Stimulus is applied and outputs are sampled at falling clock edges, so that
every simulator sees the same values at the rising edge that transfers a word
or a beat. The display clock runs at 15.384 ns except in the readout part of
the latency run.

1.2 Macro model
---------------

The macro model follows the behaviour in the kit's datasheet. A read returns
the addressed word one edge later, a write stores the bits selected by the
bit mask, and a write-through returns the stored word after the write. The
test port is used while ``A_BIST_EN`` is high. The array starts with a
nonzero pattern, so a word missed by the plane clear shows as a trail. The
model reports an error for an enable next to a change of ``A_BIST_EN``, for a
functional access while ``A_BIST_EN`` is high, for a test write whose data is
not the background in every byte (in the march with an address-dependent
background, any byte repeated in all eight), for ``A_DLY`` not tied high and for an
unknown enable. It logs the time, macro and address of every access and
counts the edges of its clock, which is the partition's gated clock.

A macro learns its identity ``4p + b`` from the first data write after
calibration is armed. The calibration stamps put one word into every macro,
at the macro address equal to its identity. Faults are injected by identity,
as a stuck bit on the read data.

1.3 Frame checks
----------------

Every checked frame is compared row by row with the reference model. The
bench forms a hash of the 128 beats of each view row (FNV-1a over the 32-bit
beats) and looks it up among the candidates that the generator wrote for that
row. Each candidate carries a phase, the number of commits before the row's
offset was taken. A row must match a candidate, and the phase must never
decrease from one row to the next, so each row shows one offset and the
offset switches forward only. A failing row is printed beat by beat.

A frame can also be split into bands of view rows that are read under their
own trail lengths. The trail length is written in the gap of empty rows
before each band, at the middle of the time between the latest read of the
band before and the earliest read of the band after. A gap row may show
either trail length, so the generator refuses a plan in which any row can
differ between the two. The write-back of such a frame clears each band under
its own trail length, and the frame counts as clean for the sweep rule.

Frames that are planned without any event during them can run with the
display clock at 2.5 ns. The readout then sets the pace, and a frame takes
about 204 us instead of 1 ms. The start and length limits of a frame are not
checked for these fast frames.

The generator runs the model along the planned timeline of the program.
Every step has an earliest and a latest core cycle, counted from the edge
that took the last tick period write. A frame row may show any plane state
that can be current while it is read, under any offset that can be current
at its first word. Where a commit falls into a row, the entered line is
blank in the words read after it, as the Interface Specification requires
(section 3.5). The generator refuses a program whose outcome is not decided
by the specification, for example a stamp whose offset depends on the cycle
of a tick, or a row commit while the edge rows of a frame are read. The
bench in turn fails a step that arrives later than planned.

The plan rests on the following figures.

========================================== ============ ==========================================
Quantity                                   Value        Source
========================================== ============ ==========================================
Tick after a period write, latest          24 cycles    Bench assumption, checked by the frames
Commit sequence, longest                   1,500 cycles Interface Specification, section 3.2
Expire sweep, longest                      14,000       Bench assumption; 8,195 cycles measured
                                                        alone; see section 3.7 under a hammer
Stamp burst, latest                        2 per word   Bench assumption, plus 2,000 cycles (and
                                                        1,500 for a burst across a commit)
Burst repeating one word, latest           4 per word   Bench assumption (``HAMMER_CYCLES``); see
                                                        section 3.7
Frame request to first beat, longest       400 cycles   Checked for every request made while idle
Readout ahead of the display, largest      4 rows       Bench assumption
Frame with ``pix_ready`` high              65,536 clks  Interface Specification, section 3.5
========================================== ============ ==========================================

A frame read at the display rate with ``pix_ready`` high must take exactly
65,536 display clocks from its first beat to its last, both counted. The
bench also fails the first display clock of such a frame that carries no
beat, so that a frame ended early by a reset is judged up to that point.
Both checks are left out for frames with ``pix_ready`` stalls or holds and
while the display clock runs fast.

1.4 Other checks
----------------

Beside the frames, the bench checks the following rules of the Interface
Specification.

================================================================ ============
Rule                                                             Section
================================================================ ============
``pix_data`` and ``pix_sof`` hold while ``pix_ready`` is low     1.3
``pix_sof`` only on the first beat, 65,536 beats per frame       3.5
Every accepted request gives exactly one frame, none without     3.5, 4
``pix_frame_ready`` low while a request is pending or runs       3.5
``pix_frame_ready`` low in memory test (after 8 display clocks)  3.5
No output unknown after reset                                    1
``stamp_ready`` never low for 40,000 core cycles                 3.2, 3.4
No macro write and no partition clock edge while idle            8.4
``stamp_ready`` low from the second edge after ``bist_en``       4, 5
``bist_ready`` rises with cleared flags and falls with bist_en   5
Strobes while ``bist_ready`` is low do not reach the macros      5
Test strobes reach the macros two edges after they are sampled   5
Fail flags hold after ``bist_en`` falls                          5
A mismatch sets its flag within six cycles, bit ``4p + b``       1.5, 5
No macro access next to a change of ``A_BIST_EN``                5
No beat of an aborted frame later than 4 display clocks          6
A request acknowledged and then reset before its first word      3.5, 4, 6
reaches the FIFO aborts: no beat, no ``pix_sof``,
``pix_frame_ready`` high again after the plane clear, and the
next request is served
Stamps under load written within 16 edges of acceptance          Protocol Models,
(``stamp_wait`` and ``latency_wait``)                            decision 7
================================================================ ============

2. Reference model
==================

``model/plane.py`` implements the plane of the Interface Specification in
Python with the standard library alone. It decodes stream words with their
limits, splits a stamp across two world words, keeps epochs, ages and the
expiry of section 3.3, runs the offset integrator and the commits of section
3.2, sweeps at an advance unless a clean frame has completed, and renders
view rows with the committed offset and the trimming of section 3.5. A frame
that saw a row commit or an advance leaves the expired codes it may have
cleared in doubt, and the model refuses to render a pixel whose shown value
depends on that doubt.

``/usr/bin/python3 model/plane.py --self-test`` runs 45 checks and then runs
them again on twelve copies of the model, each with one seeded fault; every
copy must fail. ``/usr/bin/python3 model/cases.py --check`` writes all cases
into a scratch folder and fails when any file in ``tests/cases`` differs.

3. Runs
=======

The bench has twelve runs in each release. Release 1.0 (``design.json``,
``designs/trm_part.json``) lists ``workload``, ``latency``, ``scroll``,
``epochs``, ``trim``, ``bist``, ``reset_core``, ``reset_disp``,
``reset_both``, ``standby``, ``collide`` and ``random`` (seed 1). Release
1.1 (``designs/trm_top_eco.json``, ``designs/trm_part_eco.json``) lists the
same runs with ``latency_wait`` in place of ``latency``. Each is listed with
what it covers.

=================== ===================================================================================
Run                 Coverage
=================== ===================================================================================
``workload``        Reserved words; three epochs of random stamps; one frame during random stamps at
                    one word per core cycle with ``pix_ready`` high (``FIGURE frame_clocks``); a
                    frame after stamping stops, checked; the activity for power
``latency``         One stamp into each of the sixteen macros, uncontended (``FIGURE stamp_latency``);
                    first word of a frame (``FIGURE readout_latency``); two checked frames
``latency_wait``    Release 1.1 only: ``latency``, then a core reset and the load case of
                    ``stamp_wait`` (section 3.5), 64 stamps each timed against 16 edges
``scroll``          Full plane, column clear alone (``FIGURE clear_cycles``, 512 writes), crossings on
                    both axes in both directions, velocity -65,536; frames with five falling ``ox``
                    commits and with rising and falling ``oy`` together with ``ox``, at the minimum
                    tick and the largest velocity, a sweep running; echoes held through each
                    crossing, in turn at the entered column and beside it at the other edge; four
                    checked frames; 16 frame starts at ``k`` = 11 under stamps (section 3.6)
``epochs``          30 advances at trail lengths 0, 6 and 12 (written as 15), some held behind a
                    sweep, frames stopped, a late stamp at trail lengths 0 and 12 (section 3.5); two frames with row commits followed by advances until the stamped codes
                    reach age 15; an advance held behind a sweep with a stamp behind it and a
                    crossing; six checked frames. Then the expiry check of section 3.1 and the
                    sweep check of section 3.2, with five more checked frames
``trim``            Frames at ``k`` = 0, 1 and 15, two with random ``pix_ready`` stalls (30% and 50%);
                    16 frame starts at ``k`` = 12 under stamps (section 3.6)
``bist``            Memory test from the idle state after the plane clear with a stuck bit in every
                    macro; one fault in each partition, entry during stamping and a commit, exit with
                    a stamp waiting; entry while a frame runs; an empty plane after each exit. Then
                    the address check of section 3.3
``reset_core``      ``rst_core_n`` for 3 cycles mid-frame under stamping, with a stamp and a held
                    request in the first cycle after it; a request taken just before a core reset;
                    a core reset between the acknowledge of a request and the write of its first
                    word into the FIFO (finding S1, section 3.8)
``reset_disp``      ``rst_disp_n`` for 3 cycles mid-frame under stamping, a request in the first
                    cycle after it; a request taken just before a display reset is dropped
``reset_both``      Both resets idle, in standby with the integrator running, in twelve frames at
                    steps of 5 ns over a 60 ns FIFO word transfer, mid-traffic with a sweep and a
                    crossing, and released while the display clock is stopped; a checked frame at
                    the end
``standby``         No stamps or frames while packets arrive and both axes cross at every tick
                    (``FIGURE standby_start_ns`` and ``standby_end_ns``); tick period below the minimum
``collide``         One word hit by stamps before and after a column commit, by an expire sweep and by
                    the readout (section 3.7); a request held while a frame runs. Then advances against queued
                    readout words (section 3.4), a row commit behind a sweep, a table write
                    between reads and ``pix_ready`` held across a column commit (section 3.5)
``random``          ``+seed=1``: sixteen random steps from the above (bursts, table and trail writes,
                    advances, velocities, frames with stalls, resets, memory test), all checked
=================== ===================================================================================

The random cases for seeds 2 and 3 are generated as well, but are not among
the sign-off runs. Neither are ``stamp_wait`` (section 3.5), which fails on
release 1.0's RTL and runs in release 1.1 as part of ``latency_wait``, and
``bist_reset`` (section 8), which the sign-off simulator does not judge
correctly and which runs in the project's simulator in both releases.

Frames that run with no event during them use the fast display clock of
section 1.3 where another frame of the same run is read at the display
rate: the frames at the end of ``latency``, ``reset_disp``, ``reset_both``
and ``standby``, the first and the last of ``scroll``, the unstalled frame
of ``trim``, the frames after each exit from memory test in ``bist``, the
first checked frame of ``reset_core``, and in ``epochs`` the frames that end
the blocks at trail lengths 0 and 6 and the frame after the held advance.
Their rows are checked as before. Only the start and length limits of
section 1.3 are given up for these frames, and they stay checked in the
other frames, at least one in each of these runs.

3.1 Expiry and intensity
------------------------

Thirteen bands of four view rows, 39 rows apart, hold word columns of one age
each and mixed words in columns 28 to 31 in which the nibbles hold different
ages. Every band reaches all four partitions and all banks. Stripes are
stamped over thirteen epochs at trail length 12. A fast frame at trail length
12 then shows ages 0 to 12 and, because it is clean, keeps the next advance
from sweeping age 13 away. The frame after that advance reads each band under
its own trail length, 0 to 12 in the order 12, 0, 7, 3, 10, 1, 5, 11, 2, 8, 4,
9, 6, so every trail length meets ages 0 to 13 in every partition. Four more
epochs with new stripes follow, and a second banded frame puts every code at
an age from 0 to 3 or 8 to 11 in a band where bit 2 of the age decides the
expiry.

The table is written with entry ``i`` = ``(0x1D * i + 0x93) mod 256`` for the
first and the last frame and with its complement for the banded frame in
between. The sixteen entries are distinct, and every bit of the entries that
can be shown is seen at 0 and at 1.

Age 14 cannot be read, because a code reaches it only past a sweep or a clean
frame at age 13, and both write it back as empty. Entries 14 and 15 are never
shown, because the index of a shown code is at most the trail length plus 1.

3.2 Expire sweeps at short trail lengths
----------------------------------------

Blocks of four rows by eight word columns, in every partition, are stamped so
that each meets a sweep at trail length 7, 6, ..., 0 at its first expired age.
The trail length is written between sweeps and raised to 12 after the sweeps
at 4 and at 0, and a fast frame shows every block that a sweep left behind,
for example a sweep in ``u_part1`` or ``u_part3`` that takes a wrong trail
length from the feedthrough. The blocks that a later sweep would clear in that
case are grouped so that each group is shown before it. Showing the blocks by
raising the trail length needs two frames for eight sweeps, where the aliasing
of section 3.4 of the Interface Specification would need fifteen advances for
each trail length and would not show a sweep that clears too late.

Before the first of these frames the trail length is lowered to 0, so that
codes at age 1 are expired but not swept. Stamps and the clear of column 511,
which passes through ``u_part0`` and ``u_part2``, then write the same words.
No access other than an expire or a read may clear an expired code (Interface
Specification, section 8.3), so the codes must show again at trail length 12.
The partitions must be idle after the clear.

3.3 Memory test addresses
-------------------------

After a core reset, full words are stamped at every macro address of odd
parity and none at the others, the same pattern in every macro. Memory test
then reads every address through the test port and expects ``0x11`` or
``0x00``. A test port address that differs from the functional one in any bit
maps an address onto one of the other parity and sets the flag, which a
uniform background cannot show, because a write and a read to the same wrong
address agree. A march follows with the background ``a[7:0] ^ {4{a[9:8]}}``
for address ``a``, writing it up, reading it and writing its complement up,
and reading the complement down. It finds two addresses that share a word. A
crossing is timed into memory test and commits at once, without a column
clear.

3.4 Epoch advance against queued readout
----------------------------------------

This part of ``collide`` is the case advance_stale_readout of the
Elver-TRM Protocol Models (section 5). A readout word issued under the old
epoch that is still queued when the advance takes effect must not clear a
stamp of the new epoch to the same word.

After a core reset the trail length is 12 and a fast frame leaves the plane
clean, so the advance that follows sweeps nothing. Two attempts follow. In
each, a fast frame is requested 16 cycles after a mark and left unchecked.
From cycle 590 the stream carries 24 stamps into the words of view rows 14
and 15 that the readout reaches at about the same time, so that stamps and
readout compete for the same banks. The advance follows at once, then twelve
stamps into columns 0 to 11 of view row 15, in an order that differs between
the attempts, then 20 stamps into the words being read. The bench takes the
advance at cycle 639 in the first attempt and at cycle 640 in the second,
while the readout starts on view row 15. A checked fast frame follows each
attempt, and a stamp that a stale readout cleared shows as a blank word in
it. Each attempt costs two fast frames, about 0.8 s of simulation, which the
limit on the runs' total time does not allow to repeat further.

The read position of the frame is fixed by the constants ``STALE_START``
(view row 15 starts at cycle 638 after the mark) and ``STALE_ROW_CYCLES``
(37 cycles per row) in ``model/cases.py``. They were taken from the macro
model's access log on the current RTL and must be measured again when the
readout timing changes. A wrong value does not make the case fail. It only
moves the stamps away from the words read at the advance.

3.5 Cases of the Protocol Models
--------------------------------

The bench cases of the Elver-TRM Protocol Models (section 5) that were
missing are placed as follows.

*late_stamp_replacing_frame* (``epochs``). Before the first advance of the
block at trail length 0 and the second of the block at trail length 12, 24
stamps into view row 0, word column 4, go to bank 0 of ``u_part0`` at one a
cycle, followed by a stamp into word column 0 and the advance. A fast frame
is then requested without the usual two dropped words, so it starts after
the advance and reads word column 0 before the stamp is written. That frame
replaces the next sweep. A run with the macro log of the RTL showed the
frame reading the word about 50 cycles before the stamp's write, and the
next advance starting no sweep, at both trail lengths. The generator keeps
the codes that this sweep would clear in doubt, in case the frame starts
too early. The frame at trail length 0 is checked and shows the stamp
blank, and the later frames of the run, up to 18 advances on, show that no
code returns.

*stamp_after_clear_backlog* (``collide``). After the clean frame of section
3.4, two advances start a sweep 2,000 cycles before a tick that raises
``oy``. Stamps into all 32 words of view row 511, sent just after the tick,
wait at the router for the commit. The held frame below shows every one.

*table_write_between_reads* (``collide``). After an advance, sixteen view
rows around row 12 are filled with codes at age 0, and entry 1 of the table
is written while a fast frame reads row 12. The generator accepts a row read
across the write when it shows the old entry up to some word and the new
one from there on, in readout order. Whether the first response belongs to
the word granted before the write is not visible at the ports, so a write
that took effect one grant early would pass as well.

*blank_rows_in_reorder_buffer* (``collide``). While ``ox`` rises, a fast
frame is held with ``pix_ready`` low from beat 104 of view row 300 until
1,700 cycles after the tick, so that the FIFO holds the end of row 300 and
the reorder buffer words of rows 300 and 301. Stamps into view column 511
of rows 296 to 307, sent just after the tick, land in the column that
entered. A row read under the old offset that shows one at view column 0
has no candidate. The bench does not see which words were in the reorder
buffer at the commit.

*stamp_wait_under_maintenance* (``stamp_wait``). After a crossing of ``oy``
and a calibration, an advance starts a sweep and a fast frame is requested
at once. Sixty-four stamps, one at a time and one per macro in turn, go to
empty words, and each must be written within 16 edges of its acceptance:
the uncontended 7 and the 9 cycles that decision 7 allows at the queue
head. The bound stays at 16 edges. The macro log times each write. On
release 1.0's RTL the run fails, with five stamps at 18 to 22 edges. In
``u_part1`` the sweep and the readout were granted in turn at every cycle,
and a stamp waited more than 11 cycles at the head. The Interface
Specification (section 3.4) paces the sweep alone and states that readout
is not paced against it, so that RTL follows the specification and not
decision 7.

Release 1.1 changes the arbiter (``rtl/trm_part_arbiter.sv``, whose change
from release 1.0 is ``eco/trm_part_arbiter.patch``). A stamp
head that was passed over at the last edge is granted ahead of readout and
maintenance as soon as the slot rule allows it. In a cycle in which the slot
rule holds that stamp, the other heads are granted as in release 1.0
(section 3.7). The case passes on it with every stamp written within 9
edges, and within 10 on release 1.6's RTL, whose read pointer's third
synchronizer stage shows the core side free FIFO space a cycle later. Its
sign-off bench runs the case as the second part
of ``latency_wait`` (``latency``, a core reset, which gives the load case an
empty plane and a sweep at its advance, and the load case), in place of
``latency``, so the count stays at twelve; release 1.0's lists keep
``latency``. The targets are:

============================== ============================================================== ===============
Target                         Run                                                            Result
============================== ============================================================== ===============
``bench-stamp-wait``           ``latency_wait`` on ``rtl/``, release 1.1's arbiter            10 edges, passes
``bench-stamp-wait-fails``     ``latency_wait`` on release 1.1's RTL with the arbitration     22 edges, fails
                               of release 1.0 restored (``tests/cases/bad_stamp_wait.patch``) as required
``bench-stamp-wait-1.0``       ``stamp_wait`` on release 1.0's RTL (made in the build folder  22 edges, fails
                               by ``make release-1.0-src``); passes only when the run fails   as required
                               with the stamp wait message
============================== ============================================================== ===============

The bench commands added for these cases hold ``pix_ready`` low from a
planned beat to a planned core cycle, and time the first macro write of a
stamp against a limit.

3.6 Frame start under stamps
----------------------------

A frame whose rows start ``k`` = 9 to 12 pixels into their first word needs
the second word one display clock after its first beat. The slot rule can
hold that word back one or two core cycles behind a stamp or a sweep
request to its bank. The display serializer therefore holds the first beat
of such a frame until the FIFO holds two words. Without that hold the
display side left one display clock without a beat, and the frame took
65,537 display clocks instead of the 65,536 of the Interface Specification
(section 3.5).

Sixteen frame starts are made at ``ox`` = 507 (``k`` = 11) in ``scroll``,
after the frame with five falling commits, and sixteen at ``ox`` = 508
(``k`` = 12) at the end of ``trim``, with ``oy`` = 0 in both. The first word
of view row 0 is then world word 31 and the second is world word 0, in bank
0 of ``u_part0``. Before each start the tick period is written and 0 to 15
idle core cycles pass, which moves the request across the phases of the
display clock and the four-cycle turn of the slot rule. The bench then
sends 400 stamps into view row 4, view word column 0, at one a core cycle,
with only the pixels of world word 0 set, so that every stamp goes to the
bank of the second word. The frame is requested at the first falling edge
of the display clock after the stamps begin, and the display clock stays at
15.384 ns. A display reset ends each frame after 256 beats, because a whole
frame costs about 0.5 s of simulation and 32 of them would not fit the
limit of 40 s on the runs. The frames are not compared with the model.

The check of section 1.3 for a display clock without a beat covers the
first two rows of each frame. ``make
bench-frame-start-fails`` applies ``tests/cases/bad_frame_wait.patch``,
which removes the hold from a scratch copy of the RTL, runs ``scroll`` and
``trim`` in the project's simulator and passes only when both fail with
that message. The results are given in the following table.

============================ =================== =================== ===================
RTL                          Simulator           ``scroll`` (k = 11) ``trim`` (k = 12)
============================ =================== =================== ===================
Without the hold             project's           5 of 16 starts fail 7 of 16 starts fail
Without the hold             sign-off            5 of 16 starts fail 5 of 16 starts fail
Current                      project's           passes              passes
Current                      sign-off            passes              passes
============================ =================== =================== ===================

The sign-off simulator's figures for the RTL without the hold come from a
build of the bench with the sign-off command's options, outside the
sign-off command. In a scratch copy of ``trim`` whose first two starts at
``k`` = 12 ran as whole frames, both frames took 65,537 display clocks on
that RTL and failed the length check as well, and 65,536 on the current
RTL. The case adds 0.22 ms of simulated time to ``scroll`` and 0.62 ms to
``trim``, most of it the three ticks that take ``ox`` from 511 to 508.

3.7 One word under stamps, a sweep, a clear and the readout
------------------------------------------------------------

The first part of ``collide`` requests a frame, sets ``ox`` moving, and 8,000
cycles before a crossing sends an advance, which starts a sweep, and then
bursts of 1,000 and 6,000 stamps that repeat one word of the view row read at
the crossing. The word lies in ``u_part2``, whose stamp queue stays full
while the partition also serves the sweep and the readout. The plan used to
give a burst 2 cycles per word plus 2,000 cycles (plus 1,500 for the
commit), which the slot rule alone allows for stamps into one bank.

Under the arbiter of release 1.1 a stamp head that was passed over at the
last edge takes the next grant that the slot rule allows. The readout and
maintenance heads are ineligible only in a cycle in which that stamp is
itself eligible (``stamp_turn``). While the slot rule holds the stamp, they
are granted as in release 1.0, so the rule by itself never leaves a grant
slot idle.

The figures in the following table were taken in the project's simulator at
a core period of 9.708 ns, with monitors added to a scratch copy of the
bench. The hammer is counted from the advance at the port to the bench's
next step after the bursts, the sweep from the advance to the fall of
``sweep_busy``, and the commit from the start of the commit sequence to its
return to idle. An idle slot is a cycle of the sweep in which ``u_part2``
granted nothing while a head waited. The head waits are the longest runs of
cycles in which a head of ``u_part2`` was valid and not granted.

============================================================== =========== ===========
Quantity                                                       Release 1.0 Release 1.1
============================================================== =========== ===========
7,000 hammer stamps, cycles                                    19,149      18,128
Cycles per stamp                                               2.74        2.59
Longest gap between two stamp grants of ``u_part2`` while its  14          4
stamp head stayed valid, cycles
Idle grant slots of ``u_part2`` during the sweep               1,896       1,497
Longest wait of the stamp head during the sweep, cycles        13          3
Longest wait of the maintenance head during the sweep, cycles  6           10
Longest wait of the readout head during the sweep, cycles      2           3
Sweep from the advance, cycles                                 8,521       8,636
Commit, cycles                                                 324         326
Hammer after the end of the commit, cycles (rounded)           10,800      9,800
============================================================== =========== ===========

On release 1.1 the waiting stamp takes slots that release 1.0 gives to the
sweep, so the hammer ends sooner and the maintenance head waits longer. In
each of the 1,497 idle slots the slot rule held every head that waited. The
sweep, which all partitions issue together, stays inside the 14,000 cycles
of section 1.3. The frame read at the display rate during the hammer took
65,536 display clocks and showed the model's rows, and no rule of the
Interface Specification at the ports was broken.

The plan now gives a burst that repeats one word 4 cycles per word
(``HAMMER_CYCLES`` in ``model/cases.py``), which release 1.1 guarantees
while the stream keeps the stamp queue filled. In the cycle after a stamp
grant the next stamp has not yet waited, so one grant can go to another
queue ahead of it. If that grant goes to the stamps' bank, the slot rule
holds the next stamp for the two cycles after it, and grants to other banks
in those cycles do not delay it. By the fourth cycle after the last stamp
grant the stamp has waited and is eligible, and it is then granted. Release
1.0 gives readout and maintenance every slot they can take and has no such
bound, but it meets the plan in this case. The first form of the rule, which the Elver-TRM Design
Review (section 4, finding R1) found to leave slots idle, gave 2.92 cycles a
stamp and a sweep of 15,648 cycles.

The longer window meets two crossings at one pixel per tick, which the
generator refuses inside one group of stamps, so the velocity of this part
is half a pixel per tick (``HAMMER_VELOCITY``), one crossing in two ticks.
The crossing falls at the same cycle as before and the hammer still runs
across its commit. The bench waits up to 14,000 cycles more than before,
0.14 ms of simulated time. Both releases pass the case in the project's
simulator and in Verilator.

3.8 Core reset between acknowledge and first beat
-------------------------------------------------

Finding S1 of the Design Review: once the core has acknowledged a request, a
core reset aborts the frame even before its first beat. If the core had not
yet written the frame's first word into the FIFO, the frame ends with no
beat and no ``pix_sof``. If it had, the first beats that section 6 of the
Interface Specification allows can still leave, the first with ``pix_sof``.
Either way ``pix_frame_ready`` rises again after the plane clear, and the
compositor requests again (Interface Specification, sections 3.5, 4 and 6).
A core reset within about three display clocks after the acknowledge may
give either outcome, a held request or an aborted frame.

``reset_core`` ends with this case. After 2,000 stamps a frame is requested,
and the bench asserts ``rst_core_n`` 98 ns after the falling display edge at
which it sees the request taken, which is 90 to 106 ns after the accept edge
depending on how the simulator orders the two processes (105.7 ns in the
project's simulator). The core acknowledged about 22 to 28 ns after the accept
edge, the display side saw the acknowledge about 46 ns after it, and the
first word reached the FIFO about 128 ns after it, as the project's
simulator showed at this and at the other requests of the run. The reset
therefore falls past the window of either outcome and before the first word
is written into the FIFO. The command tells the bench that the request was
acknowledged. The bench then fails if a beat has already left, counts the
request as aborted and no longer pending, and fails any frame that starts
before the next request ("a frame started for a request that a core reset
aborted after its acknowledge"). The ready wait that follows requires
``pix_frame_ready`` and ``stamp_ready`` within 12,000 cycles, and the check
of section 1.4 fails ``pix_frame_ready`` high while a request is pending. A
new request is then served and checked as a fast frame. The case passes on both releases.

``make bench-ack-reset-fails`` writes the same program with
``tests/cases/bad_ack_reset.py``, in which the reset falls at the accept
edge, before the acknowledge, so the design holds the request and serves it
after the clear, as the specification requires for a request not yet
acknowledged. The bench, told that the request was acknowledged, fails with
the message above, which shows that the case tells the two outcomes apart.
The reset time rests on the measured times above, not on a signal at the
ports; a change of the link's timing must be measured again.

3.9 FIFO crossing
-----------------

The FIFO's pointers and the link cross the domains through separate
synchronizers (Specification, sections 3.5 and 6.1). A monitor bound into
``trm_top`` (``tb/trm_fifo_crossing_monitor.sv``) fails a run on any of the
following:

* ``read_gray`` or ``write_gray`` turns more than one bit at an edge of its
  own clock while that side's link is up.
* A synchronized pointer moves by more than one code per edge of the
  sending clock while the receiving side's link is up.
* A beat is built from a FIFO entry that the read pointer has passed.
* A beat is loaded at the fourth display edge after a core reset or later,
  before the display link has gone down and up again. Beats loaded by the
  third edge may be taken later (Interface Specification, section 6).
* A beat is taken twice, as a transfer with no load since the one before
  or as the same frame, view row and beat again.
* The core writes the FIFO after a display reset, before the core link has
  gone down and up again, later than the pointer synchronizer's stage count
  in core edges.
* The link is not up again, with ``pix_frame_ready`` high or a frame
  running, 100 display clocks after a display reset ends or 8,000 after a
  core reset ends. The handshake takes 12 display clocks, and the plane
  clear after a core reset about 3,240.
* A synchronized pointer differs from the sending pointer as it was the
  stage count of receiving edges earlier.

The stage count is a plusarg of the run, 3 for ``rtl/`` and 2 for releases
1.4 and 1.5, and a run without it fails. In the simulator every
synchronizer stage takes exactly one edge, so a pointer of three stages
changes one edge after the link that qualifies it. A second bound module
(``tb/trm_link_lag.sv``) holds the outputs of the four link synchronizers
one edge behind their own values, so that each pointer's change arrives
with the link's, or on release 1.4's two stages one edge before it. ``tests/cases/fifo_crossing.py``
writes three cases: view rows with ``k`` of 1, 2 and 3, with stalls in one
frame; a core reset alone of three core cycles at the start of view row 1
of a fast frame (2.5 ns display clock), where the FIFO is empty, repeated
at five delays from 0 to 4 ns and followed by a checked frame; and a
display reset alone with the FIFO full, followed by a checked frame.

``make bench-fifo-crossing`` runs the three cases, the reset cases with and
without the lag, and ``workload``, ``scroll`` and ``trim`` with the monitor
on ``rtl/``, and every run must pass. ``make bench-fifo-crossing-1.4`` runs
them on release 1.4's RTL, which must fail: ``read_gray`` turns two bits at
the end of view row 0 with ``k`` = 1 (also in ``trim``), a core reset with
the lag loads entry 1 again, which the bench takes as the ``pix_sof`` of a
frame that was not requested, and a display reset with the
lag lets the core write on the cleared read pointer with its link up. The
last shows at no port, because the display side is in reset and both sides
flush before the next frame. ``make bench-fifo-crossing-fails`` publishes
the write pointer in binary, which must fail. ``make bench-reorder-depth``
runs ``workload`` at a ``REORDER_DEPTH`` of 4 and 2 through a second top
that sets the parameter, and the frame must take 65,536 display clocks at
both.

3.10 Reset notices across the link
----------------------------------

Each side's ``link_up`` reaches many registers, and a change of it between
two edges of its own clock can be taken by some of them at one edge and by
the others at the next (Specification, section 6.1). A bound module
(``tb/trm_notice_split.sv``) fails a run on any such change of either
side's ``link_up``, outside that side's own reset, and models its effect.
At the first edge after the change, the display side's ``pix_valid``
register, and the core side's ``frame_ack`` and ``frame_launched``, take
the value they would have with the old ``link_up``, deposited 1 ps after
the edge, while ``pix_data`` and ``frame_start_east`` take the new one.
``tests/cases/fifo_crossing.py`` writes two cases. In
``fifo_crossing_notice_core`` six core resets fall 300 beats into a frame
with ``pix_ready`` high, 0.7 to 14.7 ns after a display edge. In
``fifo_crossing_notice_disp`` twelve display resets fall 0 to 56 ns after a
request is taken, in steps of a display clock and a third of one, so that
some fall in the core cycle with ``frame_start`` high. The runs require at
least six resets while beats stream and one in a ``frame_start`` cycle.

``make bench-reset-notice`` runs both cases with the split and the monitor
of section 3.9, with and without the lag, on ``rtl/``, and every run must
pass with no change of ``link_up`` between edges. ``make
bench-reset-notice-1.5`` runs them on release 1.5's RTL, whose notices are
cleared by the other domain's reset port. It must fail with a beat taken
twice after a core reset, with a link that does not come up after a display
reset in a ``frame_start`` cycle, and with changes of ``link_up`` between
edges in both domains. Without the split release 1.5 passes both cases.
``make bench-reset-notice-fails`` gives the display side's ``link_up`` one
register more (``tests/cases/bad_link_late.patch``), which with the lag
loads a beat at the fourth display edge after a core reset, and stops the
beat counter at 5 (``tests/cases/bad_beat_repeat.patch``), which presents
one beat twice. Both must fail, and so must the display reset case of
section 3.9, whose resets are timed by beats, against the requirement of a
reset in a ``frame_start`` cycle.

3.11 Last beat held through a core reset
----------------------------------------

A beat on ``pix_valid`` stays until it is taken, also through a core reset
(Interface Specification, section 6). ``tests/cases/held_beat.py`` writes
a case of eight rounds. In each, the compositor holds ``pix_ready`` low
from the edge after a frame's last beat is loaded, a core reset of three
core cycles falls 1 to 3 display clocks later (15.5 to 42.8 ns), the plane
clear ends, 1,000 stamps are sent and the next frame is requested with
``pix_ready`` still low, and ``pix_ready`` rises 6,000 display clocks
after the reset. A bound module (``tb/trm_held_beat.sv``) checks that the
held beat stays unchanged and is taken once, that the request is accepted
before ``pix_ready`` rises, and that the new frame's first beat follows at
the next edge with ``pix_sof`` on it alone, with 65,536 beats and
``pix_frame_ready`` low from the acceptance to the last beat. The bench
checks the new frame's content against the model. The bench fails any
beat taken more than four display clocks after a core reset, so the
module hides ``pix_valid`` from the bench while the beat is held.

``make bench-held-beat`` runs the case at a ``REORDER_DEPTH`` of 4 and 2 on
``rtl/``, and every round must pass. ``make bench-held-beat-1.5`` runs it on
release 1.5's RTL, which must fail: the held beat ends the new frame after
its first beat, ``pix_frame_ready`` rises, and no further beat follows.

4. Figures
==========

The figures are counted as follows.

=================== ===========================================================================
Figure              Counting
=================== ===========================================================================
``frame_clocks``    Display clock edges from the edge of the first beat of the first frame in
                    ``workload`` to the edge of its last beat, both counted. 65,536 at full rate
``stamp_latency``   Core edges from the edge that takes the stamp (edge 0) to the edge at which
                    the macro model sees its write, largest over the sixteen macros
``readout_latency`` Core edges from the macro read of the first word of a frame to the last core
                    edge before ``pix_valid`` rises, plus three (see below)
``clear_cycles``    Core cycles from the first to the last macro write of a column clear with no
                    other traffic, both counted
``standby_*_ns``    Start and end of the standby window in ``standby``, in ns of simulated time
=================== ===========================================================================

The readout latency of the Interface Specification (section 7) runs from the
readout issue register to the FIFO write, both inside the block. The bench
measures the part that it can observe. For the first word of a frame it takes
the macro read from the macro model, and it runs the display clock at 1 ns,
so that the display side answers within one core cycle and the last core edge
before ``pix_valid`` rises is the FIFO write. A slower display side would
only make the figure larger. The three edges from issue to macro read (queue
write, grant, macro read, sections 8.1 and 8.3) are added, so a stage added
before the partition would not be seen.

4.1 Latency at internal end points
----------------------------------

``tb/trm_latency_monitor.sv`` is bound into ``trm_top`` and counts core
edges from the edge that takes a stamp at the port to the edge of its macro
write, and from the edge that loads the first readout word of a frame into
the issue register to the edge of the first FIFO write. Because it reaches
inside the design, it runs in the simulator and not in the sign-off bench.
``make bench-latency`` runs ``latency`` with the monitor and passes only
when both of its figures equal the bench's. ``make bench-latency-fails``
applies ``tests/cases/bad_readout_stage.patch``, one more register between
the issue register and the partitions, to a scratch copy of the RTL, and
passes only when that check fails. The results are given in the following
table.

========================= ================= =================== ==================
Target                    ``stamp_latency`` ``readout_latency`` Result
========================= ================= =================== ==================
``bench-latency``         7 (bench 7)       8 (bench 8)         Passes
``bench-latency-fails``   7 (bench 7)       9 (bench 8)         Fails as required
========================= ================= =================== ==================

4.2 Readout delay under load
----------------------------

``tb/trm_readout_delay_monitor.sv`` is bound into ``trm_top`` in the same
way and follows every readout word from the edge that loads it into the issue
register. Each partition answers in its own issue order, and the reorder
buffer pops the slots of a partition in the same order, so the monitor
pairs each word with its response and with its pop. A pop while the link is
down drops the word, and it is not counted as a FIFO write. The monitor
prints the following figures.

========================= ==========================================================================
Figure                    Counting
========================= ==========================================================================
``readout_words``         Readout words written to the FIFO
``readout_fifo_smallest`` Fewest core edges from issue to FIFO write. Without contention this is the
                          8 of ``readout_latency``
``readout_fifo_largest``  Most core edges from issue to FIFO write, set by a full FIFO when the
                          display side is slow
``readout_delay``         Largest edges from issue to the response at the reorder buffer less the
                          smallest, per partition, which is the partition's queue wait
``readout_third_gap``     Most core edges from the second to the third FIFO write of a frame, over
                          the frames in which the FIFO had space and the link was up in that gap
``readout_frames``        Frames counted for ``readout_third_gap``
========================= ==========================================================================

``make bench-readout-delay`` runs ``workload``, ``collide``, ``scroll``,
``trim`` and ``random`` (seed 1) at a core period of 9.708 ns on release
1.1's RTL. Every run must pass and print every figure, with
``readout_fifo_smallest`` equal to 8, ``readout_third_gap`` at most 7 and
``readout_delay`` at most 6. The gap limit is the whole number of core
cycles within the frame start margin of 7.9 cycles (Elver-TRM
Specification, section 3.5). The third word of a frame is issued one cycle
after the second, so a delay of 6 cycles on the third word alone reaches
that limit. The same runs on release 1.0's RTL are made with ``make
release-1.0-src readout-delay-runs
READOUT_DELAY_RTL=$PWD/build/release_1_0/src/rtl
READOUT_DELAY_DIR=build/readout_delay/release_1_0``. The results of both
releases are given in the following table, in core edges.

============ ======= ================== ================== ======= ======= ========== ======
Case         Words   Issue to FIFO, 1.0 Issue to FIFO, 1.1 Delay,  Delay,  Third word Frames
                                                           1.0     1.1     gap
============ ======= ================== ================== ======= ======= ========== ======
workload     32,768  8 to 91            8 to 91            2       3       1          2
collide      148,525 8 to 2,283         8 to 2,283         2       3       1          9
scroll       68,394  8 to 91            8 to 91            2       3       1          20
trim         51,310  8 to 253           8 to 253           2       3       1          19
random       67,504  8 to 91            8 to 91            2       2       1          4
============ ======= ================== ================== ======= ======= ========== ======

In ``trim`` release 1.1 drops two more words at a display reset than
release 1.0 and writes 51,308. The counted frames of ``scroll`` and
``trim`` include the 32 frame starts under stamps of section 3.6. The
largest issue to FIFO figures are time in the reorder buffer while the FIFO
is full, not in the partitions. Both releases stay well inside the limits,
and the arbiter of release 1.1 adds one cycle of delay in four of the five
cases.

``make bench-readout-delay-fails`` applies
``tests/cases/bad_readout_stage.patch`` to a scratch copy of release 1.1's
RTL and runs ``workload`` alone. The bench passes on that copy, but
``readout_fifo_smallest`` is 9 and the target passes only when the check
fails with that figure. ``bench-readout-delay`` takes about 19 s of wall
time and the bad input about 4 s.

5. Review findings
==================

The findings of the Elver-TRM Design Review are covered as follows. Each
check fails without the fix that the finding names.

====== ================ =======================================================================
ID     Run              Check
====== ================ =======================================================================
R1     ``scroll``       Per-row offset: a frame with one offset per frame fails the rows after a
                        commit
R2     ``epochs``       Expired pixels shown at trail lengths 0, 6 and 12 fail the frames
R3     ``reset_*``      Resets idle, in standby and mid-frame; a hung ``stamp_ready`` or
                        ``pix_frame_ready`` fails the ready waits
R4     ``bist``         A stuck bit in every macro from the gated state; a clear flag fails
R5     ``bist``         Macro model errors on an access next to an ``A_BIST_EN`` change or in
                        test mode; the frames after exit must be empty
R6     ``scroll``       Minimum tick, largest velocity, sweep running; every cleared line is
                        checked in the frames, and ``stamp_ready`` must recover
R7     ``trim``         ``k`` = 0, 1 and 15 against the model
R8     ``scroll``       ``FIGURE clear_cycles`` (256 measured); not checked against a limit
R9     none             Timing; not a bench item
R10    none             Timing; not a bench item
C1     ``epochs``       Codes that a frame with row commits skips must not return at age 15;
                        the last frame shows them if the sweep was skipped
C2     ``epochs``       A crossing while an advance is held; the stream must resume and the
                        stamp behind the advance must land under the new offset and epoch
C3     ``collide``,     Requests held during a frame or a core reset are served once; the frame
       ``reset_core``   count must equal the accepted requests
S1     ``reset_core``   A core reset between the acknowledge and the first FIFO write aborts the
                        frame with no beat and no ``pix_sof``; a served frame fails (section 3.8)
C4     ``scroll``       Echoes written at the entered column just after a commit must not show
                        at the opposite edge of the row in progress. Rows between them get an
                        echo beside the entered column, which is not blanked; the bench counts
                        the rows that show one under the old offset, which proves that the row
                        in progress was read after the echoes were written (two rows in the
                        current run)
====== ================ =======================================================================

The cases of the Elver-TRM Protocol Models (section 5) are covered as
listed in the following table.

================================ ============== ==========================================================
Case                             Run            Status
================================ ============== ==========================================================
advance_stale_readout            ``collide``    Passes, but was not seen to fail on the RTL without the
                                                fix (section 7)
late_stamp_replacing_frame       ``epochs``     Passes; the race was reached at both trail lengths
                                                (section 3.5)
advance_during_sweep             ``epochs``     Partly, by the advances held behind a sweep
row_commit_during_frame          ``epochs``     Partly, by two frames with row commits (finding C1)
stamp_before_column_clear        ``scroll``     Partly, by the echoes held through each crossing
stamp_after_clear_backlog        ``collide``    Passes
blank_rows_in_reorder_buffer     ``collide``    Passes; the contents of the reorder buffer at the commit
                                                are not seen at the ports
forwarding_back_to_back          ``collide``    Partly, by the stamps that hit one word
table_write_between_reads        ``collide``    Passes; the grant order is not seen at the ports, so an
                                                early table write would pass as well
stamp_wait_under_maintenance     ``stamp_wait`` Fails on release 1.0, 22 edges against 16; passes on release
                                                1.1 at 9 edges, in its sign-off run ``latency_wait``
                                                (section 3.5)
================================ ============== ==========================================================

6. Interpretations
==================

Where the Interface Specification leaves room, the bench takes the following
reading.

* A frame that runs when ``bist_en`` rises has ended for section 5 once the
  core side has read its last word. ``bist_ready`` may rise while the last
  beats are still in the FIFO, and the frame must still arrive whole and
  correct.
* After ``rst_core_n`` falls, only the beat then on ``pix_valid`` may leave
  (section 6). The bench fails a beat after 4 display clocks.
* ``pix_frame_ready`` must be low from the edge after an accepted request,
  and from 8 display clocks after ``bist_en`` rises.
* A frame counts as completed for the sweep rule once its last beat has left.
  The cases place no advance near the end of a frame.
* A core reset during memory test ends the test at once, without guard
  cycles. The macro model does not judge the rule of ``A_BIST_EN`` across a
  core reset.
* The figure ``frame_clocks`` counts both the first and the last clock, so a
  frame at full rate gives 65,536.

7. Results
==========

All twelve runs pass on the current RTL in Verilator 5.046 (``--binary
--timing``), with the random cases for seeds 2 and 3 as well. The checks of
sections 3.1 to 3.3 have not yet been run in the project's four-state
simulator. The sign-off command's design, bench and coverage checks pass at
both levels. Coverage and the mutation checks gave the results in the
following table, with the simulation time of the twelve runs on the RTL.

========= =============== ============ ===================== =========
Level     Lines, branches All mutants  Control logic mutants Runs
========= =============== ============ ===================== =========
trm_top   99.8%, 99.7%    28 of 30     19 of 20              32.6 s
trm_part  100%, 100%      28 of 30     18 of 20              34.5 s
========= =============== ============ ===================== =========

The checks of sections 3.1 to 3.3 catch four mutants of the partition that
the runs missed before: bit 2 of the age in the expiry compare of one code,
bit 3 of the trail length in the maintenance requests that ``u_part0`` and
``u_part2`` pass east, bit 2 of the test port address of one macro, and an
expire term held on for every grant.

The survivors of ``signoff run signoff/trm_top.toml --only mutants`` on the
runs before the cases of section 3.5 are given in the following table with
the reason why no sequence at the ports shows them. The partition's
survivors are those named by the run that gave the table above.

========= ================================================ ==================================================
Level     Survivor                                         Reason
========= ================================================ ==================================================
trm_top   13: ``u_part0.u_feedthru.busy`` without the      A request for ``u_part1`` wakes ``u_part0`` until
          stamp, maintenance and readout valid terms       ``u_part1`` returns its credit, which is after the
                                                           forwarded valid bit has fallen, so the gate stays
                                                           open without the term
trm_top   21: ``reads_outstanding[2]`` stuck at 0 in       ``u_part2`` is woken by the request itself, and its
          ``u_wake.pending``                               queue head and credit pulse keep its clock running
                                                           until the credit is returned
trm_top   107: ``u_router.even_data`` loaded without       The data register is read only with its valid bit,
          ``stamp_go``                                     which is loaded with ``stamp_go``
trm_part  23: ``intensity_table[7]`` stuck at 0, which is  Entry 15 is never shown (section 3.1)
          bit 7 of intensity entry 15
trm_part  The macro access guard of memory test            The top drains every queue before ``bist_en``
                                                           reaches the partitions and sends no request until
                                                           the exit, and the arbiter grants nothing in test
                                                           mode, so the guard never blocks an access
trm_part  The reset of the feedthrough's stamp valid bit   While the bit is set the partition's clock gate is
                                                           open, so it loads the reset valid bit of the
                                                           router at the first edge inside the reset
trm_part  The maintenance valid term of the                As for survivor 13; tried with a column clear that
          feedthrough's busy signal                        passes through ``u_part0`` and ``u_part2``,
                                                           followed by an idle check
========= ================================================ ==================================================

The sign-off command names a bit of the intensity table by its place in
the 128-bit vector of the whole table, in which entry 0 takes bits 127 to 120
and entry 15 bits 7 to 0. Survivor 23 of the release run,
``u_pipe.u_lut.intensity_table[7]`` stuck at 0 (bit 7 of 8), is therefore
bit 7 of entry 15 and not of entry 7. The mutated netlist confirms this, as
its lookup and its write decode both select the byte with the inverted
index. The mutants caught at ``intensity_table[21]`` and
``intensity_table[28]`` are bits of entries 13 and 12 in the same way. The
index of a shown pixel is at most the trail length plus 1, which is 13, so
no case can show entry 15, and the cases were left unchanged for it.

The model was run along the twelve sign-off runs to list the entries and
bits shown in every row of a checked frame that has a single candidate. In
each partition every bit of entries 0 to 13 is shown at 0 and at 1. Bit 7 of
entry 7 is first shown set in view row 0 of the first banded frame of
``epochs`` (section 3.1), where entry 7 is ``0xA1`` and is shown for age 6. A
copy of the RTL in which only the lookup of ``u_part0`` reads bit 7 of entry
7 as 0 failed ``epochs`` in the project's simulator, with 14 rows of that
frame differing from the model, all of them even rows of the bands read at
trail lengths 6 to 12. The same copy with bit 7 of entry 15 read as 0 passed.

The partition's mutation check was repeated on the current cases, those of
sections 3.5 and 3.6 included, with ``signoff run signoff/trm_part.toml
--only mutants``. It drew the same mutants, caught 28 of 30 and 18 of the 20
control logic mutants in 450 s, and left the four survivors of the table
above, survivor 23 among them:

.. code-block:: text

   survivor 23 (all): rtl/trm_part_lut.sv:31: u_pipe.u_lut.intensity_table[7]
   stuck at 0 (Yosys's $aldff, pin Q, bit 7 of 8)

The whole sign-off runs of release 1.0 (runs part-16 and top-26 of the run
records) repeated both levels' mutation checks on the same cases. They
caught 28 of 30 and 18 of 20 at the partition level and 28 of 30 and 19 of
20 at the top, and left the survivors of the table above. The design,
bench and coverage checks were run again at both levels on a machine with a
load average of 3 to 6 from other jobs, and the twelve runs took 32.3 s at
the top and 31.0 s at the partition level.

The figures are given in the following table.

=================== ========== ==========
Figure              Measured   Limit
=================== ========== ==========
``frame_clocks``    65,536     65,536
``stamp_latency``   7          8
``readout_latency`` 8          9
``clear_cycles``    256        none
=================== ========== ==========

The stamp latency is 6 edges into ``u_part0`` and ``u_part2`` and 7 into
``u_part1`` and ``u_part3``. The checks were seen to fail on bad inputs: a
changed row hash, a stuck bit in every macro in functional operation, an
access in test mode in a stand-alone run of the macro model, a changed case
file for ``--check``, the seeded faults of the model's self-test, and the RTL
without the serializer's first-beat hold (section 3.6). The
checks of section 3 failed on the four mutants named above, and the
generator refused banded frames with a band pitch of 12 rows.
A copy of the macro model whose test port ignored address bit 2 in one macro
set that macro's flag in the address march alone, with the parity reads
turned off.

With the case of section 3.4 in ``collide``, the twelve runs took between
27.8 s and 33.0 s of simulation at either level, as measured by the
sign-off command on a lightly loaded machine, and up to 40.6 s on a loaded
one. The cases of section 3.5 were paid for with the fast frames of section
3, which brought the totals to 33.9 s at the top and 37.1 s at the
partition level. The frame starts of section 3.6 add 0.84 ms to the 51.3 ms
of simulated time of the twelve runs, about 0.6 s at those rates.

The time of each run with the frame starts, as measured by ``signoff run
signoff/trm_top.toml --only design,bench,coverage`` and its partition
counterpart on a machine with a load average of 7 to 13 from other jobs, is
given in the following table with the figures before the change. The
figures of one run vary by up to 60% between the two levels, which run the
same simulation, so only the totals compare. A first run at the top at the
same time took 41.9 s, 14.7 s of it in ``epochs``, which the change does
not touch.

==================== ========== ========== =========== ==========
Run                  Top before Top now    Part before Part now
==================== ========== ========== =========== ==========
``workload``         1.26 s     1.25 s     1.88 s      1.94 s
``latency``          1.09 s     1.01 s     0.92 s      0.75 s
``scroll``           2.95 s     3.21 s     2.55 s      2.69 s
``epochs``           10.95 s    7.91 s     11.80 s     12.11 s
``trim``             2.51 s     3.16 s     3.39 s      2.58 s
``bist``             3.08 s     3.28 s     3.20 s      3.22 s
``reset_core``       2.44 s     2.28 s     2.36 s      1.61 s
``reset_disp``       1.52 s     1.54 s     1.01 s      1.52 s
``reset_both``       1.27 s     1.56 s     1.47 s      0.90 s
``standby``          0.69 s     0.77 s     0.80 s      0.76 s
``collide``          2.95 s     3.26 s     3.78 s      3.51 s
``random`` (seed 1)  3.37 s     3.40 s     3.96 s      2.89 s
Total                33.9 s     32.6 s     37.1 s      34.5 s
==================== ========== ========== =========== ==========

Both totals stay under the limit of 40 s. The first run at the top shows
that a loaded machine can still take them past it.

The case of section 3.4 passes both on the RTL of the partition sign-off,
in which an advance does not wait for the readout, and on the RTL in which
the advance waits until every issued readout word is granted. It did not
fail on the former, so the race of the Protocol Models (decision 1) was not
reached from the ports. A wider search on that RTL did not reach it either.
It took the advance at each of the cycles 636 to 647, with twelve orders of
the stamps at each, 144 attempts in all. The macro log shows why. There the
first stamp after the advance reads its macro 6 cycles after the bench takes
the advance, and the readout words of row 15 that are issued before the
advance are read within 5 cycles. With
the advance waiting for the readout, the first stamp reads its macro after
10 cycles. The check itself fails when one stamp after the advance of the
last attempt is sent without pixels, which shows as a blank word in row 15
of the last frame.

The generator used to take a sweep as ended once the latest time of the plan
had passed its end, although the bench can arrive earlier. It now waits from
the earliest time, which adds one wait before a trail length write in the
random case for seed 2.

7.1 Release 1.1
---------------

The release 1.1 bench was measured on its RTL with ``signoff run
signoff/trm_top_eco.toml --only lock,design,bench`` and its partition
counterpart, one after the other, and release 1.0's lists with
``signoff/trm_top.toml`` and ``signoff/trm_part.toml`` in an earlier
measurement on the same cases, each with its own ``--out``. All twelve runs
pass in each. The seconds are the CPU time of each run as Verilator reports
it, whose sum is the figure ``rtl_simulation_s`` against the limit of 40 s;
the runs of one configuration run side by side, so their wall times are
longer.

==================== ============= ============== ============= ==============
Run                  1.1 top       1.1 partition  1.0 top       1.0 partition
==================== ============= ============== ============= ==============
``workload``         2.06 s        1.15 s         1.72 s        1.65 s
``latency``          \-            \-             0.66 s        0.80 s
``latency_wait``     1.28 s        1.03 s         \-            \-
``scroll``           2.58 s        1.87 s         2.99 s        2.55 s
``epochs``           8.52 s        7.75 s         9.11 s        9.01 s
``trim``             2.55 s        2.09 s         3.79 s        3.00 s
``bist``             2.96 s        1.94 s         3.34 s        1.98 s
``reset_core``       1.86 s        1.66 s         2.29 s        2.39 s
``reset_disp``       0.93 s        0.88 s         1.26 s        1.55 s
``reset_both``       1.22 s        1.01 s         1.26 s        1.63 s
``standby``          0.47 s        0.42 s         0.43 s        0.81 s
``collide``          2.99 s        3.37 s         3.02 s        3.70 s
``random`` (seed 1)  2.18 s        2.32 s         2.21 s        3.63 s
Total                29.6 s        25.5 s         32.1 s        32.7 s
==================== ============= ============== ============= ==============

The machine carried other jobs in both measurements, with a load average
of 17 to 23 during the runs of release 1.1. At a load average of 20 to 29,
``epochs`` alone took 13.1 s at the partition level, so a loaded machine
can still bring a total close to the limit.

As before, one run varies by up to 60% between configurations that run the
same simulation, so only the totals compare. ``latency_wait`` adds about
0.2 to 0.6 s to ``latency``, and S1 (section 3.8) adds 0.2 ms of simulated
time to ``reset_core``.

The whole sign-off runs of release 1.1 (part-17 and top-27, with the rule
as released) gave 100% of lines and branches at the partition and 99.8% and
99.7% at the top (885 of 887 and 384 of 385; ``trm_top_bist.sv`` line 69
not reached), and caught 28 of 30 mutants and 18 of 20 control logic
mutants at the partition and 28 of 30 and 19 of 20 at the top, against the
bars of 26 and 14, as release 1.0 did. The partition's survivors are those
of the table of section 7 (numbered 20, 23, 90 and 109 in part-17). The
top's are 13 and 21 of that table and 111 (``u_router.even_data`` loaded
with ``stamp_go`` stuck at 1, survivor 107 of release 1.0). An earlier run
of the mutation check on the first form of the rule left one more control
survivor at the top, ``u_part2.u_arbiter.stamp_waited`` never reset, which
part-17 and top-27 did not draw. A core reset empties the partition's
queues, so at the first edge of the partition's clock after a reset no
head can be held back by a stale ``stamp_waited``, and that edge loads it
from the stamp head, which is empty. No sequence at the ports shows that
lost reset.

Release 1.6's release run (part-28 and top-44) gave the same coverage at
both levels (905 of 907 lines and 394 of 395 branches at the top), caught
28 of 30 and 18 of 20 at the partition and 28 of 30 and 19 of 20 at the
top. The top's survivors are 13 and 21 of the table of section 7 and the
control mutant ``u_part2.u_arbiter.stamp_waited`` never reset, explained
above. Release 1.5's run had drawn and missed ``u_router.even_data``
loaded with ``stamp_go`` stuck at 1 as well, which release 1.6's run did
not draw.

The bad inputs of release 1.1 and of the cases of this revision, with the
time of each target in the project's simulator, are:

============================== ==================================================== =======================
Target                         Bad input or run                                     Result
============================== ==================================================== =======================
``bench-stamp-wait-1.0``       Release 1.0's RTL, ``stamp_wait``                    Fails as required, 4 s
``bench-stamp-wait``           Release 1.1's RTL, ``latency_wait``                  Passes, 7 s
``bench-stamp-wait-fails``     Release 1.1's RTL with ``bad_stamp_wait.patch``      Fails as required, 6 s
``bench-bist-reset``           Release 1.1's RTL, ``bist_reset``                    Passes, 3 s
``bench-bist-reset-1.0``       Release 1.0's RTL, ``bist_reset``                    Passes, 3 s
``bench-bist-guard-fails``     ``bad_bist_guard_access.patch`` on release 1.0's and Fails as required, 5 s
                               1.1's RTL, ``bist_reset``
``bench-ack-reset-fails``      ``reset_core`` from ``bad_ack_reset.py``             Fails as required, 10 s
============================== ==================================================== =======================

All of them are in ``ci-bench``.

7.2 Release 1.1.1
-----------------

Release 1.1's sign-off bench took 28.0 s of simulation at the top and 29.9 s
at the partition in its release run, and 40 s at the top in a later CI run,
at the limit of 40 s that the design description sets for all twelve runs
together. Counting the instructions of the sign-off simulator's own build
of the bench showed where the time goes, as given in the following table
for ``latency_wait``.

========================================================= ==========
Part                                                      Share
========================================================= ==========
Simulator's work in each time step (triggers, passes,     about 50%
sampling for the design's assertions)
Delay queue and coroutines, mostly the two clock loops    about 11%
Design logic, partitions and top                          31 to 33%
Testbench code, checkers and SRAM model included          about 3%
========================================================= ==========

A clock written straight from a delay loop had every clock gate of the
design evaluated twice in each time step. The clocks now follow phase bits
through event controls, placed after every other process so that the
project's simulator keeps each process's random seed. Over the twelve runs
this took the instruction count from 171,191 M to 161,954 M (5.4% less,
every run faster) and the serial CPU time from 26.05 s to 23.76 s (8.8%
less, smallest of three repeats of each run of the compiled bench). The
bench figures of both levels, the RTL logs (but for the ``$finish`` line),
the gate-level logs of release 1.1's netlists (60 runs), ``ci-bench``'s
logs and the coverage and mutant scores are the same as before. Printing,
the checkers, the SRAM model, the program's waits and the loading of the
hex files each take under 1.5%, so none of them can give the rest. Named
events for the clocks cost 6% more, and one loop for both clocks or event
controls on the stimulus gave nothing.

The sign-off command's figure ``rtl_simulation_s`` moves by 15 to 20%
between runs of the same bench on a loaded machine, because the command
runs the twelve runs side by side beside its other checks. The following
table gives it for release 1.1.1 and release 1.2, whose RTL and testbench
code are release 1.1.1's.

================================================== ========= ===========
Run                                                Top       Partition
================================================== ========= ===========
Release 1.1.1 run (``make signoff``, part-19 and   35.0 s    38.3 s
top-29)
``signoff run --release`` on that build            32.7 s    29.5 s
CI (``make ci`` on ``0e5e8b9``)                    38.3 s    38.4 s
Release 1.2 run (``make signoff``, part-20 and     37.6 s    31.9 s
top-30)
``signoff run --release`` on that build            38.2 s    35.8 s
CI (``make ci`` on ``adab0e0``, release 1.2's      33.6 s    34.5 s
build inputs)
================================================== ========= ===========

The margin of at most 34 s was not reached in every run: the testbench's
own code is too small a share of the time, and the rest belongs to the
design and the simulator. The figure stays below the limit of 40 s in
each run above, and the item is listed as open.

8. Not covered
==============

* The lag of section 3.9 delays all four link synchronizers by one edge for
  a whole run. It does not model pointer bits that settle on different
  edges, a lag of one handshake alone or of two edges, and the pointer
  synchronizers stay ideal, so a two-bit step shows only as the step and
  never as a mixed sample. The core reset case needs the fast display
  clock, at which the FIFO runs empty at a row start, and rests on the
  simulator's fixed timing, which is why it sweeps five delays.
* The order of a reset's arrival at the link handshake and pointer
  synchronizers is not simulated with delays. It rests on the arrival
  bound of ``check-reset-crossing`` (section 9) on the routed top.
* The split of section 3.10 acts on ``pix_valid``, ``frame_ack`` and
  ``frame_launched`` alone. It computes their next values from a copy of the
  RTL's next-state logic and assumes that ``pix_ready`` does not change
  between the change of ``link_up`` and the next edge, which holds in its
  cases. Beats loaded in the three clocks after a core reset and then held
  by ``pix_ready`` low are not run, and the branch that finds one beat
  taken twice by its frame, row and beat is seen to fail only on the bad
  beat counter. Which display resets fall in a ``frame_start`` cycle
  follows the clocks' alignment, which the runs' minimum counts watch.
* In the held-beat case the bench's own checks of the held beat, its
  stability and unknown values, are off while the module hides
  ``pix_valid``, and the module checks stability but not unknown values.
  The reset's delay after the hold depends on the order in which the
  simulator wakes two processes at one edge, which the module checks. The
  new frame has 1,000 stamps, ``pix_ready`` rises only at 6,000 display
  clocks, and neither a display reset nor a stall in the new frame is run.

* The readout delay limit of 6 edges per word is stricter than the frame
  start margin needs. Under the top's issue limits the pipeline model lets
  a word wait 7 cycles at a frame start and 9 at a row edge with the third
  word still in time (Elver-TRM Protocol Models, section 3.6), and no case
  reaches those patterns, so a case that did would fail
  ``bench-readout-delay`` without a missed beat. No case places an epoch
  advance between a frame's first and third words.
* The bench does not run scan or the shift mode, and ``scan_out`` is not
  checked.
* Gate-level simulation, coverage-driven mutation and power are run by the
  sign-off command, not by this plan.
* The order of the sweep and the clear on one word is not forced; the sweep
  visits the word at a time the bench does not control.
* A trail length write during a checked frame is used only in the gaps of a
  banded frame (section 3.1), and an epoch advance or a table write only where
  it changes no shown pixel.
* Intensity entries 14 and 15 cannot be shown (section 3.1), so a fault in
  them is not seen at the ports.
* The guard that blocks macro access in a partition during memory test is
  backed by the arbiter, which grants nothing in test mode. A crossing timed
  into memory test does not reach the macros either way, so the guard alone
  is not tested.
* The assertion at the bank wrapper that forbids a macro access next to a
  change of ``A_BIST_EN`` checks pairs of edges of the partition's gated
  clock, and a reset at any time between the two cancels the check. Its
  earlier form compared the first edge after a reset with the last edge
  before it, which a partition whose gate stops during the reset does not
  separate. The case ``bist_reset`` reaches it: a core reset two edges after
  a test read strobe, with ``bist_en`` dropped during the reset, then stamps
  and a checked frame. ``make bench-bist-reset`` runs it in the project's
  simulator, where the new form passes, and ``make bench-bist-reset-fails``
  applies ``tests/cases/bad_bist_guard_reset.patch``, the earlier form, and
  passes only when the assertion fails. The sign-off simulator (Verilator
  5.046) takes the ``disable iff`` condition only at the assertion's clock
  ticks. The partition's gate stops during the reset, so the attempt of the
  last edge before the reset, which saw the test read reach the macro with
  ``A_BIST_EN`` high, completes at the first edge after it, where the reset
  has cleared ``bist_mode``, and fails (at 50,147 ns in ``u_part0``). The
  project's simulator cancels the attempt when the reset falls, as the
  language requires.

  For release 1.1 a form that changed the assertion's text alone was
  tried. It was clocked on ``posedge (clk || !rst_n)``, so it also ticked
  when the reset fell while the gated clock was low. In that form
  ``bist_reset`` passed on the RTL bench in both simulators, but the
  sign-off command's gate-level simulation at the top failed. There the
  partitions run as RTL beside the top's netlist, and all 24 runs, from
  random and from all-ones register states, failed at 102 ns with
  ``a_bist_guard`` in ``u_part3.u_bank0``. The likely cause is that the top's
  reset synchronizer starts at 1 and resets only at the first clock edge,
  so the tick at the fall of the partition's reset starts an attempt on
  values from the random start. The partition's own gate-level runs
  passed, because its netlist carries no assertion. The failure was not
  investigated further.
  Release 1.1 therefore keeps release 1.0's form of the assertion and lists
  ``bist``, and ``bist_reset`` runs in the project's simulator only, on
  release 1.1's RTL (``make bench-bist-reset``) and on release 1.0's
  (``make bench-bist-reset-1.0``).

  A design fault makes the assertion fail:
  ``tests/cases/bad_bist_guard_access.patch`` enables the macro in the
  cycle in which the bank wrapper clears its fail flag, the cycle before
  ``A_BIST_EN`` rises, and ``make bench-bist-guard-fails`` passes only when
  ``a_bist_guard`` fails on ``bist_reset`` with it, on the RTL of both
  releases. Faults in the guard cycles of ``trm_part_bist`` themselves
  (``func_ok`` raised as soon as ``bist_en`` falls, ``bist_mode`` without
  its reset) still pass every check, because the top sends no request or
  strobe in the cycles around a change of ``A_BIST_EN``.
* A frame request reset before its first beat is tested within one display
  clock of the acceptance, before the acknowledge, and about 100 ns after it,
  past the acknowledge and before the first word reaches the FIFO (section
  3.8). The window of about three display clocks after the acknowledge, in
  which either outcome is allowed, is not swept. No case places a core reset
  between the first FIFO write of an acknowledged frame and its first beat,
  where the frame's first beats can still leave.
* Under release 1.1's arbiter a readout word can also wait for stamps that
  were passed over (Interface Specification, section 8.3). The Elver-TRM
  Specification (section 3.5) gives release 1.1's readout delays, which are
  bounded with the sweep alone. With stamps beside the readout the model
  reaches its counter limit of 15 cycles (Elver-TRM Protocol Models,
  section 6, decision 7), so the frame start margin has no bound from the
  model on release 1.1. The sign-off bench does not
  measure the readout's delay under load. The monitor of section 4.2
  measures it outside that bench, in five cases, and finds at most 3 cycles
  on release 1.1 (2 on release 1.0) and a third word gap of 1 cycle at
  every counted frame start. These cases do not reach the model's
  worst-case patterns, so the figures are not a bound.
* The gap of at most 4 cycles between stamp grants (section 3.7) is not
  checked by the bench, which judges only the end of each burst against its
  plan.
* The race between an advance and a queued readout word (section 3.4) was
  not reached at the ports, so the bench would not see the advance issue
  readout under a stale epoch.
* The stamp rate under the workload is reported, not checked against a
  limit. The current RTL took 110,000 words in 110,000 core cycles.
* The frame starts of section 3.6 are made at ``k`` = 11 and 12 only, with
  stamps into the bank of the second word. Starts at ``k`` = 9 and 10, under
  a sweep alone, and at the first row after an ``oy`` commit are not made.

9. Implementation checks
========================

The sign-off command leaves some properties of the design unmeasured, and
the project checks them with its own scripts. Each check has a make target
``check-NAME`` and a target ``check-NAME-fails``, which runs it on a bad
input and passes only when it fails with the expected message. A missing
file, a tool error, a time-out or a report that cannot be read fails every
check.

The checks and their limits are listed in the following table.

========================== ================================ =======================================
Target                     Check                            Limit
========================== ================================ =======================================
``check-reset-x``          Control outputs after reset,     None unknown
                           RTL and netlists
``check-flat-timing``      Setup and hold across both       Slack not negative
                           levels, func and shift, slow
                           and fast corners
``check-clock-insertion``  ``clk_core`` and ``clk_disp``,    5.1 ns (Specification, section 6.4)
                           each from its port to every
                           register and macro clock pin it
                           reaches, all corners
``check-standby-power``    Standard-cell power in standby   15% (Specification, section 8.3)
                           over full load, typical corner
``check-tm2-spacing``      TopMetal2 lines wider than 5 um  5 um (Specification, section 8.1)
                           beside another over 50 um
``check-clock-slew``       Slew at every clock network      0.30 ns (Specification, section 8.5)
                           pin of both levels, every mode
                           and corner
``check-reset-crossing``   Each reset port's latest         One period of the receiving clock
                           arrival, through the registers'  less 1 ns (Specification, section
                           asynchronous clear, at the other 6.1)
                           domain's link handshake and
                           pointer first stages, slow
                           corner
``si-part-timing``,        Crosstalk-aware setup (slow)     Slack not negative (Specification,
``si-top-timing``,         and hold (fast), func and        section 8.6)
``si-flat-timing``         shift, each level and flat
``part-glitch``,           Glitch bound of every signal     30% of VDD (Specification,
``top-glitch``             net of the partition and of the  section 8.6)
                           top's nets in channels and
                           margins, three corners
``part14-eco-overflow``,   Incremental global route of      No track over capacity
``top14-eco-overflow``     each hold ECO round
``spice-glitch``           Circuit simulation of the five   Simulated peak at or below the bound
                           worst glitch victims of each     (Specification, section 8.6)
                           level, fast and slow corners
``spice-hold``             Circuit simulation of the worst  Router's early arrival with crosstalk
                           crosstalk hold paths of each     no later than the simulated one
                           level and flat, fast corner
``check-signoff-steps``    Every step of ``make signoff``   No failed step without a project row
                           and the figures of each project  in ``signoff/pending``, each figure
                           row of ``signoff/pending``, read no worse than listed; SIGNOFF PASS
                           from the step's log              at both levels
========================== ================================ =======================================

The reset benches drive ``trm_top`` and one ``trm_part`` at their ports,
with every input at its idle value and the kit's SRAM model, whose array
starts unknown. Both resets are held for three cycles of their own clock.
From the eighth cycle after release, ``stamp_ready``, ``bist_ready`` and
``bist_fail`` are sampled at every falling edge of ``clk_core`` for 6,000
cycles, and ``pix_valid``, ``pix_sof`` and ``pix_frame_ready`` at every
falling edge of ``clk_disp`` over the same time. The window covers the plane
clear. The partition bench holds ``wake`` high and samples the credit
pulses, the valid bits of the forwarded requests and responses and the fail
flags for 2,000 cycles. ``scan_out`` has no defined value outside shift and
is reported only.

The flat timing and insertion scripts link ``trm_top`` with the partition
netlist, read the top's parasitics and the partition's for each instance,
then the top's constraints of the mode with propagated clocks, one corner
per session. Each level's routed database is extracted once with the kit's
nominal rules, and the slow and fast corners take that capacitance 12%
higher and lower. From release 1.3 the extraction is OpenRCX's on the
routed DEF, as sign-off's is; the router's own extraction read 21% less
resistance on release 1.2's longest clock net. The timer does not join the
wires of two levels at a hierarchical pin, so each net that crosses a
partition's boundary is written as one net, the top's wire and the
partition's port net joined at the pin, and read again before timing.
Without the join a load inside a partition took the top driver's slew and
lost the top's wire (``u_part1``'s clock gate read 0.12 ns of slew for
0.35 ns in release 1.2). Every driver must carry parasitics, tie cells,
unloaded ports and drivers of nets without a load aside. Insertion is the
late arrival of the rising edge of each clock with the constraints' derates,
and each partition must contribute its registers and eight macro clock pins
on ``clk_core``. A register or macro clock pin on neither clock fails.

The clock slew check walks each clock's network from its source through
wires, buffers, inverters, clock gates and muxes in both levels to the
register and macro clock pins, keeps the pins where the timer shows the
clock arriving, and reads the slew at every one of them in each mode and
corner. It fails over 0.30 ns, the clock limit of the Specification,
section 8.5, and when a register or macro clock pin is not reached.

The power check simulates the ``workload`` and ``standby`` runs of the
testbench on the netlists with the kit's cell models, dumps the nets of the
top and of each partition, and reads the dumps into the power analysis at
the typical corner. The standby window is taken from the run's own
``FIGURE standby_start_ns`` and ``standby_end_ns``. Full load is the whole
workload run, whose lighter phases make the ratio pessimistic. At least 99%
of the pins must take their activity from the dump.

The crosstalk-aware timing and the glitch bound are described in the
Specification, section 8.6. The timing sessions read the project's corner
SPEFs, which equal sign-off's value for value, and the glitch check reads
sign-off's own, with the aggressors' fastest edges from a timing session
of the same corner.

The circuit simulations read the same extractions, layouts and glitch
reports, and write their decks under ``build/spice``. A deck whose text
and kit are unchanged is not simulated again. Each bound of the glitch
report is first computed again from the same inputs and must agree to
three decimals, so that a report and a layout of different runs fail. A
simulation that ends in an error, a deck without its measurement, or a
report line that can't be read fails the check.

The ECO overflow checks read the log of each round or ECO stage. Its
incremental global route is complete once detailed routing has started,
which each ECO script runs only after the route has ended, and its
overflow is the router's last overflow line before that start; a route
inside capacity prints none. A log in which detailed routing never starts
fails. The router's resource line does not mark the route's end, since it
is left out for a step shorter than about 0.1 s.

The verdict of ``make signoff`` is ``check-signoff-steps``, which runs
after every step. It reads the results files of the steps and the pending
list of sign-off, ``signoff/pending``. The list's rows under keys without a
colon are the project's own: each names a step that fails on a limit the
design misses, its figures with their listed values, and the limit with the
document that sets it; the rows under keys ``NAME:CHECK`` are left to the
sign-off command. The check holds, for each figure name, the log line that
gives it and how many lines must give it. A step with a row must run and
fail, and the worst of its lines must not exceed the listed value; a figure
better than listed is reported. A failed step without a row, a results line
or row that cannot be read, an unknown figure, a missing log and a sign-off
log without SIGNOFF PASS fail the verdict. While a project row stands, the
verdict's last line says that the run is open and the design not signed off
(SIGN-OFF STEPS OPEN), and it exits 0; the design is signed off (SIGN-OFF
STEPS PASSED) only when every step passed and no project row stands. The
list has four project rows: ``top-glitch`` and ``part-glitch`` (nets over
the bound and the worst bound), ``part14-eco-overflow`` (tracks over in the
worst round) and ``part14-depth`` (chain ends over four levels and the
deepest level).

The spacing check merges the TopMetal2 drawing layer of a GDS or DEF (134/0
in the kit's layer map). A shape is wide where an opening of 2.5 um keeps it,
and each pair of facing edges closer than 5 um whose projection exceeds
50 um is a violation when one edge lies on a wide part.

The bad inputs are listed in the following table.

========================== ================================================ ==========
Check                      Bad input                                        Result
========================== ================================================ ==========
``check-reset-x``          RTL copy without the resets of ``bist_ready``    Fails
                           and the partition's fail flags
``check-flat-timing``      Two-level test input (``tests/cases/flat_tiny``)  Fails
                           with a missing parasitics file, with its
                           worst register slowed by 12 ns, and with one
                           wire of its partition cut
``check-clock-slew``       The same test input against 0.01 ns              Fails
``check-clock-insertion``  The same test input with ``clk_disp`` added       Fails
                           behind a buffer and a clock gate: its port's
                           cells slowed by 6 ns (``clk_core`` within the
                           limit), its buffer disabled, the one-clock
                           top, and a limit of 0.1 ns
``check-standby-power``    Standby run with ``test_mode`` forced high       Fails
``check-tm2-spacing``      Generated layout with two faults                 Fails
``check-scan-enable``      Shift enable cut from one partition scan         Fails
                           flip-flop's enable
``top-antenna-strict``     Generated gate behind a diode joined only on     Fails
                           Metal3, which the kit's deck passes
``si-*-timing``            The partition's slow SPEF with one coupling of   Fails
                           its worst setup path raised to 0.5 pF; flat
                           SPEFs without coupling
``*-glitch``               A SPEF without coupling; one capacitor of the    Fails
                           passing victim nearest the limit raised; a lane
                           of its worst aggressor laid at 0.42 um beside
                           another passing victim in the DEF
``*-eco-overflow``         The partition's second round's log, which        Fails
                           passes with the router's resource lines taken
                           out, with one overflow line added before
                           detailed routing, and cut before detailed
                           routing starts
``spice-glitch``           Both levels' fast glitch reports with every      Fails
                           bound halved
``spice-hold``             The router's paths with every crosstalk arrival  Fails
                           0.2 ns later
``check-signoff-steps``    A steps folder whose failed steps are the four   Fails
                           misses of ``signoff/pending`` at their figures
                           (which passes as open; one in which every step
                           passed, beside a list without project rows,
                           passes as signed off), copied with one fault
                           each: an unlisted failed step, a project row
                           taken out of the list, a row whose step passed
                           or did not run, a figure above its listed value
                           (a count and a bound), a glitch corner's verdict
                           replaced by an error, a row with an unknown
                           figure, with none and without its limit, a row
                           whose step is in two results files, a missing
                           pending list, a missing log, an
                           unparsed result, a missing results file and a
                           top sign-off log with SIGNOFF FAIL
========================== ================================================ ==========

``make signoff`` runs every check on the routed layouts of both levels. The
results of run top-26, ``make signoff`` on a clean checkout of release 1.0
(commit ``250c23c``), are given in the following table. Every bad input of
the table above failed as expected in CI or in that run.

========================== ==================================================================
Check                      Result of run top-26
========================== ==================================================================
``check-reset-x``          Passes on the RTL and the final netlists of both levels
``check-flat-timing``      Setup +0.363 ns (func, slow), hold +0.035 ns (fast), both modes
``check-scan-enable``      10,694 scan enables reached, setup +16.694 ns, hold +0.224 ns
``check-clock-insertion``  3.453 ns slow, 2.249 ns typical, 1.579 ns fast, worst pin
``check-standby-power``    11.38% (workload 30.915 mW, standby 3.519 mW)
``check-tm2-spacing``      No pair under 5 um
========================== ==================================================================

The results of run top-31, ``make signoff`` on a clean checkout of release
1.3, are given in the following table, on release 1.3's partition and top.

========================== ==================================================================
Check                      Result of run top-31
========================== ==================================================================
``check-reset-x``          Passes on the RTL and the final netlists of both levels
``check-flat-timing``      Setup +1.218 ns (func, slow), hold +0.076 ns (fast), both modes
``check-scan-enable``      10,698 scan enables reached, setup +17.467 ns, hold +0.270 ns
``check-clock-insertion``  2.822 ns slow, 1.789 ns typical, 1.243 ns fast, worst pin
``check-clock-slew``       16,130 pins, worst 0.278 ns (slow), 0.228 ns (typical), 0.195 ns
                           (fast), both modes
``check-standby-power``    11.00% (workload 29.347 mW, standby 3.228 mW)
``check-tm2-spacing``      No pair under 5 um
========================== ==================================================================

The results of run top-32, ``make signoff`` on a clean checkout of release
1.4 (commit ``9d7db9b``), are given in the following table, on release
1.4's partition and top. The other checks gave release 1.3's figures but
for hold across both levels (+0.094 ns), the insertion at the slow corner
(2.820 ns) and the standby ratio (10.94%, workload 29.520 mW, standby
3.230 mW).

========================== ==================================================================
Check                      Result of run top-32
========================== ==================================================================
``si-part-timing``         Setup +0.081 ns (slow), hold +0.010 ns (fast), both modes
``si-top-timing``          Setup +0.052 ns (slow), hold +0.074 ns (fast), both modes
``si-flat-timing``         Setup +0.052 ns (slow), hold +0.011 ns (fast), both modes
``top-glitch``             Fails: 420, 430 and 431 of 1,082 nets over at the slow, typical
                           and fast corners, worst 1.288 of VDD
``part-glitch``            Fails: 4,726, 4,728 and 4,546 of 15,867 nets over, worst 1.101
                           of VDD
``part14-eco-overflow``    Fails: the first round's incremental route 33 tracks over
``top14-eco-overflow``     No track over
========================== ==================================================================

The results of run top-33, ``make signoff`` on a clean checkout of release
1.4's second layout (commit ``d4e15a8``), are given in the following
table. The other checks gave top-32's figures but for hold across both
levels (+0.095 ns) and the standby ratio (10.95%, workload 29.512 mW,
standby 3.230 mW).

========================== ==================================================================
Check                      Result of run top-33
========================== ==================================================================
``si-part-timing``         Setup +0.180 ns (slow), hold +0.010 ns (fast), both modes
``si-top-timing``          Setup +0.052 ns (slow), hold +0.074 ns (fast), both modes
``si-flat-timing``         Setup +0.046 ns (slow), hold +0.011 ns (fast), both modes
``top-glitch``             Fails: 420, 430 and 431 of 1,082 nets over at the slow, typical
                           and fast corners, worst 1.288 of VDD
``part-glitch``            Fails: 4,726, 4,732 and 4,546 of 15,774 nets over, worst 1.104
                           of VDD
``spice-glitch``           20 victims, every simulated peak under its bound (ratio at most
                           0.921), none under 30% of VDD in simulation
``spice-hold``             7 paths, the router's crosstalk arrival 0.079 to 0.378 ns earlier
                           than simulated
``part14-eco-overflow``    Fails: the first round's incremental route 33 tracks over
``top14-eco-overflow``     No track over
``part14-depth``           Fails: 2 chain ends of 5 levels
========================== ==================================================================

The results of run top-44, ``make signoff`` on a clean checkout of release
1.6, are given in the following table, on release 1.4's partition and
release 1.6's top. The partition's checks gave top-33's figures.

========================== ==================================================================
Check                      Result of run top-44
========================== ==================================================================
``check-flat-timing``      Setup +1.470 ns (func, slow), hold +0.095 ns (fast), both modes
``check-scan-enable``      10,707 scan enables reached, setup +17.479 ns, hold +0.278 ns
``check-clock-insertion``  ``clk_core`` 2.853, 1.858, 1.274 ns and ``clk_disp`` 0.655, 0.412,
                           0.277 ns slow, typical, fast
``check-clock-slew``       16,115 pins, worst 0.228 ns (slow), both modes
``check-reset-crossing``   ``rst_core_n`` 9.007 ns at the handshakes and 9.315 ns at the
                           pointer against 14.384 ns, ``rst_disp_n`` 2.787 and 2.686 ns
                           against 8.708 ns
``check-standby-power``    11.33% (workload 29.805 mW, standby 3.378 mW)
``si-top-timing``          Setup +0.294 ns (slow), hold +0.025 ns (fast), both modes
``si-flat-timing``         Setup +0.194 ns (slow), hold +0.011 ns (fast, shift), both modes
``top-glitch``             Fails: 450, 460 and 462 of 1,111 nets over at the slow, typical
                           and fast corners, worst 1.236 of VDD
``top16-eco-overflow``     No track over, in the hold round and the four ECO stages
``spice-glitch``           20 victims, every simulated peak under its bound (ratio at most
                           0.921), none under 30% of VDD in simulation
``spice-hold``             7 paths, the router's crosstalk arrival 0.050 to 0.378 ns earlier
                           than simulated
========================== ==================================================================

