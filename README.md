# Elver-TRM

Elver-TRM is the true-motion trail memory of a marine radar display
processor. It holds a 512 x 512 plane of 4-bit age codes in a toroidal world
frame, takes stamps and configuration packets from the scan converter on a
32-bit stream at 103 MHz, and streams the plane to the compositor as 8-bit
intensities, four pixels per 65 MHz display clock. The plane lives in
sixteen IHP SG13G2 RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, four in each of
four hardened partitions (`trm_part`) under the top level (`trm_top`).

![Routed top level: ingress strip west, four partitions, egress strip east, repeater rows in the margins](doc/images/trm_top.png)

## Release 1.1.1

Release 1.1.1 is release 1.1 with its hand-off mended, and both levels'
layouts equal release 1.1's by checksum. `rtl/` now holds release 1.1's
RTL, with the stamp turn in `rtl/trm_part_arbiter.sv`, and release 1.0's
RTL is made in the build folder by reversing `eco/trm_part_arbiter.patch`
(`make release-1.0-src`), so that `make release-1.0` still rebuilds
release 1.0 equal to its checksums. The top's sign-off configuration has no
`[frozen]` table, since the top keeps release 1.0's routed layout and the
table had nothing to judge; `check-release-1.0` shows that the top is
release 1.0's layout, and `check-release-1.1` that both levels' layouts,
netlists and partition views equal release 1.1's release run. The
testbench's clocks were changed to cut the sign-off simulator's work per
time step, and the pipeline model now limits readout requests to what the
RTL can issue (see Closed and open).

Release 1.1.1 is commit 0e5e8b9. `make signoff` on a clean checkout of it,
beside the locked limits, gave SIGNOFF PASS at both levels in one run
(part-19 and top-29), with all 37 steps passing, the project's own checks
among them, in 100 minutes. `signoff run --release` passed at both
levels on that build. The commits after it change documents, comments and
the pipeline model, let `make release-1.0` start from an empty build
folder, and add release 1.2's top floorplan beside release 1.0's top
without changing what `make signoff` builds. On the last of them release
1.0 and release 1.1 rebuilt from an empty build folder equal to their
checksums and `make ci` passed; `make signoff` was not run again.

Release 1.1 (commit 37ec9e3) mended release 1.0's one functional miss.
Under an expire sweep and a fast frame, stamps waited up to 22 core cycles
from acceptance to their macro write, against the 16 that the Protocol
Models allow, because the partition's arbiter served readout and
maintenance ahead of stamps and only the sweep was paced. A stamp that was
passed over now goes first whenever the slot rule lets it, so it is
granted at most three cycles after it reaches the head of its queue. The
change was made as a functional ECO on release 1.0's routed partition
(`eco/`): five cells added, none moved or removed, fourteen nets routed
again, with pins, outline and placement frozen against release 1.0. The
top keeps release 1.0's routed layout and is signed off with the changed
partition's views and GDS. Release 1.0 (commit 250c23c) stays buildable
with `make release-1.0`, and `make signoff` builds it, then the ECO.

The Elver-TRM Specification, section 11, lists the changes and their
reasons, and `runs/release_1_1.rst` and `runs/release_1_1_1.rst` record
the runs.

## Targets and results

Every figure comes from the whole sign-off runs part-19 and top-29 of
release 1.1.1 (`make signoff` on a clean checkout of 0e5e8b9) unless its
row names another run; release 1.1's runs part-18 and top-28 gave the same
figures. The run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size | about 71,000 placed instances, sixteen 1024x64 SRAMs | 81,858 placed standard cells (15,584 in each partition, 19,522 in the top, antenna diodes included, fill cells apart), 57,321 synthesized in release 1.0 (11,623 in each partition, 10,829 in the top), sixteen RM_IHPSG13_1P_1024x64_c2_bm_bist, reorder depth 4 | part-19, top-29; `scripts/count_cells.py` |
| Core clock 103 MHz, slow corner, setup with 0.3 ns uncertainty and 5% OCV | 9.708 ns | partition +0.702 ns, top +0.410 ns | part-19, top-29 |
| Hold at the fast corner, 50 ps uncertainty | 0 | partition +0.039 ns, top +0.143 ns | part-19, top-29 |
| Flat timing across both levels, func and shift | 0 | setup +0.363 ns (func, slow), hold +0.035 ns (fast) | `check-flat-timing`, top-29 |
| Display clock 65 MHz | 15.384 ns | met in the top's sign-off | top-29 |
| Scan shift 25 MHz, own mode | 40 ns | met; `scan_en` into all 10,698 scan flip-flops: setup +16.694 ns, hold +0.225 ns | top-29, `check-scan-enable` |
| Stamp input delay, west edge | 3.9 ns | met (port budget in sign-off) | top-29 |
| Readout output delay, east edge | 7.7 ns | met (port budget in sign-off) | top-29 |
| Frame under full stamping | 65,536 display clocks | 65,536 | bench `workload`, part-19, top-29 |
| Stamp latency, uncontended | 8 core cycles | 7 | bench `latency_wait`, part-19, top-29 |
| Readout latency, uncontended | 9 core cycles | 8 (internal monitor agrees) | bench `latency_wait`; `bench-latency` |
| Stamp wait under a sweep and a fast frame | 16 core cycles (Protocol Models, decision 7) | 9 (release 1.0: 22); stamp head wait at most 3 in the pipeline model | bench `latency_wait`, part-19, top-29; `make -C model check-turn` |
| Standby standard-cell power | 15% of full load | 11.38% without epoch advances (30.927 mW full load, 3.520 mW standby); 11.38% with one advance every 2.5 s (2.535 uJ a sweep); 114.3% with advances back to back, far above the limit | `check-standby-power`, `check-standby-sweep`, top-29 |
| Clock insertion through both levels | 5.1 ns | 3.453 ns slow, 2.249 ns typical, 1.579 ns fast | `check-clock-insertion`, top-29 |
| Starting utilization | 54% | 53.99% partition, 54.00% top | floorplan check, top placer |
| Channels | at most 25 um, plain | 24.96 um vertical, 24.78 um horizontal, no cell | `top-channels`, top-29 |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1, TopMetal2 power | as required | sign-off `routing`, part-19, top-29 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | 0.039% partition, 0.132% top | part-19, top-29 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | `check-tm2-spacing`, top-29 |
| Outline at RTL freeze | 1,619.04 x 941.22 um, 3,590.88 x 1,992.06 um | as locked (die-area goals met) | part-19, top-29 |
| Cells | 30,000 partition, 22,000 top | 11,552 and 10,829 synthesized; 15,584 and 19,522 placed | part-19, top-29 |
| Mutants | 85% all, 70% control | 28/30 and 18/20 partition, 28/30 and 19/20 top | part-19, top-29 |
| Coverage | 90% lines and branches | 100%/100% partition, 99.8%/99.7% top | part-19, top-29 |
| ECO | pins, outline and placement of release 1.0 | 0 changes; 5 cells added, 0 removed, 0 moved, 35 nets routed again | sign-off `frozen`, part-19 |
| DRC, kit's deck | no marker | 0 at both levels | part-19, top-29 |
| DRC, kit's extra rules on the top | no marker | 0 markers, 862 rules, 49 min | `top-drc-extra`, release 1.1 working build |
| Antennas, stricter deck on the merged top | ratio within the rule's limit | no marker, 15.5 min | `top-antenna-strict`, release 1.1 working build |
| LVS | clean | 0 opens, 0 shorts at both levels | part-19, top-29 |
| Sign-off bench time, twelve runs | 40 s (34 s to leave a margin) | partition 38.3 s and top 35.0 s in part-19 and top-29, 29.5 s and 32.7 s in `--release`, 38.4 s and 38.3 s in CI; not within 34 s in every run | part-19, top-29, `--release`, CI |

The extra DRC rules and the stricter antenna check ran on the working build
of release 1.1, whose DEFs and netlists of both levels equal those of its
release run byte for byte; release 1.1.1's layouts, GDS included, equal
release 1.1's (`check-release-1.1`, top-29).

## Closed and open

Closed: both levels of release 1.1.1 signed off in one run (SIGNOFF PASS,
part-19 and top-29) and `signoff run --release` passing at both; release
1.1's RTL in `rtl/`, with release 1.0 rebuilt from the reversed patch equal
to its checksums; the stamp wait, by the ECO of release 1.1, with the case
`stamp_wait` in the sign-off bench (as `latency_wait`) at 9 edges against
16, and a planted fault that restores release 1.0's arbitration failing it;
the ECO's equivalence and RTL proofs and the partition's `frozen` passing
on pins, outline and placement; a bench case that resets the core between
a frame's acknowledge and its first beat (`reset_core`); the memory-test
guard assertion seen to fail on a planted bank-wrapper fault; the energy
of one expire sweep and standby at the stated epoch period and back to
back; the readout delay bound of release 1.1 in the pipeline model, with
readout words held to what the top can issue (5 cycles within a row, 9 at
a row edge, and a frame's third word at most 6 core cycles after its
second against a margin of 7.9; `make -C model check-turn`); and every
earlier item of release 1.0.

Open, each with its reason in the document named:

- The sign-off bench's simulation time (`rtl_simulation_s`, limit 40 s)
  was 38.3 s at the partition and 35.0 s at the top in the release run,
  29.5 s and 32.7 s in `--release`, and 38.4 s and 38.3 s in CI: under the
  limit in every run, but not within the 34 s that leave a margin for a
  slower machine. The testbench's own code is about 3% of the time
  (Verification Plan, section 7.2).
- With table writes beside stamps the model's readout delay is at least 7
  cycles within a row and was not decided at a row edge within its time
  limit. A single word can wait longer than the testbench's limit of 6 (7 at
  a frame start, 9 at a row edge) without a missed beat, so a case that
  reaches those patterns would fail `bench-readout-delay` although the
  frame start margin holds. An epoch advance between a frame's first and
  third words is not modelled (Protocol Models, section 3.6).
- Standby with epoch advances back to back draws 114.3% of full load, far
  above the 15% limit, which holds for advances at least 2.27 ms apart
  (Standby and Latency Figures, section 2.5).
- The case `bist_reset` runs in the project's simulator only, because the
  sign-off simulator fails the guard assertion falsely on it, and a form of
  the assertion that it judges correctly failed the top's gate-level runs
  (Verification Plan, section 8).
- Four mutants of the partition and three of the top survive, with the
  reasons given in the Verification Plan, section 7.
- Global routing of the top ends about 13,000 tracks over the derated
  capacity, all in the ingress strip; the demand fits the raw tracks and
  the detailed router ends with no violation (`runs/release_1.rst`,
  section 4). Release 1.2's floorplan (`make top-layout TOP_RELEASE=1.2`,
  Top Floorplan Study) routes globally with no overflow and in detail with
  no violation, but is not yet signed off: its partial sign-off gave setup
  +0.291 ns against release 1.1's +0.410 ns, and the rest of sign-off and
  the project's own checks have not run on it.

The known weaknesses of the testbench are listed in the Verification Plan,
section 8.

## Hand-off

`make views`, which `make signoff` also runs, writes release 1.1's views of
each level into `build/trm_part/handoff` and `build/trm_top/handoff`: GDS
(the top merged with the partitions and the macros), LEF abstract, Liberty
at the slow, typical and fast corners, the final netlist with and without
supply pins, SPEF at each corner and the SDC of the `func` and `shift`
modes. The Integration Notes, section 5, list each view with its writer and
its check.

The documents for integration are in `doc/`: the Elver-TRM Specification
(the plan, with its floorplan, clocking and budgets), the Interface
Specification, the Integration Notes (clocks, resets, port timing, power,
views, scan, memory test and the technology setup), the Bank Map (world
pixel to partition, bank, macro address and `bist_fail` bit, and the place
of every macro), the Standby and Latency Figures, the Design Review, the
Verification Plan, the Protocol Models and the Top Floorplan Study (release
1.2's top floorplan, in progress). The technology setup is
`scripts/make_kit.sh` (`make kit`).

## Use

The test command, which CI runs:

    make ci

Other targets: `make model` and `make -C model check-turn` (protocol
models, outside CI), `make cases` (regenerates the testbench's expected
results from the reference model), `make synth`, `make part-place`,
`make top-place`, `make release-1.0` (release 1.0 at both levels, from
its RTL made by `make release-1.0-src`), `make eco-layout` (release 1.1's
ECO on it), `make top-layout TOP_RELEASE=1.2` (release 1.2's top floorplan,
not yet signed off), `make views`, and
`make signoff`, which builds release 1.0 from a clean checkout to GDS, then
the ECO and the top's merge, runs the sign-off command on each level of
release 1.1, the project's own checks and the views, and lists every
step's result in `build/signoff/steps/results`. The top's DRC with the
kit's extra rules and the stricter antenna check run apart, with
`make top-drc-extra` and `make top-antenna-strict`.

## Tools

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The project also needs the IHP SG13G2
PDK, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and rumur
(for `make model`). The synthesis, layout, simulation and equivalence
programs, their versions and which of them runs each step are given in
`tools/` and its README.
