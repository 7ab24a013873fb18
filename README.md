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
- Release 1.4 adds a delay cell before each pin with less than 0.01 ns of
  hold with crosstalk, alone or flat, on release 1.3's routed databases,
  in rounds until none is left: 852 in the partition and one at the top,
  each named with its pin in `runs/release_1_4_hold_cells.txt`. No cell
  of release 1.3 moves, and the configurations freeze placement, pins,
  pin order and outline against release 1.3's levels (and the top's
  ports). Crosstalk-aware setup and hold are met at each level and flat.
- The glitch bound is not met: 431 of the top's 1,082 nets in its
  channels and margins and 4,728 of the partition's 15,867 nets exceed 30%
  of VDD by it (worst 1.29 and 1.10 of VDD). More spacing and stronger
  holding drivers leave them over, and shields do not fit the margins and
  channels of release 1.2's floorplan, which release 1.4 keeps
  (`runs/release_1_4.rst`, section 4).
- New checks: `si-part-timing`, `si-top-timing`, `si-flat-timing`,
  `part-glitch`, `top-glitch` and the overflow of the ECO's global routes,
  each with its bad input, and `check-release-1.3`, which holds release
  1.3's rebuilt levels to its release run's checksums.

Release 1.4 is commit 9d7db9b. `make signoff` on a clean checkout of it,
beside the locked limits, rebuilt releases 1.0 to 1.3 equal to their
checksums, built release 1.4's partition and top from release 1.3's, and
gave SIGNOFF PASS at both levels in one run (part-22 and top-32), with
`frozen` passing at both levels. Of its 71 steps, 67 passed and four
failed as listed under Closed and open: the glitch checks of both levels,
the partition's buffer depth and the global route of the partition's ECO
(`runs/release_1_4.rst`). `signoff run --release` passed at both levels on
the release run's build. The kit's extra DRC rules and the stricter
antenna check ran on the merged top of the working build, whose layouts
equal the release run's, and found no marker.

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

Every figure comes from the whole sign-off runs part-22 and top-32 of
release 1.4 (`make signoff` on a clean checkout of 9d7db9b) unless its row
names another run. Release 1.3's figures (part-21 and top-31) are given
beside where they moved. The run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size | about 71,000 placed instances, sixteen 1024x64 SRAMs | 84,732 placed standard cells (16,357 in each partition, 19,304 in the top, antenna diodes included, fill cells apart; release 1.3: 81,323), 57,037 synthesized (11,552 in each partition, 10,829 in the top), sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist, reorder depth 4. The top's count is sign-off's `placed_cells`, which `scripts/count_cells.py` equals; release 1.3's was first given as 19,356, an earlier layout's count (Specification, section 1.1) | part-22, top-32; `scripts/count_cells.py` |
| Core clock 103 MHz, slow corner, setup with 0.3 ns uncertainty and 5% OCV | 9.708 ns | partition +0.719 ns (release 1.3: +0.731 ns), top +0.842 ns | part-22, top-32 |
| Hold at the fast corner, 50 ps uncertainty | 0 | partition +0.090 ns (release 1.3: +0.048 ns), top +0.151 ns | part-22, top-32 |
| Flat timing across both levels, func and shift | 0 | setup +1.218 ns (func, slow), hold +0.094 ns (fast; release 1.3: +0.076 ns) | `check-flat-timing`, top-32 |
| Crosstalk-aware setup, slow corner, func and shift | 0 (Specification, section 8.6) | partition +0.081 ns (release 1.3: +0.392 ns), top +0.052 ns, flat +0.052 ns (release 1.3: +0.050 ns) | `si-timing`, top-32 |
| Crosstalk-aware hold, fast corner, func and shift | 0 (Specification, section 8.6) | partition +0.010 ns (release 1.3: -0.173 ns at 716 pins), top +0.074 ns (release 1.3: -0.042 ns), flat +0.011 ns (release 1.3: -0.174 ns) | `si-timing`, top-32 |
| Noise limit at a receiving input | 30% of VDD (0.324 V at the slow corner), no noise data in the kit (Specification, section 8.6) | as stated; the bound is a fraction of VDD and is checked at every corner | Specification, section 8.6 |
| Glitch by the bound of the Specification, section 8.6 | no net over 30% of VDD | open: top 431 of 1,082 nets over, worst 1.29 of VDD (`length_repeater_121_out`, fast corner); partition 4,728 of 15,867 over, worst 1.10 of VDD (`length_repeater_1611_net`, fast corner) | `top-glitch`, `part-glitch`, top-32 |
| Transition, data | 1.0 ns (Specification, section 8.5) | no pin over at either level, every corner and mode; worst 0.964 ns at the top (a register at the far end of a net between the fences), 0.536 ns in the partition at an SRAM input against the macro's own 0.595 ns | sign-off `electrical`, part-22, top-32 |
| Transition, clock | 0.30 ns (Specification, section 8.5) | no pin over; worst 0.278 ns at the slow corner over every clock network pin of both levels flat | `check-clock-slew`, top-32 |
| Partition clock pins | 0.30 ns at the slow corner | 0.042 to 0.050 ns at the slow corner; arrival spread 0.041, 0.024, 0.015 ns slow, typical, fast | `top-partition-clocks`, top-32 |
| Deepest buffer chain in the partition | four levels on data, enable and reset nets | open: 6 levels on 13 chain ends and 5 on 42, where release 1.4's delay cells stand between release 1.3's hold cells and the capture pins (release 1.3: 4) | `part14-depth`, part-22 |
| Display clock 65 MHz | 15.384 ns | met in the top's sign-off | top-32 |
| Scan shift 25 MHz, own mode | 40 ns | met; `scan_en` into all 10,698 scan flip-flops: setup +17.467 ns, hold +0.270 ns | top-32, `check-scan-enable` |
| Stamp input delay, west edge | 3.9 ns | met (port budget in sign-off) | top-32 |
| Readout output delay, east edge | 7.7 ns | met (port budget in sign-off) | top-32 |
| Frame under full stamping | 65,536 display clocks | 65,536 | bench `workload`, part-22, top-32 |
| Stamp latency, uncontended | 8 core cycles | 7 | bench `latency_wait`, part-22, top-32 |
| Readout latency, uncontended | 9 core cycles | 8 (internal monitor agrees) | bench `latency_wait`; `bench-latency` |
| Stamp wait under a sweep and a fast frame | 16 core cycles (Protocol Models, decision 7) | 9 (release 1.0: 22) | bench `latency_wait`, part-22, top-32 |
| Standby standard-cell power | 15% of full load | 10.94% without epoch advances (29.520 mW full load, 3.230 mW standby); 10.95% with one advance every 2.5 s (2.471 uJ a sweep); 116.0% with advances back to back (release 1.3: 11.00%) | `check-standby-power`, `check-standby-sweep`, top-32 |
| Standard-cell power at full load | below release 1.2's 30.738 mW | 29.520 mW for the block (release 1.3: 29.347 mW, the difference being the 853 delay cells); by sign-off's power of each level, 9.133 mW in each partition and 7.405 mW in the top (release 1.3: 9.079 and 7.404 mW), 43.94 mW against 43.72 mW | `check-standby-power`, top-32 |
| Clock insertion through both levels | 5.1 ns | 2.820, 1.789, 1.243 ns slow, typical, fast (release 1.3: 2.822 ns slow) | `check-clock-insertion`, top-32 |
| Starting utilization | 54% | 54.03% partition (against the locked outline), 53.9% top (ingress strip 39.7%, egress strip 59.5%) | floorplan check, `top-strips` |
| Channels | at most 25 um, plain | 24.96 um vertical, 24.78 um horizontal, no cell | `top-channels`, top-32 |
| Global routing of the top | no overflow at the stated derating (Specification, section 7.5) | 0 tracks over in each of release 1.3's four global routes and in the hold ECO's incremental route; detailed route 0 violations | `top-grt-overflow` (release 1.3), `top14-eco-overflow`, sign-off `routing`, top-32 |
| Global routing of the partition | inside capacity where its routing changes | open: the hold ECO's first incremental route ends 33 tracks over on 32 gcell edges, all with free tracks; release 1.3's own route, which the partition keeps, 1,815 over its derating; detailed route 0 violations | `part14-eco-overflow`, sign-off `routing`, part-22 |
| Frozen layouts | release 1.3's levels: placement, pins, pin order, outline, and the top's ports | unchanged (sign-off `frozen`, 4 of 4 and 5 of 5) | part-22, top-32 |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1, TopMetal2 power | as required | sign-off `routing`, part-22, top-32 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | 0.043% partition, 0.143% top | part-22, top-32 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | `check-tm2-spacing`, top-32 |
| Outline at RTL freeze | 1,619.04 x 941.22 um, 3,590.88 x 1,992.06 um | as locked (die-area goals met) | part-22, top-32 |
| Cells | 30,000 partition, 22,000 top | 11,552 and 10,829 synthesized; 16,357 and 19,304 placed | part-22, top-32 |
| Mutants | 85% all, 70% control | 28/30 and 18/20 partition, 28/30 and 19/20 top | part-22, top-32 |
| Coverage | 90% lines and branches | 100%/100% partition, 99.8%/99.7% top | part-22, top-32 |
| DRC, kit's deck | no marker | 0 at both levels; the partition's own sign-off runs the kit's extra rules too (862 rules) | part-22, top-32 |
| DRC, kit's extra rules on the top | no marker | 0 markers, 862 rules, 27 min; the partitions checked as black boxes, density not checked | `top-drc-extra TOP_RELEASE=1.4`, working build equal to top-32 |
| Antennas, stricter deck on the merged top | ratio within the rule's limit | no marker, 23 min | `top-antenna-strict TOP_RELEASE=1.4`, working build equal to top-32 |
| LVS | clean | 0 opens, 0 shorts at both levels | part-22, top-32 |
| Sign-off bench time, twelve runs | 40 s (34 s to leave a margin) | partition 38.4 s and top 38.3 s (release 1.3: 36.8 s and 38.1 s) | part-22, top-32 |

## Closed and open

Closed: release 1.4 at both levels, signed off in one run (SIGNOFF PASS,
part-22 and top-32) with `frozen` passing against release 1.3's partition
and top and `signoff run --release` passing at both levels; crosstalk-aware
setup at the slow corner and hold at the fast corner met in both modes at
each level and flat; the findings of the method's review in the Design
Review, section 7; releases 1.0 to 1.3 rebuilt equal to their checksums;
and every item closed in earlier releases.

Open, each with its reason in the document named:

- Glitch: by the bound of the Specification, section 8.6, 431 of the top's
  1,082 nets in its channels and margins and 4,728 of the partition's
  15,867 nets can see more than 30% of VDD (worst 1.29 and 1.10 of VDD,
  both at the fast corner). The bound is an upper bound that counts every
  coupled and folded neighbour at its fastest edge against a DC limit,
  since the kit has no noise data. Spacing the margin lanes three tracks
  apart (416 left over, 1,859 tracks over in global routing) and stronger
  holding drivers (304 left over in a bound with every driver four times
  stronger) do not bring them under it, and shields do not fit release
  1.2's floorplan (`runs/release_1_4.rst`, section 4). `top-glitch` and
  `part-glitch` fail in `make signoff`.
- The crosstalk-aware timing gives no crosstalk delta for the neighbours
  that the kit's extraction folds into ground, and the glitch check takes
  the SRAM outputs' edges with the cells' 20-80% factor, which understates
  their steepest slope by about 18% (Design Review, section 7, R2). The
  early-edge reading, which gives some gates negative delays, was not
  checked by circuit simulation (R3).
- The partition's hold ECO routes incrementally, and its first round's
  global route ends 33 tracks over on 32 gcell edges, all with free tracks,
  in the band under bank 2's pin row; detailed routing has no violation.
  The partition's own global route is release 1.3's, 1,815 tracks over its
  derated capacity, 1,374 of the first route's 1,808 in the column x =
  1,000 to 1,200 um of the logic band, where the merge pipeline, the east
  banks' read-data registers and the top levels of the designed trees
  stand. `part14-eco-overflow` fails in `make signoff`.
- The deepest buffer chain in the partition is 6 levels, against the
  target of 4 that release 1.3 met: on 55 chain ends the delay cells stand
  between release 1.3's hold cells and the capture pins, so those hold
  cells count as levels. `part14-depth` fails in `make signoff`.
- Release 1.4's partition places 16,357 cells, 852 more than release 1.3
  (15,505), its setup margin fell from +0.731 to +0.719 ns (the delay
  cells' load on the feedthrough path from `rsp_thru_valid`), and the
  block's standard-cell power rose from 29.347 to 29.520 mW; hold rose
  from +0.048 to +0.090 ns.
- The worst data slew at the top, 0.964 ns on a net between the fences,
  leaves 36 ps under the limit, and those nets may not be repaired, so any
  change of the fences or the channel must be judged by sign-off's
  `electrical` check. Shields beside them would break it.
- The sign-off bench's simulation time (`rtl_simulation_s`, limit 40 s) is
  CPU time and rises with the machine's load. `make signoff` runs each
  level's sign-off alone until its bench has passed, and the release run
  gave 38.4 s (partition) and 38.3 s (top); a run beside other jobs read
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
PDK, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and rumur
(for `make model`). The synthesis, layout, simulation and equivalence
programs, their versions and which of them runs each step are given in
`tools/` and its README.
