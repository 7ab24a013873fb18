.. ===========================================================================
.. release_1_4.rst
.. Release 1.4 runs part-22, top-32, part-23 and top-33
.. ===========================================================================

=====================================================
Runs part-22, top-32, part-23 and top-33: release 1.4
=====================================================

1. Changes
==========

Release 1.4 measures signal integrity at both levels by the method of the
Elver-TRM Specification, section 8.6, and closes crosstalk-aware timing by
delay cells on release 1.3's routed layouts. The RTL, the testbench, the
constraints, every cell of release 1.3 and all of release 1.3's wires but
those of the changed nets are kept. The method and the plans were reviewed
before the first layout (Elver-TRM Design Review, section 7).

The release commit was laid out twice. The first (commit ``9d7db9b``, runs
part-22 and top-32) added a delay cell in series before each failing pin,
and its chains behind release 1.3's hold cells grew to 6 levels. The second
resizes those hold cells in place where their rows have room and adds
cells only elsewhere (section 3); it also adds circuit simulation of the
method's worst cases (section 11) and layout trials of the glitch fixes
(section 4). Its release run is given in section 6.

2. Crosstalk-aware timing of release 1.3
=========================================

The first measurement, ``make si-timing TOP_RELEASE=1.3`` on release 1.3's
levels, is given in the following table. Setup is at the slow corner and
hold at the fast corner; the first figure of each cell is by the tables,
the second with crosstalk.

========== ========================== ==========================
Level      Setup, func (ns)           Hold, func and shift (ns)
========== ========================== ==========================
Partition  +0.732 / +0.392            +0.046 / -0.173 (716 ends)
Top        +0.842 / +0.052            +0.151 / -0.039 (1 end)
Flat       +0.753 / +0.050            +0.076 / -0.173 (2,193 ends)
========== ========================== ==========================

Release 1.3's run record gave -0.721 ns for the top, on paths into
``u_serializer.pix_data``. That reading used the router's full sign-off
aim, whose share factor of 1.04 and stacking term are no crosstalk. With
the tables' factors and the coupling term alone, the path from
``u_fifo_write.g_entry[2].word[131]`` to ``u_serializer.pix_data[14]``, a
maximum-delay crossing of 9.708 ns, reads +0.385 ns, against +3.421 ns by
the tables. Its stages with the largest crosstalk deltas are given in the
following table, with each output net's coupling and largest aggressor.

======================= ============= ======== ===== ======== ============================ =============================
Stage (output pin)      Cell          Table ns XT ns Delta ns Net, total / coupled fF      Largest aggressor (fF)
======================= ============= ======== ===== ======== ============================ =============================
``_09754_/Y``           ``nand4_1``   0.483    1.061 +0.578   ``_02564_``, 20.6 / 10.8     ``net5714`` (2.1)
``_09755_/Y``           ``a22oi_1``   0.481    0.807 +0.326   ``_02565_``, 15.8 / 9.3      ``net2968`` (1.6)
``_09623_/Y``           ``nand4_1``   0.297    0.536 +0.239   ``_02433_``, 7.5 / 0.5       ``_02474_`` (0.3)
``fanout9263/X``        ``buf_1``     0.278    0.462 +0.184   ``net9244``, 24.1 / 9.7      ``net4298`` (2.8)
``word[131]$_DFF_P_/Q`` ``sdfrbpq_1`` 0.439    0.612 +0.173   the register's Q, 11.8 / 2.4 entry 1's ``word[134]`` (1.2)
======================= ============= ======== ===== ======== ============================ =============================

The path has 24 stages, and crosstalk adds 3.036 ns to it in all, at
every stage, since the egress strip's nets couple to half or more of their
capacitance and their aggressors switch in the same cycle. The stage
``_09623_`` has little coupling of its own and is slowed through its
input's edge. The path keeps 0.385 ns, and the worst setup path of the top
(+0.052 ns) is another path into the same registers.

The hold misses are short paths whose gates the early-edge reading
hastens: in the partition, from the banks' read-data registers and the
merge pipeline into the SRAMs' data and address inputs of both ports (244
``A_BIST_DIN``, 232 ``A_DIN``, 37 ``A_ADDR``, 35 ``A_BIST_ADDR``) and from
the partition's inputs into the feedthrough registers (158); at the top,
the path from the port ``bist_en`` through four gates into
``u_input.stamp_ready``. Their setup slack with crosstalk at the slow
corner is at least 0.82 ns (``rsp_fwd_data``), 1.05 ns at ``A_DIN`` and
over 5.6 ns at the addresses and BIST inputs.

3. Hold with crosstalk
======================

No wire change can give a short path the delay that the early-edge reading
takes from it: a detour of the 0.05 to 0.2 ns needed at the fast corner
would run hundreds of micrometres beside other nets and couple more. Each
failing pin therefore takes a delay cell, added to release 1.3's routed
database with every other cell kept in place (``flow/si_hold_eco.tcl``),
in rounds that time the level alone and both levels flat again until no
pin of the level has less than 0.01 ns of hold with crosstalk
(``scripts/si_hold_rounds.sh``). The runs that decided the ECO are listed in
the following table (partition, hold with crosstalk at the fast corner).

=========== ============================================================= ======== ======== ===========
Run         Change                                                        Cells    Hold ns  ECO route
=========== ============================================================= ======== ======== ===========
eco14-1     One cell per failing pin, chosen by table delay               724      -0.093   5 over
            (dlygate4sd1_1 to sd3_1): the reading took most of each
            cell's delay (mean gains 0.011, 0.048, 0.152 ns)
eco14-2     Cells chosen by those gains, a second round                   729      +0.000   43 over
eco14-3     Pins under 0.01 ns, flat copies included (three rounds)       850      +0.010   43 over
eco14-4     Cells halfway to the pins' drivers                            847      +0.010   30 over
eco14-5     A quarter of the way: halfway, a weak delay cell reached      852      +0.010   33 over
            an SRAM input of bank 2 in 0.72 ns (limit 0.595 ns)
eco14-6     A hold cell ahead of the pin resized in place where its row   759 and  +0.010   33 over
            has room, before any cell is added in series: eco14-5's       93
            chains of up to 6 levels stood behind release 1.3's hold      resized
            cells
=========== ============================================================= ======== ======== ===========

Eco14-6 is release 1.4's partition. Where one or two of release 1.3's
hold cells stand ahead of a failing pin, the nearer one with room in its
row takes a longer delay cell in its place (93 cells: 73 to
``dlygate4sd3_1``, 20 to ``dlygate4sd2_1``), and every other failing pin
gets a cell of its own (759: 612 ``dlygate4sd3_1`` and 147
``dlygate4sd2_1``), before SRAM inputs and feedthrough registers. The top
adds one ``dlygate4sd3_1`` before ``u_input.stamp_ready``
(``runs/release_1_4_hold_cells.txt`` lists each with its pin and slack).
Eco14-5's 852 cells stood in series with those hold cells on 55 chain ends
and made them up to 6 levels deep; eco14-6 leaves 2 chain ends at 5
levels, behind hold cells whose rows have no room, where the depth check
counts the ECO's cells as the hold cells that they are. The partition's
first incremental global route ends 33 tracks over on 33 gcell edges, all
with free tracks, in the logic band under bank 2's pin row and at x =
1,100 to 1,190 um of the band's top, as eco14-5's did. With the
partition's own global-route settings sourced into the ECO, the layout is
the same, file for file; detailed routing has no violation.
The top's ends inside capacity.

4. Glitch
=========

The glitch bound of release 1.3's levels, by the method of the
Specification, section 8.6, is given in the following table for each
stage of the method, at the slow corner.

============================================================ ========================= ==========================
Bound                                                        Top, nets over (worst)    Partition, nets over (worst)
============================================================ ========================= ==========================
Devgan's steady state, folded neighbours at each load        858 (38.3 VDD)            8,244 (8.70 VDD)
Window of each aggressor's edge over its step response       510 (1.17 VDD)            8,635 (1.13 VDD)
Nearest neighbour per side, receiving pins' capacitance      420 (1.12 VDD)            4,619 (1.00 VDD)
============================================================ ========================= ==========================

The worst victims at the top are the repeater lanes along the margins
(``length_repeater_130_out``, 636 um beside ``length_repeater_194_out``,
from a ``buf_4`` of 1.12 kOhm) and the nets through the vertical channel
(``length_repeater_121_out``, 1,493 um beside ``length_repeater_137_out``,
from a ``buf_16``). In the partition the nets over the limit are spread over
every kind: 1,454 of 7,391 nets of synthesized logic, 974 of 1,749 tree
nets, 311 of 316 length repeaters, 221 of 232 read-data nets of the banks,
340 of 496 nets of the merge pipeline and 37 of 320 clock nets.

Four fixes were laid out on copies of release 1.4's routed top, each
routed again incrementally, extracted by the project's extraction (whose
nominal SPEF equals sign-off's, value for value) and judged by the same
check. The unchanged top gives 431 nets over at the fast corner on it, as
on sign-off's SPEFs. The results are given in the following table; a net
cut by repeaters counts once, as over if any of its parts is.

======================================= ========= ========= ============ ============== =========
Fix                                     Over,     Over,     Worst, fast  Cells          GRT over
                                        fast      slow      VDD
======================================= ========= ========= ============ ============== =========
None (release 1.4)                      431       420       1.288        \-              0
Three times the least spacing on the    \-        416       1.14 (slow)  \-              1,859
337 failing margin nets (wire-only)
Holding drivers resized in place to     433       412       1.324        131 resized    0
the strongest that fits
Repeaters (buf_8) every 400 um on       449       442       1.278        332 added      0
victims of 400 um or more, staggered
against the worst aggressor's
Drivers and repeaters together          441       423       1.344        131 resized,   0
                                                                         333 added
======================================= ========= ========= ============ ============== =========

The spacing trial was judged at the slow corner during release 1.4's
first layout, by a script that the repository does not keep. The others
are ``make top-glitch-trial-drivers``, ``top-glitch-trial-repeaters`` and
``top-glitch-trial-both`` on the working build, each routed without
violation, with setup at the slow corner of at least +0.814 ns and hold at
the fast corner of +0.151 ns by the tables. No fix brings the count down:

- Stronger drivers lowered the bound of the nets they drive (130 over
  became 120, mean 0.729 to 0.659 of VDD), but their edges became 2.2 times
  steeper (median 66 to 24 ps), and 16 other nets went over, seven of them
  beside a resized driver (``partition_clock_north_east_2_out`` rose from
  0.177 to 0.501 of VDD with the same coupling). 144 drivers could not be
  resized: 88 are already 16x, 50 are flip-flops, partition pins or delay
  cells, and the rest are ports.
- Repeaters cut 191 of the 286 long victims into segments of 349 um
  (median). Only 2 of them came under the limit (worst part 0.846 to 0.668
  of VDD on average), 270 of the 314 new segment nets are over, and 21
  other nets went over. The 83 nets through the channels, the worst among
  them, could not be repeated, since the channels are hard blockages with
  no rows.
- In a bundle of like lanes a stronger driver or a shorter segment shortens
  the victim's time constant and its neighbours' edges alike, so the bound
  stays at 0.6 to 0.8 of the coupled share. On the 431 failing nets the
  coupled and folded capacitance is a median 91% of the net's (67% at the
  10th percentile), and the folded neighbours give a median 73% of the
  bound. The bound adds every aggressor at its own worst edge whatever the
  timing windows, so staggering earns nothing by it.
- Shields at ground beside a lane take its neighbours' coupling away, but
  double the tracks the lane needs. The south margin's entry already uses
  114 of its Metal3 and Metal5 tracks against a derated 135, and the nets
  between the fences, already at the 1.0 ns transition limit (0.964 ns),
  would gain the shields' capacitance. Release 1.2's floorplan, which
  release 1.4 keeps, has no room for them, and no shield was laid out.

The same kinds of fix were laid out on a copy of release 1.4's partition
(``make part-glitch-trial-drivers``, ``-spacing`` and ``-repeaters``), with
the project's extraction, whose nominal SPEF equals sign-off's, and the
same check. The results are given in the following table; the global-route
figure is set beside that of the same session with the same nets routed
again unchanged, since the partition's route is over its derated capacity
already.

======================================= ============= ============ ================= =================
Fix                                     Over, fast /  Worst, fast  Changed           GRT over (same
                                        slow          VDD                            nets unchanged)
======================================= ============= ============ ================= =================
None (release 1.4)                      4,546 / 4,726 1.104        \-                \-
Drivers resized in place, every         4,502 / 4,653 1.154        904 cells         558 (636)
function, where the row has room
Twice the least spacing on 313 length   stopped       \-           1,532 nets        97,728 first
repeaters, 997 tree and 222 read-data                                                pass (3,029)
nets (wire-only)
The same on the 313 length repeaters    stopped       \-           313 nets          19,022 (270)
alone
Repeaters (buf_4) every 400 um on       4,658 / 4,890 1.121        845 added on      403 (369)
victims with 400 um of wire or more                                768 nets
======================================= ============= ============ ================= =================

Stronger drivers saved about 1% of the count: 2,375 of the 3,279 drivers
that a stronger cell exists for have no room in their rows, 1,460 are the
strongest of their function already, and on the 904 resized nets the
bound fell only from 0.567 to 0.499 of VDD on average while 158 other nets
went over, 60 of them beside a resized driver. Hold by the tables fell
from +0.091 to +0.059 ns. The spacing rule needs a free track on each side
of a wire in a partition whose route is already about 1,500 tracks over
its derated capacity, and the router gave the rule up on a thousand nets
or more; an earlier run that was routed in detail ended with tens of
thousands of violations, so the trial stops before detailed routing. Three
times the least spacing gives the same tracks as twice on the 0.42 and
0.48 um pitches and was not laid out. Repeaters brought none of the 768
cut nets under the limit (worst part 0.827 to 0.755 of VDD on average),
put 160 other nets over, cost 0.225 ns of setup in the reset tree and left
one SRAM input over its slew limit. As at the top, each segment's bound
stays near its coupled share in bundles of like wires.

Margin nets driven by ``buf_4`` average 0.15 of VDD at 100 to 200 um and
0.34 at 200 to 300 um on the unchanged top, which suggests repeaters under
every 200 um, about five times as many, each of which would also hasten
its neighbours' edges; that was not tried.

The glitch check is open. What limits it is the kit's lack of noise data:
the bound compares each net's charge sharing with a DC limit of 30% of
VDD, while a receiver's immunity to a pulse of 50 to 200 ps is larger.

5. Working runs of the sign-off command
=======================================

The working build's levels were signed off before the release commit, with
``--record`` to write their figures into ``runs/signoff.csv``: SIGNOFF PASS
for the partition (30 passed, ``frozen`` 4 of 4 against release 1.3's
partition) and for the top (31 passed, ``frozen`` 5 of 5 against release
1.3's top). The partition's first run on the ECO with its cells halfway to
their drivers failed ``electrical`` on ``u_bank2.u_sram.u_macro/A_DIN[58]``
(0.7195 ns against 0.5952), which the placement a quarter of the way
mended. The figures of the release run are in section 6.

The second layout's working build was signed off before its release
commit. The partition passed (SIGNOFF PASS, 31 passed, ``frozen`` 4 of 4
with 93 cells resized, none moved or removed) in a folder of its own and
again with ``--record`` in its usual folder, which renewed the partition's
figures in ``runs/signoff.csv``. The top, run in a folder of its own while
the partition's usual folder still held the first layout's run, failed
``levels`` and ``lvs`` because no run had judged the new partition GDS,
and ``drc`` because the check then read into the partitions and their
SRAMs, whose layout has shapes off the 5 nm grid (16,384 markers of
``metal1_pin_Offgrid`` in ``RM_IHPSG13_1P_BLDRV``), and ``record`` on the
top's power, which then left the partitions out. Every other check
passed, and the release run, with the partition's run in its usual folder,
passed all of them. The top's figures in ``runs/signoff.csv`` are
top-32's: top-33's slack, area and wire length are the same, and its power
differs by 0.03%.

6. Release run
==============

Part-23 and top-33 are ``make signoff`` on a clean checkout of the release
commit ``d4e15a8`` beside the locked limits, with a build folder of their
own, in 68 minutes. Both levels' layouts are byte-equal to the working
build's (partition DEF md5 ``ef09d7af718c``, top DEF ``5adaf0835d96``, GDS
digests ``7df4114e878d`` and ``32c11390af39``). The top's DEF equals that
of part-22 and top-32, release 1.4's first release run on commit
``9d7db9b``, on whose working build the top's extra DRC rules ran (862
rules, 0 markers, 27 minutes, the partitions as black boxes). The stricter
antenna check ran on the merged top of this working build (0 markers, 16.9
minutes). The figures of the run are given in the following table.

=================================== ================== ================== ==================
Figure                              Release 1.3        Release 1.4, first Release 1.4
                                    (part-21, top-31)  (part-22, top-32)  (part-23, top-33)
=================================== ================== ================== ==================
Sign-off, partition                 PASS               PASS, 31 passed    PASS, 31 passed
Sign-off, top                       PASS               PASS, 32 passed    PASS, 32 passed
Steps of make signoff               55 of 55 passed    67 of 71 passed    71 of 75 passed
Partition setup / hold              +0.731 / +0.048    +0.719 / +0.090    +0.718 / +0.091
Top setup / hold                    +0.842 / +0.151    +0.842 / +0.151    +0.842 / +0.151
Flat setup / hold                   +1.218 / +0.076    +1.218 / +0.094    +1.218 / +0.095
Crosstalk setup, part / top / flat  +0.392 / +0.052 /  +0.081 / +0.052 /  +0.180 / +0.052 /
                                    +0.050             +0.052             +0.046
Crosstalk hold, part / top / flat   -0.173 / -0.042 /  +0.010 / +0.074 /  +0.010 / +0.074 /
                                    -0.174             +0.011             +0.011
Glitch, nets over, top / part       420 / 4,619 (slow) 431 / 4,728        431 / 4,732
Worst data slew, top / partition    0.964 / 0.538      0.964 / 0.536      0.964 / 0.591
Deepest buffer chain, partition     4                  6 (55 ends over)   5 (2 ends over)
Insertion, slow                     2.822              2.820              2.820
Standby, full load                  11.00%, 29.347 mW  10.94%, 29.520 mW  10.95%, 29.512 mW
IR drop, partition / top            0.043% / 0.143%    0.043% / 0.143%    0.043% / 0.143%
Placed cells, partition / top       15,505 / 19,303    16,357 / 19,304    16,265 / 19,304
Bench, partition / top              36.8 / 38.1 s      38.4 / 38.3 s      33.5 / 32.2 s
=================================== ================== ================== ==================

The four steps that failed are the listed misses of release 1.4:
``top-glitch`` and ``part-glitch`` (section 4), ``part14-eco-overflow``
(section 3) and ``part14-depth``. The last fails on 2 chain ends of 5
levels, from ``rsp_thru_valid`` and ``u_bist.bist_data_reg[5]``, where the
hold cells ``hold19598`` and ``hold19753``, and ``hold19616`` and
``hold19622``, have no room in their rows for a longer delay cell and an
added cell stands behind them. The new checks ``spice-glitch`` and
``spice-hold`` passed with their bad inputs (section 11). Releases 1.0 to
1.3 were rebuilt equal to their checksums.

The partition's worst data slew rose from 0.536 to 0.591 ns, at
``u_bank0``'s ``A_BIST_DIN[55]`` at the slow corner, 4 ps under the
macro's own limit of 0.5952 ns. Its driver ``hold19558`` was a ``buf_4``
hold cell of release 1.3, before that pin and a further hold cell, and is
now a ``dlygate4sd2_1``, whose weaker output the ECO took for the hold it
needed. Sign-off's ``electrical`` check passes on it. The partition's
setup margin fell from +0.731 to +0.718 ns, on the feedthrough path from
``rsp_thru_valid`` that the delay cells load.

7. Worst paths
==============

The worst end points of each level by the tables, from ``make worst-paths
TOP_RELEASE=1.4`` on the working build, whose layouts equal the release
run's, are given below. The partition's worst setup path is still
``rsp_thru_valid`` into the root clock gate; the delay cells before the
feedthrough registers made those registers its next-worst ends.

.. code-block:: text

   trm_part slow  max
    1    0.722  rsp_thru_valid          -> u_clock_gate.u_cell/GATE
    2    0.851  rsp_thru_valid          -> u_feedthru.rsp_fwd_data[57]$_DFFE_PP_/D
    3    0.863  rsp_thru_valid          -> u_feedthru.rsp_fwd_data[61]$_DFFE_PP_/D

   trm_part fast  min
    1    0.090  scan_in[0]              -> u_bank1.read_data[50]$_DFF_P_/SCD
    2    0.095  u_arbiter.grant_bank_select[0]$_DFF_PN0_/Q -> u_bank0.u_sram.u_macro/A_REN
    3    0.104  bist_wen                -> u_bist.bist_wen_reg$_DFF_PN0_/D

   trm_top  slow  max
    1    0.842  stamp_valid             -> u_input.head_data[22]$_DFFE_PP_/D
    2    0.861  stamp_valid             -> u_input.head_data[15]$_DFFE_PP_/D

   trm_top  fast  min
    1    0.151  u_reorder.g_part[0].g_slot[0].word[27]$_DFF_P_/Q -> ...word[30]$_DFF_P_/SCD
    2    0.155  u_reorder.g_part[3].g_slot[0].word[30]$_DFF_P_/Q -> ...word[2]$_DFF_P_/SCD

With crosstalk (``make si-timing TOP_RELEASE=1.4``, the reports in
``build/trm_top_1_4/si_timing``), the worst end points are those of the
following table.

========== ======================= ================================================ ==========
Level      Check                   End point                                        Slack ns
========== ======================= ================================================ ==========
Partition  setup, slow, func       ``u_feedthru.rsp_fwd_data[96]$_DFFE_PP_/D``      +0.180
Partition  hold, fast, both modes  ``u_maint_queue.entry[1][14]$_DFFE_PP_/D``       +0.010
Top        setup, slow, func       ``u_router.odd_data[30]$_DFFE_PP_/D``            +0.052
Top        hold, fast, shift       ``u_serializer.pix_sof$_DFFE_PN0P_/D``           +0.074
Flat       setup, slow, func       ``u_part0/u_bank1.read_data[50]$_DFF_P_/SCD``    +0.046
Flat       hold, fast, shift       ``u_part1/u_bank3.u_sram.u_macro/A_BIST_DIN[7]`` +0.011
========== ======================= ================================================ ==========

8. Worst glitch victims
=======================

The five worst victims of each level at the fast corner, the worst corner
of both, from ``make top-glitch part-glitch TOP_RELEASE=1.4`` in the release
run (top-33), are given in the following table. Coupled length is the parallel run
beside the worst aggressor; the capacitances are the SPEF's couplings and
the folded ones.

============================= ===== ============================= ======== ============ =================
Victim                        Bound Worst aggressor               Length   SPEF/folded  Holding driver
                              VDD                                 um       fF           (kOhm)
============================= ===== ============================= ======== ============ =================
``length_repeater_121_out``   1.288 ``length_repeater_137_out``   1,492.9  138.3/157.2  ``buf_16`` (0.12)
``length_repeater_137_out``   1.222 ``length_repeater_121_out``   1,492.9  148.6/151.1  ``buf_16`` (0.12)
``length_repeater_193_out``   1.194 ``_00304_``                   1,298.0  99.9/158.7   ``buf_16`` (0.12)
``length_repeater_95_out``    1.176 ``net5633``                   1,140.7  61.2/176.3   ``buf_16`` (0.12)
``length_repeater_130_out``   1.141 ``length_repeater_194_out``   636.1    83.6/133.0   ``buf_4`` (0.47)
``length_repeater_1611_net``  1.104 ``length_repeater_1486_net``  106.4    93.5/39.8    ``buf_4`` (0.47)
``_01757_``                   1.086 ``length_repeater_1764_net``  243.0    109.6/75.2   ``inv_8`` (0.23)
``length_repeater_1596_net``  1.079 ``length_repeater_1437_net``  92.3     94.3/47.4    ``buf_4`` (0.47)
``length_repeater_1609_net``  1.078 ``length_repeater_1448_net``  89.3     103.4/48.5   ``buf_4`` (0.47)
``tree_269_net``              1.070 ``net18944``                  132.7    176.4/76.6   ``buf_16`` (0.12)
============================= ===== ============================= ======== ============ =================

The first five are the top's, nets through the vertical channel and a
margin lane; the rest are the partition's. Its worst victims are its length
repeaters, which run side by side across the logic band.

9. Pictures
===========

``doc/images/trm_top_1_4.png`` and ``doc/images/trm_part_1_4.png`` are the
layouts of release 1.4 (``make top-picture TOP_RELEASE=1.4``, ``make
part14-picture``), and ``doc/images/trm_part_1_3_congestion.png`` the
first global route of release 1.3's partition, whose routes release 1.4
keeps. The top's congestion picture is release 1.3's
(``doc/images/trm_top_1_3_congestion.png``), whose global routes ended
inside capacity and whose routes release 1.4 keeps; the ECO's incremental
route at the top ended inside capacity too.

10. Release bars
================

``signoff run --release`` on the release run's build of ``d4e15a8``, one
level at a time: SIGNOFF PASS for the partition (31 passed, bench 24.1 s)
and for the top (32 passed, bench 22.2 s), with ``frozen`` passing at
both levels and the record check matching the recorded figures. On the
first layout (``9d7db9b``) both had passed as well (benches 38.0 and
38.3 s).

11. Circuit simulation
======================

``make spice-glitch`` and ``make spice-hold`` (Specification, section 8.6)
simulated the worst cases of the method with the kit's transistor models
on the working build's layouts, which the release run rebuilds. The glitch
victims are given in the following table, as the range over the five
worst of each level and corner (``build/spice/glitch/*.rpt`` names each).
Bound is the check's, Peak the worst simulated peak at a receiving pin
with every aggressor at the bound's steepest edge, Wires the same search
with each extracted aggressor carried through its own wires from its
driver, and Quiet that with the folded neighbours at rest as well.

=============== ================================ ============== ============== ============== ============== ==============
Level, corner   Worst victim                     Bound VDD      Peak VDD       Ratio          Wires VDD      Quiet VDD
=============== ================================ ============== ============== ============== ============== ==============
Top, fast       ``length_repeater_121_out``      1.141 to 1.288 1.022 to 1.135 0.881 to 0.896 0.751 to 0.953 0.155 to 0.317
Top, slow       ``length_repeater_121_out``      1.096 to 1.115 0.961 to 1.004 0.874 to 0.901 0.702 to 0.976 0.000 to 0.300
Partition, fast ``length_repeater_1611_net``     1.070 to 1.104 0.985 to 1.011 0.909 to 0.921 0.739 to 0.803 0.347 to 0.424
Partition, slow ``tree_269_net``                 0.949 to 0.965 0.850 to 0.879 0.896 to 0.914 0.597 to 0.780 0.061 to 0.368
=============== ================================ ============== ============== ============== ============== ==============

No simulated peak exceeds its bound, and every bound computed again from
the same inputs equals the report's. Under its own assumptions the circuit
reaches 87 to 92% of the bound, so the bound is close to what the network
can do. Its margin over a real glitch lies in two assumptions. Carried
through its own wires from a transistor-level driver, the largest
aggressor's edge at the coupling nodes has 0.06 to 0.53 of the steepest
slope that the bound takes, the long top lanes 0.06 to 0.16. The folded
neighbours, at 2.52 um and nearer, give a large part of each peak: with
them quiet as well, 10 of the 18 victims that have extracted couplings
come under 30% of VDD. The two crossing nets at the slow corner have no
extracted coupling at all and rest on the folded model alone. At the fast
corner the receiving buffers pass a full swing (1.36 to 1.43 V at their
outputs) when every aggressor is aligned at its steepest edge. The
simulations are no fix: they leave the check as it is, and the glitch
check stays open.

The hold paths are given in the following table (arrivals at the end point
in ns, fast corner). Both simulations start at the router's arrival at the
launching register's clock pin or at the input port.

============ ============================================== ======= ======= ======= ======= =======
Path         End point                                      Tables  Router  Quiet   Sim xt  Margin
============ ============================================== ======= ======= ======= ======= =======
Partition 1  ``u_maint_queue.entry[1][14]/D``               0.7814  0.5557  0.8051  0.7228  +0.167
Partition 2  ``u_maint_queue.entry[2][24]/D``               0.8703  0.5516  0.8934  0.7363  +0.185
Partition 3  ``u_read_queue.entry[2][11]/D``                0.7455  0.5610  0.7746  0.7333  +0.172
Hold cell    ``u_bank2`` SRAM ``A_DIN[6]``                  1.4108  0.9259  1.4850  1.3039  +0.378
Top 1        ``u_serializer.pix_sof/D``                     0.5243  0.2827  0.5756  0.5300  +0.247
Top 2        port ``bist_fail[9]``                          1.3479  1.2417  1.3555  1.3211  +0.079
Flat         ``u_part0`` bank 3 SRAM ``A_BIST_DIN[7]``      1.7566  1.4515  1.7782  1.6678  +0.216
============ ============================================== ======= ======= ======= ======= =======

The router's early arrival is earlier than the simulated one on every
path, by 0.079 to 0.378 ns. It is not a bound stage by stage: of 32
stages, the input buffer ``input2119`` (``buf_1``) was 23 ps and the
clock-to-output of ``u_bank2.read_data[6]`` 7 ps faster in simulation than
the router read them, within the paths' own margins. The negative gate
delays of the router's reading do not occur in the circuit: the
``a22oi_1`` of partition path 1 reads -0.062 ns by the router with 0.1 fF
of coupling, against +0.065 ns simulated. On heavily coupled nets the
speed-up is real (a ``buf_1`` with 27.3 fF of coupling: 0.147 ns by the
tables, 0.056 by the router, 0.075 simulated). The delay cell
``si_hold_1_40420225`` before ``u_bank2``'s ``A_DIN[6]`` gains 0.285 ns
with its aggressors in simulation, against the router's 0.212 ns and the
tables' 0.274 ns. The clock network, the input ports' driving cells and
the folded neighbours as hold aggressors were not simulated.
