.. ===========================================================================
.. release_1_4.rst
.. Release 1.4 runs part-22 and top-32
.. ===========================================================================

=============================================
Runs part-22 and top-32: release 1.4
=============================================

1. Changes
==========

Release 1.4 measures signal integrity at both levels by the method of the
Elver-TRM Specification, section 8.6, and closes crosstalk-aware timing by
delay cells on release 1.3's routed layouts. The RTL, the testbench, the
constraints, every cell of release 1.3 and all of release 1.3's wires but
those of the changed nets are kept. The method and the plans were reviewed
before the first layout (Elver-TRM Design Review, section 7).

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
=========== ============================================================= ======== ======== ===========

Eco14-5 is release 1.4's partition. Its 852 cells are 158
``dlygate4sd2_1`` and 694 ``dlygate4sd3_1``, before SRAM inputs and
feedthrough registers, and the top adds one ``dlygate4sd3_1`` before
``u_input.stamp_ready`` (``runs/release_1_4_hold_cells.txt`` lists each
with its pin and slack). The partition's incremental global route ends 33
tracks over on 32 gcell edges, all with free tracks, in the band under bank
2's pin row; detailed routing has no violation. The top's ends inside
capacity.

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

Three fixes were judged on the bound, and none brings the top under the
limit:

- Spacing (wire-only): the 337 margin nets over the limit were routed
  again at three times the least spacing on a copy of release 1.4's top.
  416 nets stay over (420 before), worst 1.14 VDD, because the folded
  neighbours up to 2.52 um count nearly as much, and the global route ends
  1,859 tracks over on 675 edges.
- Stronger holding drivers: with every driver's resistance divided by four
  (a bound computed on release 1.3's top, not a layout), 304 nets stay
  over and the worst is unchanged (1.11 VDD). On these long nets the
  aggressor's edge is far shorter than the victim's time constant, so the
  bound is set by the coupled share of the net's capacitance, which no
  driver changes.
- Shields: a shield at ground beside a lane takes its neighbours' coupling
  away, but doubles the tracks the lane needs. The south margin's entry
  already uses 114 of its Metal3 and Metal5 tracks against a derated 135,
  and the nets between the fences, already at the 1.0 ns transition limit
  (0.964 ns), would gain the shields' capacitance. Release 1.2's floorplan,
  which release 1.4 keeps, has no room for them.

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

6. Release run
==============

Part-22 and top-32 are ``make signoff`` on a clean checkout of the release
commit ``9d7db9b`` beside the locked limits, with a build folder of their
own, in 78 minutes. Both levels' layouts are byte-equal to the working
build's (partition DEF md5 ``ebb246a18dbc``, top DEF ``5adaf0835d96``, GDS
digests ``2f03cb23668a`` and ``93e0f5d69224``), on which the top's extra
DRC rules (862 rules, 0 markers, 27 minutes) and the stricter antenna check
(0 markers, 23 minutes) were run. The figures of the run are given in the
following table.

=================================== ================== ==================
Figure                              Release 1.3        Release 1.4
=================================== ================== ==================
Sign-off, partition                 PASS (part-21)     PASS, 31 passed
Sign-off, top                       PASS (top-31)      PASS, 32 passed
Steps of make signoff               55 of 55 passed    67 of 71 passed
Partition setup / hold              +0.731 / +0.048    +0.719 / +0.090
Top setup / hold                    +0.842 / +0.151    +0.842 / +0.151
Flat setup / hold                   +1.218 / +0.076    +1.218 / +0.094
Crosstalk setup, part / top / flat  +0.392 / +0.052 /  +0.081 / +0.052 /
                                    +0.050             +0.052
Crosstalk hold, part / top / flat   -0.173 / -0.042 /  +0.010 / +0.074 /
                                    -0.174             +0.011
Glitch, nets over, top / part       420 / 4,619 (slow) 431 / 4,728
Worst data slew, top / partition    0.964 / 0.538      0.964 / 0.536
Insertion, slow                     2.822              2.820
Standby, full load                  11.00%, 29.347 mW  10.94%, 29.520 mW
IR drop, partition / top            0.043% / 0.143%    0.043% / 0.143%
Placed cells, partition / top       15,505 / 19,303    16,357 / 19,304
Bench, partition / top              36.8 / 38.1 s      38.4 / 38.3 s
=================================== ================== ==================

The four steps that failed are the listed misses of release 1.4:
``top-glitch`` and ``part-glitch`` (section 4), ``part14-eco-overflow``
(section 3) and ``part14-depth``. The last fails on 55 chain ends of up to
6 levels, where a delay cell now stands between release 1.3's hold cells
and the capture pin, so that those hold cells count as levels (the
deepest: ``u_bist.bist_data_reg[0]`` to ``si_hold_net_1_20620027``).
Releases 1.0 to 1.3 were rebuilt equal to their checksums. ``signoff run
--release`` on the release run's build gave SIGNOFF PASS for the
partition (31 passed, bench 38.0 s); the top's is given in section 10.

7. Worst paths
==============

The worst end points of each level by the tables, from ``make worst-paths
TOP_RELEASE=1.4`` on the release run's build, are given below. The
partition's worst setup path is still ``rsp_thru_valid`` into the root
clock gate; the delay cells before the feedthrough registers made those
registers its next-worst ends.

.. code-block:: text

   trm_part slow  max
    1    0.723  rsp_thru_valid          -> u_clock_gate.u_cell/GATE
    2    0.782  rsp_thru_valid          -> u_feedthru.rsp_fwd_data[116]$_DFFE_PP_/D
    3    0.850  rsp_thru_valid          -> u_feedthru.rsp_fwd_data[15]$_DFFE_PP_/D

   trm_part fast  min
    1    0.089  scan_in[0]              -> u_bank1.read_data[50]$_DFF_P_/SCD
    2    0.094  u_arbiter.grant_bank_select[0]$_DFF_PN0_/Q -> u_bank0.u_sram.u_macro/A_REN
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
Partition  setup, slow, func       ``u_feedthru.rsp_fwd_data[116]$_DFFE_PP_/D``     +0.081
Partition  hold, fast, both modes  ``u_maint_queue.entry[1][14]$_DFFE_PP_/D``       +0.010
Top        setup, slow, func       ``u_router.odd_data[30]$_DFFE_PP_/D``            +0.052
Top        hold, fast, shift       ``u_serializer.pix_sof$_DFFE_PN0P_/D``           +0.074
Flat       setup, slow, func       ``u_part0/u_bank1.read_data[50]$_DFF_P_/SCD``    +0.052
Flat       hold, fast, shift       ``u_part1/u_bank1.u_sram.u_macro/A_DIN[21]``     +0.011
========== ======================= ================================================ ==========

8. Worst glitch victims
=======================

The five worst victims of each level at the fast corner, the worst corner
of both, from ``make top-glitch part-glitch TOP_RELEASE=1.4`` in the release
run, are given in the following table. Coupled length is the parallel run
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
``length_repeater_1611_net``  1.101 ``length_repeater_1486_net``  106.4    92.8/40.3    ``buf_4`` (0.47)
``length_repeater_1596_net``  1.080 ``length_repeater_1437_net``  92.3     94.3/47.5    ``buf_4`` (0.47)
``length_repeater_1609_net``  1.080 ``length_repeater_1448_net``  89.3     103.4/48.4   ``buf_4`` (0.47)
``length_repeater_1694_net``  1.060 ``length_repeater_1584_net``  158.7    66.5/52.8    ``buf_4`` (0.47)
``_01757_``                   1.059 ``length_repeater_1567_net``  85.7     106.1/75.5   ``inv_8`` (0.23)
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

``signoff run --release`` on the release run's build, one level at a time:
SIGNOFF PASS for the partition (31 passed, bench 38.0 s) and for the top
(32 passed, bench 38.3 s), with ``frozen`` passing at both levels and the
record check matching the recorded figures.
