# Elver-TRM

Elver-TRM is the true-motion trail memory of a marine radar display
processor. It holds a 512 x 512 plane of 4-bit age codes in a toroidal world
frame, takes stamps and configuration packets from the scan converter on a
32-bit stream at 103 MHz, and streams the plane to the compositor as 8-bit
intensities, four pixels per 65 MHz display clock. The plane lives in
sixteen IHP SG13G2 RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, four in each of
four hardened partitions (`trm_part`) under the top level (`trm_top`).

![Routed top level of release 1.4: ingress strip west, four partitions, egress strip east, repeater rows in the margins](doc/images/trm_top_1_4.png)

## Release 1.4

Release 1.4 measures signal integrity at both levels and closes
crosstalk-aware timing. The RTL, the constraints, the testbench and every
cell and wire of release 1.3 but those of the changed nets are kept. The
method is the Elver-TRM Specification, section 8.6: the router's timing
with the coupling capacitances of sign-off's extraction, at the tables'
factors with only its crosstalk term added, setup at the slow and hold at
the fast corner, in both modes, each level alone and both flat; and a
glitch bound on each net's extracted network against 30% of VDD, with the
neighbours that the kit's extraction folds into ground counted from the
routed layout. The method and the plans were reviewed before the first
layout (Elver-TRM Design Review, section 7).

- Release 1.3 read -0.173 ns of hold with crosstalk in the partition, at
  716 pins (SRAM data and address inputs, feedthrough registers), and
  -0.039 ns at the top, at `u_input.stamp_ready`. Setup with crosstalk was
  met (+0.392 ns partition, +0.052 ns top). Release 1.3's reading of
  -0.721 ns at the top came from the router's full aim, whose share factor
  and stacking term are no crosstalk.
- Release 1.4 gives each pin with less than 0.01 ns of hold with
  crosstalk, alone or flat, more delay on release 1.3's routed databases,
  in rounds until none is left. Where one of release 1.3's hold cells
  stands ahead of the pin and its row has room, that cell is resized in
  place to a longer delay cell (93 in the partition); every other such pin
  gets a delay cell of its own (759 in the partition, one at the top).
  `runs/release_1_4_hold_cells.txt` names each with its pin. No cell of
  release 1.3 moves, and the configurations freeze placement, pins, pin
  order and outline against release 1.3's levels (and the top's ports).
  Crosstalk-aware setup and hold are met at each level and flat.
- The glitch bound is not met: 431 of the top's 1,082 nets in its
  channels and margins and 4,732 of the partition's 15,774 nets exceed 30%
  of VDD by it (worst 1.29 and 1.10 of VDD). Wider spacing, stronger
  holding drivers and repeaters, each laid out on the routed levels,
  leave as many nets over or nearly as many, and shields do not fit the
  margins and channels of release 1.2's floorplan, which release 1.4 keeps
  (`runs/release_1_4.rst`, section 4). Circuit simulation of the worst
  victims reaches 87 to 92% of the bound under its own assumptions; the
  bound's margin over a real glitch lies in those assumptions, the folded
  neighbours and the steepest edges (`runs/release_1_4.rst`, section 11).
- New checks: `si-part-timing`, `si-top-timing`, `si-flat-timing`,
  `part-glitch`, `top-glitch`, `spice-glitch`, `spice-hold` and the
  overflow of the ECO's global routes, each with its bad input, and
  `check-release-1.3`, which holds release 1.3's rebuilt levels to its
  release run's checksums. `make top-glitch-trial-drivers`, `-repeaters`
  and `-both`, and `make part-glitch-trial-drivers`, `-spacing` and
  `-repeaters` repeat the layout trials.

Release 1.4 is commit d4e15a8. `make signoff` on a clean checkout of it,
beside the locked limits, rebuilt releases 1.0 to 1.3 equal to their
checksums, built release 1.4's partition and top from release 1.3's, and
gave SIGNOFF PASS at both levels in one run (part-23 and top-33), with
`frozen` passing at both levels, in 68 minutes. Of its 75 steps, 71 passed
and four failed as listed under Closed and open: the glitch checks of both
levels, the partition's buffer depth and the global route of the
partition's ECO (`runs/release_1_4.rst`). `signoff run --release` passed
at both levels on the release run's build. The top's DEF is byte-equal to
that of release 1.4's first release run (commit 9d7db9b, part-22 and
top-32), on whose working build the kit's extra DRC rules found no marker
with the partitions as black boxes; the stricter antenna check found no
marker on the merged top of this release. The first layout's partition is
superseded.

![Routed partition of release 1.4](doc/images/trm_part_1_4.png)

The congestion picture of release 1.3's partition, whose global routes
release 1.4 keeps, shows where its first route ends over the derated
capacity (`make part13-congestion-picture`); release 1.3's top, whose
routes release 1.4 keeps too, has no overflowing edge:

![Global-route overflow of release 1.3's partition](doc/images/trm_part_1_3_congestion.png)
![Global-route overflow of release 1.3's top: none](doc/images/trm_top_1_3_congestion.png)

## Earlier releases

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

Every figure comes from the whole sign-off runs part-23 and top-33 of
release 1.4 (`make signoff` on a clean checkout of d4e15a8) unless its row
names another run. Release 1.3's figures (part-21 and top-31) are given
beside where they moved. The run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size | about 71,000 placed instances, sixteen 1024x64 SRAMs | 84,364 placed standard cells (16,265 in each partition, 19,304 in the top, antenna diodes included, fill cells apart; release 1.3: 81,323), 57,037 synthesized (11,552 in each partition, 10,829 in the top), sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist, reorder depth 4. The top's count is sign-off's `placed_cells`, which `scripts/count_cells.py` equals; release 1.3's was first given as 19,356, an earlier layout's count (Specification, section 1.1) | part-23, top-33; `scripts/count_cells.py` |
| Core clock 103 MHz, slow corner, setup with 0.3 ns uncertainty and 5% OCV | 9.708 ns | partition +0.718 ns (release 1.3: +0.731 ns), top +0.842 ns | part-23, top-33 |
| Hold at the fast corner, 50 ps uncertainty | 0 | partition +0.091 ns (release 1.3: +0.048 ns), top +0.151 ns | part-23, top-33 |
| Flat timing across both levels, func and shift | 0 | setup +1.218 ns (func, slow), hold +0.095 ns (fast; release 1.3: +0.076 ns) | `check-flat-timing`, top-33 |
| Crosstalk-aware setup, slow corner, func and shift | 0 (Specification, section 8.6) | partition +0.180 ns (release 1.3: +0.392 ns), top +0.052 ns, flat +0.046 ns (release 1.3: +0.050 ns) | `si-timing`, top-33 |
| Crosstalk-aware hold, fast corner, func and shift | 0 (Specification, section 8.6) | partition +0.010 ns (release 1.3: -0.173 ns at 716 pins), top +0.074 ns (release 1.3: -0.042 ns), flat +0.011 ns (release 1.3: -0.174 ns) | `si-timing`, top-33 |
| Noise limit at a receiving input | 30% of VDD (0.324 V at the slow corner), no noise data in the kit (Specification, section 8.6) | as stated; the bound is a fraction of VDD and is checked at every corner | Specification, section 8.6 |
| Glitch by the bound of the Specification, section 8.6 | no net over 30% of VDD | open: top 431 of 1,082 nets over, worst 1.29 of VDD (`length_repeater_121_out`, fast corner); partition 4,732 of 15,774 over, worst 1.10 of VDD (`length_repeater_1611_net`, fast corner) | `top-glitch`, `part-glitch`, top-33 |
| Glitch bound against circuit simulation | no simulated peak above the bound | 20 worst victims of both levels at the fast and slow corners at 87 to 92% of their bounds; with the aggressors' own wires and the folded neighbours quiet, 10 of the 18 with extracted couplings under 30% of VDD | `spice-glitch`, top-33 |
| Crosstalk hold reading against circuit simulation | router's early arrival no later than the simulated one | 7 paths of both levels and flat, 0.079 to 0.378 ns earlier than simulated; not a bound at every stage (up to 23 ps the other way) | `spice-hold`, top-33 |
| Transition, data | 1.0 ns (Specification, section 8.5) | no pin over at either level, every corner and mode; worst 0.964 ns at the top (a register at the far end of a net between the fences), 0.591 ns in the partition at an SRAM input against the macro's own 0.595 ns (release 1.3: 0.538 ns; `hold19558`, a hold cell resized to a delay cell, drives it) | sign-off `electrical`, part-23, top-33 |
| Transition, clock | 0.30 ns (Specification, section 8.5) | no pin over; worst 0.278 ns at the slow corner over every clock network pin of both levels flat | `check-clock-slew`, top-33 |
| Partition clock pins | 0.30 ns at the slow corner | 0.042 to 0.050 ns at the slow corner; arrival spread 0.041, 0.024, 0.015 ns slow, typical, fast | `top-partition-clocks`, top-33 |
| Deepest buffer chain in the partition | four levels on data, enable and reset nets | open: 5 levels on 2 chain ends, behind two of release 1.3's hold cells whose rows have no room to grow (release 1.3: 4; release 1.4's first layout: 6 levels on 13 ends and 5 on 42) | `part14-depth`, top-33 |
| Display clock 65 MHz | 15.384 ns | met in the top's sign-off | top-33 |
| Scan shift 25 MHz, own mode | 40 ns | met; `scan_en` into all 10,698 scan flip-flops: setup +17.467 ns, hold +0.270 ns | top-33, `check-scan-enable` |
| Stamp input delay, west edge | 3.9 ns | met (port budget in sign-off) | top-33 |
| Readout output delay, east edge | 7.7 ns | met (port budget in sign-off) | top-33 |
| Frame under full stamping | 65,536 display clocks | 65,536 | bench `workload`, part-23, top-33 |
| Stamp latency, uncontended | 8 core cycles | 7 | bench `latency_wait`, part-23, top-33 |
| Readout latency, uncontended | 9 core cycles | 8 (internal monitor agrees) | bench `latency_wait`; `bench-latency` |
| Stamp wait under a sweep and a fast frame | 16 core cycles (Protocol Models, decision 7) | 9 (release 1.0: 22) | bench `latency_wait`, part-23, top-33 |
| Standby standard-cell power | 15% of full load | 10.95% without epoch advances (29.512 mW full load, 3.230 mW standby); 10.95% with one advance every 2.5 s; 116.0% with advances back to back (release 1.3: 11.00%) | `check-standby-power`, `check-standby-sweep`, top-33 |
| Standard-cell power at full load | below release 1.2's 30.738 mW | 29.512 mW for the block (release 1.3: 29.347 mW, the difference being the delay cells); by sign-off's power, 9.654 mW for each partition and 46.022 mW for the top with its four partitions (release 1.3: 9.604 and 45.822 mW) | `check-standby-power`, top-33 |
| Clock insertion through both levels | 5.1 ns | 2.820, 1.789, 1.243 ns slow, typical, fast (release 1.3: 2.822 ns slow) | `check-clock-insertion`, top-33 |
| Starting utilization | 54% | 54.03% partition (against the locked outline), 53.9% top (ingress strip 39.7%, egress strip 59.5%) | floorplan check, `top-strips` |
| Channels | at most 25 um, plain | 24.96 um vertical, 24.78 um horizontal, no cell | `top-channels`, top-33 |
| Global routing of the top | no overflow at the stated derating (Specification, section 7.5) | 0 tracks over in each of release 1.3's four global routes and in the hold ECO's incremental route; detailed route 0 violations | `top-grt-overflow` (release 1.3), `top14-eco-overflow`, sign-off `routing`, top-33 |
| Global routing of the partition | inside capacity where its routing changes | open: the hold ECO's first incremental route ends 33 tracks over on 33 gcell edges, all with free tracks (with the cells at the pins 43, a quarter of the way 33, halfway 30); release 1.3's own route, which the partition keeps, 1,815 over its derating; detailed route 0 violations | `part14-eco-overflow`, sign-off `routing`, part-23 |
| Frozen layouts | release 1.3's levels: placement, pins, pin order, outline, and the top's ports | no cell moved or removed, 93 of the partition's hold cells resized in place (sign-off `frozen`, 4 of 4 and 5 of 5) | part-23, top-33 |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1, TopMetal2 power | as required | sign-off `routing`, part-23, top-33 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | 0.043% partition, 0.143% top | part-23, top-33 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | `check-tm2-spacing`, top-33 |
| Outline at RTL freeze | 1,619.04 x 941.22 um, 3,590.88 x 1,992.06 um | as locked (die-area goals met) | part-23, top-33 |
| Cells | 30,000 partition, 22,000 top | 11,552 and 10,829 synthesized; 16,265 and 19,304 placed | part-23, top-33 |
| Mutants | 85% all, 70% control | 28/30 and 18/20 partition, 28/30 and 19/20 top | part-23, top-33 |
| Coverage | 90% lines and branches | 100%/100% partition, 99.8%/99.7% top | part-23, top-33 |
| DRC, kit's deck | no marker | 0 at both levels; the partition's own sign-off runs the kit's extra rules too (862 rules) | part-23, top-33 |
| DRC, kit's extra rules on the top | no marker | 0 markers, 862 rules, 27 min; the partitions checked as black boxes, density not checked | `top-drc-extra TOP_RELEASE=1.4` on the working build of release 1.4's first layout, whose top equals top-33's |
| Antennas, stricter deck on the merged top | ratio within the rule's limit | no marker, 16.9 min | `top-antenna-strict TOP_RELEASE=1.4`, working build equal to top-33 |
| LVS | clean | 0 opens, 0 shorts at both levels | part-23, top-33 |
| Sign-off bench time, twelve runs | 40 s (34 s to leave a margin) | partition 33.5 s and top 32.2 s (release 1.3: 36.8 s and 38.1 s) | part-23, top-33 |

## Closed and open

Closed: release 1.4 at both levels, signed off in one run (SIGNOFF PASS,
part-23 and top-33) with `frozen` passing against release 1.3's partition
and top and `signoff run --release` passing at both levels; crosstalk-aware
setup at the slow corner and hold at the fast corner met in both modes at
each level and flat; the router's early-edge reading checked by circuit
simulation on the worst hold paths (earlier than the circuit on every one);
the findings of the method's review in the Design Review, section 7;
releases 1.0 to 1.3 rebuilt equal to their checksums; and every item
closed in earlier releases.

Open, each with its reason in the document named:

- Glitch: by the bound of the Specification, section 8.6, 431 of the top's
  1,082 nets in its channels and margins and 4,732 of the partition's
  15,774 nets can see more than 30% of VDD (worst 1.29 and 1.10 of VDD,
  both at the fast corner). The bound counts every coupled and folded
  neighbour at its steepest edge against a DC limit, since the kit has no
  noise data, and circuit simulation reaches 87 to 92% of it under those
  assumptions. Three times the least spacing on the margin lanes (416 left
  over at the slow corner, 1,859 tracks over in global routing), holding
  drivers resized in place (433 over at the fast corner), staggered
  repeaters every 400 um (449) and both (441), each laid out on the routed
  top, do not bring them under it, because a stronger driver or a shorter
  segment hastens the neighbours' edges as much as it holds its own net;
  shields do not fit release 1.2's floorplan (`runs/release_1_4.rst`,
  section 4). On the partition, drivers resized in place left 4,502 of its
  nets over at the fast corner (4,546 unchanged), repeaters every 400 um
  left more, and twice the least spacing did not fit its routing (the
  router gave the rule up), so it was stopped before detailed routing.
  `top-glitch` and `part-glitch` fail in `make signoff`.
- The bound's margin over a real glitch lies in its assumptions: carried
  through their own wires the aggressors' edges at the coupling nodes have
  0.06 to 0.53 of the steepest slope, and with the folded neighbours quiet
  as well, 10 of the 18 simulated victims with extracted couplings come
  under 30% of VDD (`runs/release_1_4.rst`, section 11). Neither can be
  proved from the kit's data, so the check is left as it is.
- The crosstalk-aware timing gives no crosstalk delta for the neighbours
  that the kit's extraction folds into ground, and the glitch check takes
  the SRAM outputs' edges with the cells' 20-80% factor, which understates
  their steepest slope by about 18% (Design Review, section 7, R2). The
  router's early-edge reading is conservative on every simulated path but
  not at every stage (an input buffer 23 ps faster in simulation), and the
  clock network and folded neighbours were not simulated as hold
  aggressors.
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
  stand. `part14-eco-overflow` fails in `make signoff`.
- The deepest buffer chain in the partition is 5 levels on 2 chain ends,
  against the target of 4 that release 1.3 met: those pins lie behind two
  of release 1.3's hold cells whose rows have no room for a longer delay
  cell, so their added cell makes a fifth level. `part14-depth` fails in
  `make signoff`.
- Release 1.4's partition places 16,265 cells, 760 more than release 1.3
  (15,505: 759 delay cells and one antenna diode), its setup margin fell
  from +0.731 to +0.718 ns (the delay cells' load on the feedthrough path
  from `rsp_thru_valid`), and the block's standard-cell power rose from
  29.347 to 29.512 mW; hold rose from +0.048 to +0.091 ns. Its worst data
  slew rose from 0.536 ns (release 1.4's first layout; 0.538 ns in release
  1.3) to 0.591 ns at `u_bank0`'s `A_BIST_DIN[55]`, 4 ps under the SRAM's
  own limit of 0.5952 ns, because the ECO resized the `buf_4` hold cell
  `hold19558` that drives it to a `dlygate4sd2_1`.
- The worst data slew at the top, 0.964 ns on a net between the fences,
  leaves 36 ps under the limit, and those nets may not be repaired, so any
  change of the fences or the channel must be judged by sign-off's
  `electrical` check. Shields beside them would break it.
- The sign-off bench's simulation time (`rtl_simulation_s`, limit 40 s) is
  CPU time and rises with the machine's load. `make signoff` runs each
  level's sign-off alone until its bench has passed, and the release run
  gave 33.5 s (partition) and 32.2 s (top); a run beside other jobs read
  40.7 s in release 1.3.
- Standby with epoch advances back to back draws 116.0% of full load, far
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

The known weaknesses of the testbench are listed in the Verification Plan,
section 8.

## Hand-off

`make views TOP_RELEASE=1.4`, which `make signoff` runs, writes release
1.4's views into `build/trm_part_1_4/handoff` (the partition) and
`build/trm_top_1_4/handoff` (the top): GDS (the top merged with the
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
release rebuilt and held to its checksums), `make part14-views`
(release 1.4's partition), `make top-layout TOP_RELEASE=1.4` (release
1.4's top), `make si-timing TOP_RELEASE=1.4` (crosstalk-aware timing of
both levels and flat), `make top-glitch part-glitch TOP_RELEASE=1.4`
(glitch bounds, which read the sign-off runs' extraction),
`make si-hold-table` (the table of release 1.4's added cells),
`make views`, and `make signoff`, which builds releases 1.0 to 1.4 from a
clean checkout, runs the sign-off command on release 1.4's levels, the
project's own checks and the checksum checks, and lists every step's
result in `build/signoff/steps/results` and, for the tops of releases 1.3
and 1.4, `build/signoff/steps/top_1_3/results` and
`build/signoff/steps/top_1_4/results`. Run apart, with `TOP_RELEASE=1.4`:
`make top-drc-extra` (the top's DRC with the kit's extra rules) and
`make top-antenna-strict`. The layout and congestion pictures in
`doc/images` are written by `make top-picture`,
`make top-congestion-picture`, `make part14-picture` and
`make part13-congestion-picture`.

## Tools

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The project also needs the IHP SG13G2
PDK, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout, ngspice
(for `make spice-glitch` and `spice-hold`) and rumur (for `make model`).
The synthesis, layout, simulation and equivalence programs, their versions
and which of them runs each step are given in `tools/` and its README.
