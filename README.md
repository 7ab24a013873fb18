# Elver-TRM

Elver-TRM is the true-motion trail memory of a marine radar display
processor. It holds a 512 x 512 plane of 4-bit age codes in a toroidal world
frame, takes stamps and configuration packets from the scan converter on a
32-bit stream at 103 MHz, and streams the plane to the compositor as 8-bit
intensities, four pixels per 65 MHz display clock. The plane lives in
sixteen IHP SG13G2 RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, four in each of
four hardened partitions (`trm_part`) under the top level (`trm_top`).

![Routed top level of release 1.6: ingress strip west, four partitions, egress strip east, repeater rows in the margins](doc/images/trm_top_1_6.png)

## Release 1.6

Release 1.6 mends two faults of the display link's handling of a reset in
the top's RTL and lays the top out again on release 1.2's floorplan. The
partition is release 1.4's, with its layout and views. The Specification,
section 11, gives the changes and their reasons, and `runs/release_1_6.rst`
the runs.

- Release 1.5's notices of the other domain's reset were cleared
  asynchronously by the reset port and entered that domain's `link_up`, so
  registers that took a notice's fall on different edges could present a
  beat twice after a core reset, or hang the link after a display reset in
  the core cycle of a frame start. The notices are gone: each domain
  learns of the other's reset only through its own synchronizers, and both
  FIFO pointers pass three stages, so that a reset's cleared pointer never
  arrives before the link is down. After a core reset the display side can
  still load up to three beats of the aborted frame, each from data
  written before the reset (Interface Specification, section 6).
- A frame's last beat held on `pix_valid` through a core reset kept its
  end-of-frame flag, and taking it after the next frame had started ended
  that frame after its first beat, so the display path stopped. The flag
  now clears while the link is down.
- New tests: `bench-reset-notice`, with a model of registers that take a
  change of `link_up` between edges on different edges, and
  `bench-held-beat`; each has a target that must fail on release 1.5's RTL.
  `check-reset-crossing` times each reset through the registers'
  asynchronous clear to the other domain's synchronizers.
- The top's first layouts met five faults, each mended in the flow: one
  Metal2 track over in the ingress strip, a scan chain ending on a
  synchronizer's middle stage, a test enable net at 1.0002 ns, a 2 mm clock
  wire behind a `buf_8` at 0.359 ns, and the crosstalk setup ECO, which
  read its derated paths too fast and now also runs after the hold rounds.

Release 1.6 is commit 6861135. `make signoff` on a clean checkout of it,
beside the locked limits, rebuilt releases 1.0 to 1.3 equal to their
checksums, built release 1.4's partition equal to release 1.4's release
run and release 1.6's top, and gave SIGNOFF PASS at both levels in one run
(part-28 and top-44), in 68.6 minutes. Of its 77 steps, 73 passed and four
of the project's own checks failed on limits the design misses, as listed
under Closed and open: the glitch checks of both levels, the partition's
buffer depth and the global route of the partition's ECO
(`runs/release_1_6.rst`). So release 1.6 is not signed off. `signoff run
--release` passed at both levels on the release run's build. On the
working build, whose top DEF and GDS equal top-44's, the kit's extra DRC
rules found no marker on the top with the partitions as black boxes, and
the stricter antenna check found no marker on the merged top.

Each of the four misses stands in `signoff/pending`, under the step's
name, with its figures and the limit it misses. `make signoff` fails
unless both levels give SIGNOFF PASS and every failed step has such a row
whose figures its log meets; while a row stands, its last line says that
the run is open and the design not signed off. On a clean checkout of
d3e0789 it gave SIGNOFF PASS at both levels (part-32 and top-48), 73 of 77
steps passed and the four misses at their listed figures, and it ended
SIGN-OFF STEPS OPEN (not signed off) with exit 0 in 71.1 minutes; its
partition and top DEFs equal the release run's (`runs/release_1_6.rst`,
section 9).

![Global-route overflow of release 1.6's top: none](doc/images/trm_top_1_6_congestion.png)

## Earlier releases

Release 1.5 (commit 7d13a77) mended the FIFO crossing's stale beat after a
reset and its double Gray step at row ends, measured the insertion of both
clocks and laid the top out again (`runs/release_1_5.rst`). Its top, which
`make signoff` no longer builds and whose scripts release 1.6 has changed,
runs at commit 47a93f4 with `make top-layout TOP_RELEASE=1.5`.

Release 1.4 (commit d4e15a8) measured signal integrity at both levels and
met crosstalk-aware timing with delay cells on release 1.3's routed levels
(`runs/release_1_4.rst`). Its partition is release 1.6's. Its top, which
`make signoff` no longer builds, and the layout trials of glitch fixes on
both of its levels (`make top-glitch-trial-*`, `make part-glitch-trial-*`)
run at commit fb4084e.

![Routed partition of release 1.4, which release 1.6 keeps](doc/images/trm_part_1_4.png)

The first global route of release 1.3's partition, whose routes the
partition keeps, ends over the derated capacity where the picture marks it
(`make part13-congestion-picture`):

![Global-route overflow of release 1.3's partition](doc/images/trm_part_1_3_congestion.png)

Release 1.3 (commit d67b9e6) set a maximum transition of 1.0 ns on data
and 0.30 ns on clock pins in the constraints of both levels and laid out
both levels again to meet it: the partition from synthesis of `rtl/`
inside release 1.1's outline and pins, with designed buffer trees, and the
top on release 1.2's floorplan with 16x drivers on the nets across the
array and a distribution of its own for the partitions' clocks
(`runs/release_1_3.rst`).

Release 1.2 (commit 4389abb) laid the top out again on a floorplan designed
from its congestion, with release 1.1's partition, and its global route
ended inside capacity (`runs/release_1_2.rst`). Release 1.1.1 (commit
0e5e8b9) is release 1.1 with `rtl/` holding release 1.1's RTL. Release 1.1
(commit 37ec9e3) mended release 1.0's stamp wait by a functional ECO on
release 1.0's routed partition (`eco/`). Release 1.0 is commit 250c23c.
`make releases` rebuilds releases 1.0 to 1.3 from the checkout and
holds them to their checksums (`check-release-1.0` to `check-release-1.3`),
which `make signoff` runs too. The Specification,
section 11, lists the changes and their reasons.

## Targets and results

Every figure comes from the whole sign-off runs part-28 and top-44 of
release 1.6 (`make signoff` on a clean checkout of 6861135) unless its row
names another run. Release 1.5's figures (part-25 and top-38) are given
beside where they moved; the partition is release 1.4's. The run records
are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size | about 71,000 placed instances, sixteen 1024x64 SRAMs | 84,964 placed standard cells (16,265 in each partition, 19,904 in the top, antenna diodes included, fill cells apart; release 1.5: 84,688), 57,077 synthesized (11,552 in each partition, 10,869 in the top), sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist, reorder depth 4. The top's count is sign-off's `placed_cells` (Specification, section 1.1) | part-28, top-44 |
| Core clock 103 MHz, slow corner, setup with 0.3 ns uncertainty and 5% OCV | 9.708 ns | partition +0.718 ns, top +0.954 ns (release 1.5: +1.037 ns) | part-28, top-44 |
| Hold at the fast corner, 50 ps uncertainty | 0 | partition +0.091 ns, top +0.153 ns (release 1.5: +0.154 ns) | part-28, top-44 |
| Flat timing across both levels, func and shift | 0 | setup +1.470 ns (func, slow; release 1.5: +1.223 ns), hold +0.095 ns (fast) | `check-flat-timing`, top-44 |
| Crosstalk-aware setup, slow corner, func and shift | 0 (Specification, section 8.6) | partition +0.180 ns, top +0.294 ns (release 1.5: +0.106 ns), flat +0.194 ns (release 1.5: +0.133 ns), after a second setup ECO pass following the hold rounds | `si-timing`, top-44 |
| Crosstalk-aware hold, fast corner, func and shift | 0 (Specification, section 8.6) | partition +0.010 ns, top +0.025 ns (release 1.5: +0.062 ns), flat +0.011 ns (release 1.5: +0.009 ns), in shift mode | `si-timing`, top-44 |
| Noise limit at a receiving input | 30% of VDD (0.324 V at the slow corner), no noise data in the kit (Specification, section 8.6) | as stated; the bound is a fraction of VDD and is checked at every corner | Specification, section 8.6 |
| Glitch by the bound of the Specification, section 8.6 | no net over 30% of VDD | open: top 462 of 1,111 nets over, worst 1.24 of VDD (`length_repeater_199_out`, fast corner; release 1.5: 464 of 1,136, 1.24); partition 4,732 of 15,774 over, worst 1.10 of VDD (`length_repeater_1611_net`, fast corner) | `top-glitch`, `part-glitch`, top-44 |
| Glitch bound against circuit simulation | no simulated peak above the bound | 20 worst victims of both levels at the fast and slow corners at up to 92% of their bounds (top 0.914 and 0.914, partition 0.921 and 0.914) | `spice-glitch`, top-44 |
| Crosstalk hold reading against circuit simulation | router's early arrival no later than the simulated one | 7 paths of both levels and flat, 0.091 to 0.378 ns earlier than simulated | `spice-hold`, top-38 |
| Transition, data | 1.0 ns (Specification, section 8.5) | no pin over at either level, every corner and mode; worst 0.960 ns (`entry_zero_east[0]`) at the top, after the test enable tree's buffers were sized for it (a clock gate's test enable read 1.0002 ns on the first layout), 0.591 ns in the partition at an SRAM input against the macro's own 0.595 ns (`hold19558`, a hold cell resized to a delay cell, drives it) | sign-off `electrical`, part-28, top-44 |
| Transition, clock | 0.30 ns (Specification, section 8.5) | no pin over; worst 0.228 ns at the slow corner over every clock network pin of both levels flat (release 1.5: 0.235 ns), after two `buf_8` clock drivers were sized to `buf_16` and two repeaters added | `check-clock-slew`, top-44 |
| Partition clock pins | 0.30 ns at the slow corner | 0.042 to 0.051 ns at the slow corner; arrival spread 0.038, 0.022, 0.013 ns slow, typical, fast (release 1.5: 0.066 ns slow) | `top-partition-clocks`, top-44 |
| Deepest buffer chain in the partition | four levels on data, enable and reset nets | open: 5 levels on 2 chain ends, behind two of release 1.3's hold cells whose rows have no room to grow | `part14-depth`, part-28 |
| Display clock 65 MHz | 15.384 ns | met in the top's sign-off | top-44 |
| Scan shift 25 MHz, own mode | 40 ns | met; `scan_en` into all 10,707 scan flip-flops: setup +17.479 ns, hold +0.278 ns | top-44, `check-scan-enable` |
| Stamp input delay, west edge | 3.9 ns | met (port budget in sign-off) | top-44 |
| Readout output delay, east edge | 7.7 ns | met (port budget in sign-off) | top-44 |
| Frame under full stamping | 65,536 display clocks | 65,536, at a reorder depth of 4 and of 2 | bench `workload`, part-28, top-44; `bench-reorder-depth` |
| Stamp latency, uncontended | 8 core cycles | 7 | bench `latency_wait`, part-28, top-44 |
| Readout latency, uncontended | 9 core cycles | 8 (internal monitor agrees) | bench `latency_wait`; `bench-latency` |
| Stamp wait under a sweep and a fast frame | 16 core cycles (Protocol Models, decision 7) | 10 (release 1.5: 9; the read pointer's third synchronizer stage shows the core side free FIFO space a cycle later) | bench `latency_wait`, part-28, top-44 |
| FIFO pointers across the domains | one Gray code per edge with the link up; after a core reset, beats loaded only at the first three display edges, none twice, and the link up again after every reset (Interface Specification, section 6) | met on every case with and without the link lag; release 1.4 fails | `bench-fifo-crossing`, `bench-fifo-crossing-1.4` |
| Each domain learns of the other's reset through its own synchronizers | `link_up` changes only at an edge of its own clock; no beat twice and no hung link when registers take a change of `link_up` on different edges | met; release 1.5 presents a beat twice after a core reset and hangs the link after a display reset in a frame start's core cycle | `bench-reset-notice`, `bench-reset-notice-1.5` |
| A reset's cleared pointer never arrives before the link falls | each reset's latest arrival at the other domain's handshake and pointer first stages within one receiving period less 1 ns | `rst_core_n` 9.007 ns (handshakes) and 9.315 ns (pointer) against 14.384 ns; `rst_disp_n` 2.787 and 2.686 ns against 8.708 ns | `check-reset-crossing`, top-44 |
| Last beat held on `pix_valid` through a core reset | the held beat, then the next requested frame whole | met at reorder depths 4 and 2; release 1.5 stops after the new frame's first beat | `bench-held-beat`, `bench-held-beat-1.5` |
| Standby standard-cell power | 15% of full load | 11.33% without epoch advances (29.805 mW full load, 3.378 mW standby); 11.34% with one advance every 2.5 s; 115.5% with advances back to back (release 1.5: 11.37%) | `check-standby-power`, `check-standby-sweep`, top-44 |
| Standard-cell power at full load | below release 1.2's 30.738 mW | 29.805 mW for the block (release 1.5: 29.729 mW); by sign-off's power, 9.655 mW for each partition and 46.320 mW for the top with its four partitions (release 1.5: 46.245 mW) | `check-standby-power`, top-44 |
| Clock insertion through both levels | 5.1 ns from either clock port | `clk_core` 2.853, 1.858, 1.274 ns and `clk_disp` 0.655, 0.412, 0.277 ns slow, typical, fast, `clk_disp` at 80 pins (release 1.5: `clk_core` 2.809 ns and `clk_disp` 0.654 ns slow) | `check-clock-insertion`, top-44 |
| Starting utilization | 54% | 54.03% partition (against the locked outline); 53.9% top (ingress strip 39.7%, egress strip 59.5%) on release 1.2's floorplan with release 1.0's netlist, to which release 1.6's adds 40 cells | floorplan check, `top-strips` |
| Channels | at most 25 um, plain | 24.96 um vertical, 24.78 um horizontal, no cell | `top-channels`, top-44 |
| Global routing of the top | no overflow at the stated derating (Specification, section 7.5) | 0 tracks over in each of the four global routes, with the ingress strip at a Metal2 share of 0.30 and the egress strip's first gcell column at 0.50; the incremental routes of the hold round and of the four ECO stages 0 over; detailed route 0 violations | `top-grt-overflow`, `top16-eco-overflow`, sign-off `routing`, top-44 |
| Global routing of the partition | inside capacity where its routing changes | open: the hold ECO's first incremental route ends 33 tracks over on 33 gcell edges, all with free tracks; release 1.3's own route, which the partition keeps, 1,815 over its derating; detailed route 0 violations | `part14-eco-overflow`, sign-off `routing`, part-28 |
| Frozen layouts | partition: release 1.3's placement, pins, pin order and outline; top: release 1.2's ports, pins, pin order and outline | as required (sign-off `frozen`, 4 of 4 at both levels) | part-28, top-44 |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1, TopMetal2 power | as required | sign-off `routing`, part-28, top-44 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | 0.043% partition, 0.150% top | part-28, top-44 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | `check-tm2-spacing`, top-44 |
| Outline at RTL freeze | 1,619.04 x 941.22 um, 3,590.88 x 1,992.06 um | as locked (die-area goals met) | part-28, top-44 |
| Cells | 30,000 partition, 22,000 top | 11,552 and 10,869 synthesized; 16,265 and 19,904 placed | part-28, top-44 |
| Mutants | 85% all, 70% control | 28/30 and 18/20 partition, 28/30 and 19/20 top; the survivors are those of the Verification Plan, section 7 | part-28, top-44 |
| Coverage | 90% lines and branches | 100%/100% partition, 99.8%/99.7% top | part-28, top-44 |
| DRC, kit's deck | no marker | 0 at both levels; the partition's own sign-off runs the kit's extra rules too (862 rules) | part-28, top-44 |
| DRC, kit's extra rules on the top | no marker | 0 markers, 862 rules, 27.6 min; the partitions checked as black boxes, density not checked | `top-drc-extra TOP_RELEASE=1.6` on the working build, whose top DEF and GDS equal top-44's |
| Antennas, stricter deck on the merged top | ratio within the rule's limit | no marker, 17.9 min | `top-antenna-strict TOP_RELEASE=1.6`, working build equal to top-44 |
| LVS | clean | 0 opens, 0 shorts at both levels | part-28, top-44 |
| Sign-off bench time, twelve runs | 40 s (34 s to leave a margin) | partition 32.3 s and top 26.9 s in the release run (release 1.5's release run: 40.8 s and 41.3 s); 35.5 s and 33.5 s in `signoff run --release`; open on another machine: partition 45.5 s and top 42.0 s (part-29, top-45), 36.1 s and 42.2 s (part-30, top-46), 27.6 s and 30.7 s (part-31, top-47), 40.5 s and 35.4 s (part-32, top-48); sign-off notes a figure over 40 s and passes | part-28, top-44; part-29 to part-32, top-45 to top-48 |

## Closed and open

Sign-off: not signed off. The sign-off command gave SIGNOFF PASS at both
levels of release 1.6 in one run (part-28 and top-44, and again in part-32
and top-48) with `frozen` passing against release 1.3's partition and
release 1.2's ports, pins and outline of the top, and `signoff run
--release` passed at both levels; but four of the project's own checks
miss their limits (`top-glitch`, `part-glitch`, `part14-eco-overflow` and
`part14-depth`) and stand in `signoff/pending` with their figures, as
given below.

Closed: each domain learns of the other's reset only through its own
synchronizers, with the pointers' third stage and a measured bound on each
reset's arrival, and a last beat held through a core reset no longer ends
the next frame, each with a test that fails on release 1.5's RTL;
crosstalk-aware setup at the slow corner and hold at
the fast corner met in both modes at each level and flat, flat hold now
above the hold rounds' margin; the sign-off bench time within 40 s in
both runs of the release; releases 1.0 to 1.3 rebuilt equal to their
checksums; and every item closed in earlier releases.

Open, each with its reason in the document named:

- Glitch: by the bound of the Specification, section 8.6, 462 of the top's
  1,111 nets in its channels and margins and 4,732 of the partition's
  15,774 nets can see more than 30% of VDD (worst 1.24 and 1.10 of VDD,
  both at the fast corner). The bound counts every coupled and folded
  neighbour at its steepest edge against a DC limit, since the kit has no
  noise data, and circuit simulation reaches up to 92% of it under
  those assumptions. On release 1.4's top, which has release 1.6's
  floorplan and lanes, three times the least spacing on the margin lanes
  (416 left over at the slow corner, 1,859 tracks over in global routing),
  holding drivers resized in place (433 over at the fast corner), staggered
  repeaters every 400 um (449) and both (441) did not bring them under it,
  because a stronger driver or a shorter segment hastens the neighbours'
  edges as much as it holds its own net; shields do not fit release 1.2's
  floorplan (`runs/release_1_4.rst`, section 4). These trials were not
  laid out again on release 1.5's or 1.6's top. On the partition, drivers
  resized in place left 4,502 of its nets over at the fast corner (4,546
  unchanged), repeaters every 400 um left more, and twice the least
  spacing did not fit its routing. `top-glitch` and `part-glitch` fail in
  `make signoff` and stand in `signoff/pending`: 462 and 4,732 nets over at
  their worst corners, worst bounds 1.236 and 1.104 of VDD.
- The bound's margin over a real glitch lies in its assumptions: carried
  through their own wires the aggressors' edges at the coupling nodes have
  0.06 to 0.53 of the steepest slope, and with the folded neighbours quiet
  as well, 10 of the 18 simulated victims with extracted couplings came
  under 30% of VDD on release 1.4's levels (`runs/release_1_4.rst`,
  section 11). Neither can be proved from the kit's data, so the check is
  left as it is.
- The crosstalk-aware timing gives no crosstalk delta for the neighbours
  that the kit's extraction folds into ground, and the glitch check takes
  the SRAM outputs' edges with the cells' 20-80% factor, which understates
  their steepest slope by about 18% (Design Review, section 7, R2). The
  router's early-edge reading is conservative on every simulated path but
  was not at every stage on release 1.4's levels (an input buffer 23 ps
  faster in simulation), and the clock network and folded neighbours were
  not simulated as hold aggressors.
- The top's crosstalk setup ECO sizes top cells for flat ends of the top
  only, and an end inside a partition is reported and left to the check.
  Its estimate after sizing is taken on the start's wires: on release
  1.6's layouts the rerouted nets and the hold rounds moved flat slack by
  up to 0.09 ns against it, which the second pass after the hold rounds
  makes up on this layout but which no bound covers.
- The partition's hold ECO routes incrementally, and its first round's
  global route ends 33 tracks over on 33 gcell edges, all with free tracks,
  in the logic band under bank 2's pin row and at the band's top edge;
  detailed routing has no violation. The cells at the pins (43 over), a
  quarter of the way to the drivers (33), halfway (30, with an SRAM input
  over its slew limit) and resizing before adding (33) were tried. The
  partition's own global route is release 1.3's, 1,815 tracks over its
  derated capacity, 1,374 of the first route's 1,808 in the column x =
  1,000 to 1,200 um of the logic band, where the merge pipeline, the east
  banks' read-data registers and the top levels of the designed trees
  stand. `part14-eco-overflow` fails in `make signoff` and stands in
  `signoff/pending`: 33 tracks over in the first round.
- The deepest buffer chain in the partition is 5 levels on 2 chain ends,
  against the target of 4 that release 1.3 met: those pins lie behind two
  of release 1.3's hold cells whose rows have no room for a longer delay
  cell, so their added cell makes a fifth level. `part14-depth` fails in
  `make signoff` and stands in `signoff/pending`: 2 chain ends of 5 levels.
- The partition's worst data slew is 0.591 ns at `u_bank0`'s
  `A_BIST_DIN[55]`, 4 ps under the SRAM's own limit of 0.5952 ns, because
  release 1.4's ECO resized the `buf_4` hold cell `hold19558` that drives it
  to a `dlygate4sd2_1`.
- The worst data slew at the top, 0.960 ns at `entry_zero_east[0]`, leaves
  40 ps under the limit. The nets between the fences may not be repaired,
  so any change of the fences or the channel must be judged by sign-off's
  `electrical` check. Shields beside them would break it.
- The reset crossing rests on a timing bound, not on simulation with
  delays: the simulator gives every synchronizer stage exactly one edge.
  The split model of the tests acts on three registers, and the FIFO
  crossing's lag holds all four link synchronizers one edge behind for a
  whole run; neither models pointer bits that settle on different edges
  (Verification Plan, section 8).
- The locked testbench fails any beat taken more than four display clocks
  after a core reset, which the Interface Specification, section 6, allows
  for a beat held on `pix_valid`, so the held-beat case hides `pix_valid`
  from the bench while the beat is held and checks that beat itself.
- Standby with epoch advances back to back draws 115.5% of full load, far
  above the 15% limit, which holds for advances far enough apart (Standby
  and Latency Figures, section 2.5).
- With table writes beside stamps the model's readout delay is at least 7
  cycles within a row and was not decided at a row edge within its time
  limit (Protocol Models, section 3.6).
- The case `bist_reset` runs in the project's simulator only, because the
  sign-off simulator fails the guard assertion falsely on it (Verification
  Plan, section 8).
- Surviving mutants are listed with their reasons in the Verification
  Plan, section 7.
- The sign-off bench time is over 40 s in some runs on the machine of
  runs part-29 to top-48: 45.5 s at the partition and 42.0 s at the top in
  part-29 and top-45, 36.1 s and 42.2 s in part-30 and top-46, 27.6 s and
  30.7 s in part-31 and top-47, and 40.5 s and 35.4 s in part-32 and top-48,
  against 32.3 s and 26.9 s in the release run on another machine.
  The 40 s is the sign-off guide's advice for the bench, not a limit of
  the specification; the sign-off command notes the figure and passes its
  bench check, so `make signoff` does not fail on it, and it has no row in
  `signoff/pending`.

The known weaknesses of the testbench are listed in the Verification Plan,
section 8.

## Hand-off

`make views TOP_RELEASE=1.6`, which `make signoff` runs, writes release
1.6's views into `build/trm_part_1_4/handoff` (the partition, release
1.4's) and `build/trm_top_1_6/handoff` (the top): GDS (the top merged with the
partitions and the macros), LEF abstract, Liberty at the slow, typical and
fast corners, the final netlist with and without supply pins, SPEF at each
corner and the SDC of the `func` and `shift` modes. The Integration Notes,
section 5, list each view with its writer and its check. The Liberty views
carry no crosstalk; a chip's crosstalk-aware timing reads the SPEF views
with their coupling capacitances.

The documents for integration are in `doc/`: the Elver-TRM Specification
(the plan, with its floorplan, clocking and budgets), the Interface
Specification, the Integration Notes (clocks, resets, port timing, power,
views, scan, memory test and the technology setup), the Bank Map (world
pixel to partition, bank, macro address and `bist_fail` bit, and the place
of every macro), the Standby and Latency Figures, the Design Review, the
Verification Plan, the Protocol Models and the Top Floorplan Study (the
derivation of the top's floorplan). The technology setup is
`scripts/make_kit.sh` (`make kit`).

## Use

The test command, which CI runs:

    make ci

Other targets: `make model` and `make -C model check-turn` (protocol
models, outside CI), `make cases` (regenerates the testbench's expected
results from the reference model), `make synth`, `make release-1.0`,
`make eco-layout`, `make eco-top-layout`, `make release-1.2` and
`make release-1.3` (earlier releases), `make releases` (every earlier
release rebuilt and held to its checksums), `make release-1.4-src` and
`make release-1.5-src` (those releases' RTL in the build folder), `make
part14-views` (release 1.4's partition), `make top-layout TOP_RELEASE=1.6`
(release 1.6's top), `make si-timing TOP_RELEASE=1.6` (crosstalk-aware
timing of both levels and flat), `make top-glitch part-glitch
TOP_RELEASE=1.6` (glitch bounds, which read the sign-off runs'
extraction), `make check-reset-crossing TOP_RELEASE=1.6`, `make
bench-fifo-crossing`, `make bench-reset-notice` and `make bench-held-beat`
with their `-1.4` and `-1.5` targets (the crossing's and the resets'
tests), `make views`, and `make signoff`, which builds releases 1.0 to
1.3, release 1.4's partition and release 1.6's top from a clean checkout,
runs the sign-off command on release 1.4's partition and release 1.6's
top, the project's own checks and the checksum checks, and lists every
step's result in `build/signoff/steps/results` and, for the tops of
releases 1.3 and 1.6, `build/signoff/steps/top_1_3/results` and
`build/signoff/steps/top_1_6/results`. Its verdict comes last, from
`scripts/signoff_steps.py`, which reads the project's rows of
`signoff/pending` (keys without a colon): each names a step that fails on
a limit the design misses, its figures and the limit. `make signoff` fails
on a failed step without a row, on a row whose step passed or did not
run, on a figure that is worse than listed, missing or unparsed, and
unless both levels' sign-off logs give SIGNOFF PASS; each miss is printed
with its figures and its limit. While a row stands, the last line is
SIGN-OFF STEPS OPEN (not signed off) and the exit is 0; SIGN-OFF STEPS
PASSED (signed off) needs every step passed and no such row. `make
check-signoff-steps-fails`, which CI runs, holds the verdict to a steps
folder that must pass as open, one that must pass as signed off, and
sixteen copies with one fault each that must fail. Run apart, with `TOP_RELEASE=1.6`:
`make top-drc-extra` (the top's DRC with the kit's extra rules) and
`make top-antenna-strict`. The layout and congestion pictures in
`doc/images` are written by `make top-picture`,
`make top-congestion-picture`, `make part14-picture` and
`make part13-congestion-picture`.

## Tools

The installed `signoff` command is the project's sign-off. The design is
signed off only when one `make signoff` run gives SIGNOFF PASS at every
level and the project's own checks pass. The project also needs the IHP SG13G2
PDK, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout, ngspice
(for `make spice-glitch` and `spice-hold`) and rumur (for `make model`).
The synthesis, layout, simulation and equivalence programs, their versions
and which of them runs each step are given in `tools/` and its README.
