# Elver-TRM

Elver-TRM is the true-motion trail memory of a marine radar display
processor. It holds a 512 x 512 plane of 4-bit age codes in a toroidal world
frame, takes stamps and configuration packets from the scan converter on a
32-bit stream at 103 MHz, and streams the plane to the compositor as 8-bit
intensities, four pixels per 65 MHz display clock. The plane lives in
sixteen IHP SG13G2 RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, four in each of
four hardened partitions (`trm_part`) under the top level (`trm_top`).

![Routed top level of release 1.2: ingress strip west, four partitions, egress strip east, repeater rows in the margins](doc/images/trm_top_1_2.png)

## Release 1.2

Release 1.2 lays the top out again on a floorplan designed from its
congestion, with the RTL, the constraints, the testbench, the top's
synthesized netlist, its ports and pins, the die and release 1.1's
partition unchanged. Release 1.0's top, which release 1.1 keeps, routed in
detail without a violation, but its global route ended about 13,000 tracks
over the derated capacity in the 60.96 um ingress strip, where the request
buses to the west partitions, the test nets of the north partitions and the
nets between the strips met. Release 1.2 widens the ingress strip to 82.56
um and narrows the egress strip to 210.72 um (39.7% and 59.5% at the start
of placement, 53.9% together), puts the memory test sequencer at the
strip's south end, takes the north partitions' test nets through the
vertical channel and the nets between the fences straight across the
horizontal channel, and derates global routing by place, with each share's
reason in the Elver-TRM Specification, section 7.5. Every global route of
the top now ends inside capacity, and the detailed route has no violation.
The Elver-TRM Top Floorplan Study gives the demand of each net class and
the runs that decided the plan, and the Elver-TRM Design Review, section
5, the findings of its review.

`git diff 0e5e8b9 4389abb -- rtl tb constraints` holds one change, three
comment lines in `tb/bench.mk` that say why the per-word limit of
`bench-readout-delay` is stricter than the frame start margin needs, as the
pipeline model's readout delay bound showed (Protocol Models, section 3.6);
no RTL, testbench code or constraint changed. Release 1.2 is commit
4389abb. `make signoff` on a clean checkout of it, beside the locked
limits, built release 1.0, the ECO, release 1.1's top and release 1.2's top
and gave SIGNOFF PASS at both levels in one run (part-20 and top-30), with
the top's `frozen` passing on ports, pins, pin order and outline against
release 1.1's top and all 43 steps passing in 77 minutes.
`signoff run --release` passed at both levels on that build, and the kit's
extra DRC rules and the stricter antenna check found nothing on the new
top. The commits after it change documents only.

The congestion pictures of the first global route show release 1.0's
overflow and release 1.2's, which has no overflowing edge
(`make top-congestion-picture`, with `TOP_RELEASE=1.2` for release 1.2).

![Global-route overflow of release 1.0's top](doc/images/trm_top_congestion.png)
![Global-route overflow of release 1.2's top: none](doc/images/trm_top_1_2_congestion.png)

## Earlier releases

Release 1.1.1 (commit 0e5e8b9) is release 1.1 with its hand-off mended:
`rtl/` holds release 1.1's RTL, release 1.0's RTL is made in the build
folder by reversing `eco/trm_part_arbiter.patch`, and `check-release-1.1`
holds both levels' layouts, netlists and partition views to release 1.1's
release run. Release 1.1 (commit 37ec9e3) mended release 1.0's one
functional miss, stamps that waited up to 22 core cycles against 16 under
an expire sweep and a fast frame, by a functional ECO on release 1.0's
routed partition (`eco/`): five cells added, none moved or removed, with
pins, outline and placement frozen against release 1.0. Release 1.0 is
commit 250c23c. `make release-1.0` and `make eco-layout` still rebuild
release 1.0 and release 1.1 equal to their checksums
(`check-release-1.0`, `check-release-1.1`, both run by `make signoff`).

The Elver-TRM Specification, section 11, lists the changes and their
reasons, and `runs/release_1_1.rst`, `runs/release_1_1_1.rst` and
`runs/release_1_2.rst` record the runs.

## Targets and results

Every figure comes from the whole sign-off runs part-20 and top-30 of
release 1.2 (`make signoff` on a clean checkout of 4389abb) unless its row
names another run. Where a row gives release 1.1's figure for comparison, it
comes from release 1.1.1's runs part-19 and top-29. The run records are in
`runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size | about 71,000 placed instances, sixteen 1024x64 SRAMs | 80,782 placed standard cells (15,584 in each partition, 18,446 in the top, antenna diodes included, fill cells apart), 57,321 synthesized in release 1.0 (11,623 in each partition, 10,829 in the top), sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist, reorder depth 4 | part-20, top-30; `scripts/count_cells.py` |
| Core clock 103 MHz, slow corner, setup with 0.3 ns uncertainty and 5% OCV | 9.708 ns | partition +0.702 ns, top +1.224 ns (release 1.1: +0.410 ns) | part-20, top-30 |
| Hold at the fast corner, 50 ps uncertainty | 0 | partition +0.039 ns, top +0.159 ns (release 1.1: +0.143 ns) | part-20, top-30 |
| Flat timing across both levels, func and shift | 0 | setup +0.680 ns (func, slow; release 1.1: +0.363 ns), hold +0.035 ns (fast; release 1.1: +0.035 ns) | `check-flat-timing`, top-30 |
| Display clock 65 MHz | 15.384 ns | met in the top's sign-off | top-30 |
| Scan shift 25 MHz, own mode | 40 ns | met; `scan_en` into all 10,698 scan flip-flops: setup +18.092 ns, hold +0.243 ns | top-30, `check-scan-enable` |
| Stamp input delay, west edge | 3.9 ns | met (port budget in sign-off) | top-30 |
| Readout output delay, east edge | 7.7 ns | met (port budget in sign-off) | top-30 |
| Frame under full stamping | 65,536 display clocks | 65,536 | bench `workload`, part-20, top-30 |
| Stamp latency, uncontended | 8 core cycles | 7 | bench `latency_wait`, part-20, top-30 |
| Readout latency, uncontended | 9 core cycles | 8 (internal monitor agrees) | bench `latency_wait`; `bench-latency` |
| Stamp wait under a sweep and a fast frame | 16 core cycles (Protocol Models, decision 7) | 9 (release 1.0: 22); stamp head wait at most 3 in the pipeline model | bench `latency_wait`, part-20, top-30; `make -C model check-turn` |
| Standby standard-cell power | 15% of full load | 11.27% without epoch advances (30.738 mW full load, 3.463 mW standby); 11.27% with one advance every 2.5 s (2.529 uJ a sweep); 114.6% with advances back to back, far above the limit | `check-standby-power`, `check-standby-sweep`, top-30 |
| Clock insertion through both levels | 5.1 ns | 2.476 ns slow, 1.560 ns typical, 1.037 ns fast (release 1.1: 3.453 ns slow) | `check-clock-insertion`, top-30 |
| Starting utilization | 54% | 53.99% partition, 53.9% (ingress strip 39.7%, egress strip 59.5%; the placer gave 54.07% for the whole core with the margins closed) top | floorplan check, `top-strips` |
| Channels | at most 25 um, plain | 24.96 um vertical, 24.78 um horizontal, no cell | `top-channels`, top-30 |
| Global routing of the top | no overflow at the stated derating (Specification, section 7.5) | 0 tracks over in each of the four global routes; detailed route 0 violations | `top-grt-overflow`, sign-off `routing`, top-30 |
| Top's ports, pins, pin order and outline | those of release 1.1's top | unchanged (sign-off `frozen`, 4 of 4) | top-30 |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1, TopMetal2 power | as required | sign-off `routing`, part-20, top-30 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | 0.039% partition, 0.212% top (release 1.1: 0.132%) | part-20, top-30 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | `check-tm2-spacing`, top-30 |
| Outline at RTL freeze | 1,619.04 x 941.22 um, 3,590.88 x 1,992.06 um | as locked (die-area goals met) | part-20, top-30 |
| Cells | 30,000 partition, 22,000 top | 11,552 and 10,829 synthesized; 15,584 and 18,446 placed | part-20, top-30 |
| Mutants | 85% all, 70% control | 28/30 and 18/20 partition, 28/30 and 19/20 top | part-20, top-30 |
| Coverage | 90% lines and branches | 100%/100% partition, 99.8%/99.7% top | part-20, top-30 |
| ECO | pins, outline and placement of release 1.0 | 0 changes; 5 cells added, 0 removed, 0 moved, 35 nets routed again | sign-off `frozen`, part-20 |
| DRC, kit's deck | no marker | 0 at both levels | part-20, top-30 |
| DRC, kit's extra rules on the top | no marker | 0 markers, 862 rules, 24.5 min; the partitions checked as black boxes, density not checked | `top-drc-extra`, release 1.2 working build |
| Antennas, stricter deck on the merged top | ratio within the rule's limit | no marker, 12.5 min | `top-antenna-strict`, release 1.2 working build |
| LVS | clean | 0 opens, 0 shorts at both levels | part-20, top-30 |
| Sign-off bench time, twelve runs | 40 s (34 s to leave a margin) | partition 31.9 s and top 37.6 s in part-20 and top-30, 35.8 s and 38.2 s in `--release`, 34.5 s and 33.6 s in CI on adab0e0; not within 34 s in every run | part-20, top-30, `--release`, CI |

The extra DRC rules and the stricter antenna check ran on a working build of
adab0e0, whose build inputs are release 1.2's: its top DEF, netlist and
GDS and the partition's GDS equal those of the release run top-30
(`scripts/layout_digest.py`, GDS with its dates zeroed; top GDS
f002f8c95bed). The extra rules' run checked the partitions as black boxes,
since each passed its own sign-off with the kit's deck (without the extra
rules), and did not check density, as its report notes; the extra rules
were not run inside the partition for release 1.2.

## Closed and open

Closed: release 1.2's top, laid out again on a floorplan whose every global
route ends inside its derated capacity, with no detailed-route violation,
signed off with release 1.1's partition in one run (SIGNOFF PASS, part-20
and top-30), `frozen` passing against release 1.1's top, and
`signoff run --release` passing at both levels; the kit's extra DRC rules
and the stricter antenna check clean on the new top; the findings of the
floorplan's review entered in the Design Review, section 5; release 1.0
and release 1.1 rebuilt from the checkout equal to their checksums; the
stamp wait, by the ECO of release 1.1, with the case `stamp_wait` in the
sign-off bench (as `latency_wait`) at 9 edges against 16, and a planted
fault that restores release 1.0's arbitration failing it; the ECO's
equivalence and RTL proofs and the partition's `frozen` passing on pins,
outline and placement; a bench case that resets the core between a
frame's acknowledge and its first beat (`reset_core`); the memory-test
guard assertion seen to fail on a planted bank-wrapper fault; the energy
of one expire sweep and standby at the stated epoch period and back to
back; the readout delay bound of release 1.1 in the pipeline model (5
cycles within a row, 9 at a row edge, and a frame's third word at most 6
core cycles after its second against a margin of 7.9;
`make -C model check-turn`); and every earlier item of release 1.0.

Open, each with its reason in the document named:

- The capacity left in the top's ingress column is small: placed at a
  target density of 0.67 instead of 0.68, the floorplan's global route
  ends 4 tracks over (Design Review, section 5, F2).
- The east partitions' clock pins see 0.40 and 0.45 ns of slew at the slow
  corner (release 1.1: 0.33 and 0.30 ns), because their clock nets go
  round through the margins; flat timing and clock insertion across both
  levels pass with them (Design Review, section 5, F1).
- The kit's extra DRC rules ran on release 1.2's top with the partitions as
  black boxes, and were not run inside the partition for release 1.2.
- The 42 nets across the horizontal channel keep 43 ps of slew margin and
  may not be repaired, so any change of the fences or the channel must be
  judged by sign-off's `electrical` check (Design Review, section 5, F4).
- The sign-off bench's simulation time (`rtl_simulation_s`, limit 40 s) is
  under the limit in every run but not within the 34 s that leave a margin
  for a slower machine (release 1.2: partition 31.9 s and top 37.6 s in the release run, 35.8 s and 38.2 s in `--release`). The testbench's own code is about 3% of
  the time (Verification Plan, section 7.2).
- With table writes beside stamps the model's readout delay is at least 7
  cycles within a row and was not decided at a row edge within its time
  limit. A single word can wait longer than the testbench's limit of 6 (7 at
  a frame start, 9 at a row edge) without a missed beat, so a case that
  reaches those patterns would fail `bench-readout-delay` although the
  frame start margin holds. An epoch advance between a frame's first and
  third words is not modelled (Protocol Models, section 3.6).
- Standby with epoch advances back to back draws 114.6% of full load, far
  above the 15% limit, which holds for advances at least 2.20 ms apart
  (Standby and Latency Figures, section 2.5).
- The case `bist_reset` runs in the project's simulator only, because the
  sign-off simulator fails the guard assertion falsely on it, and a form of
  the assertion that it judges correctly failed the top's gate-level runs
  (Verification Plan, section 8).
- Four mutants of the partition and three of the top survive, with the
  reasons given in the Verification Plan, section 7.

The known weaknesses of the testbench are listed in the Verification Plan,
section 8.

## Hand-off

`make views TOP_RELEASE=1.2`, which `make signoff` runs, writes release
1.2's views into `build/trm_part/handoff` (the partition, release 1.1's)
and `build/trm_top_1_2/handoff` (the top): GDS (the top merged with the
partitions and the macros), LEF abstract, Liberty at the slow, typical and
fast corners, the final netlist with and without supply pins, SPEF at each
corner and the SDC of the `func` and `shift` modes. The Integration Notes,
section 5, list each view with its writer and its check.

The documents for integration are in `doc/`: the Elver-TRM Specification
(the plan, with its floorplan, clocking and budgets), the Interface
Specification, the Integration Notes (clocks, resets, port timing, power,
views, scan, memory test and the technology setup), the Bank Map (world
pixel to partition, bank, macro address and `bist_fail` bit, and the place
of every macro), the Standby and Latency Figures, the Design Review, the
Verification Plan, the Protocol Models and the Top Floorplan Study (the
derivation of release 1.2's top floorplan). The technology setup is
`scripts/make_kit.sh` (`make kit`).

## Use

The test command, which CI runs:

    make ci

Other targets: `make model` and `make -C model check-turn` (protocol
models, outside CI), `make cases` (regenerates the testbench's expected
results from the reference model), `make synth`, `make part-place`,
`make top-place`, `make release-1.0` (release 1.0 at both levels, from its
RTL made by `make release-1.0-src`), `make eco-layout` and
`make eco-top-layout` (release 1.1's ECO and its top), `make top-layout
TOP_RELEASE=1.2` (release 1.2's top), `make views`, and `make signoff`,
which builds release 1.0 from a clean checkout to GDS, then the ECO,
release 1.1's top and release 1.2's top, runs the sign-off command on
release 1.1's partition and release 1.2's top, the project's own checks,
the checksum checks of release 1.0 and 1.1 and the views, and lists every
step's result in `build/signoff/steps/results` and, for release 1.2's top,
`build/signoff/steps/top_1_2/results`. The top's DRC with the kit's extra
rules and the stricter antenna check run apart, with
`make top-drc-extra TOP_RELEASE=1.2` and
`make top-antenna-strict TOP_RELEASE=1.2`. The layout and congestion
pictures in `doc/images` are written by `make top-picture` and
`make top-congestion-picture`.

## Tools

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The project also needs the IHP SG13G2
PDK, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and rumur
(for `make model`). The synthesis, layout, simulation and equivalence
programs, their versions and which of them runs each step are given in
`tools/` and its README.
