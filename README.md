# Elver-TRM

Elver-TRM is the true-motion trail memory of a marine radar display
processor. It holds a 512 x 512 plane of 4-bit age codes in a toroidal world
frame, takes stamps and configuration packets from the scan converter on a
32-bit stream at 103 MHz, and streams the plane to the compositor as 8-bit
intensities, four pixels per 65 MHz display clock. The plane lives in
sixteen IHP SG13G2 RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, four in each of
four hardened partitions (`trm_part`) under the top level (`trm_top`).

![Routed top level: ingress strip west, four partitions, egress strip east, repeater rows in the margins](doc/images/trm_top.png)

## Release 1.0

Release 1.0 is commit 250c23c, of the frozen RTL (Elver-TRM Specification,
section 11, which lists the two changes made after the freeze).
`make signoff` on a clean checkout of it, beside the locked limits, built
both levels and gave SIGNOFF PASS at both levels in one run, `lock` and
`record` included, with every one of the project's own steps passing and
every hand-off view written (runs part-16 and top-26, 65 minutes).
`signoff run --release` passed at both levels on that build, and the top's
DRC with the kit's extra rules and the stricter antenna check found no
marker on it. Later work goes through ECO scripts and patches on this
release, so that it stays buildable.

## Targets and results

Every figure comes from runs part-16 and top-26 of release 1.0 (commit
250c23c) unless its row names another run. The run records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock 103 MHz, slow corner, setup with 0.3 ns uncertainty and 5% OCV | 9.708 ns | partition +0.702 ns, top +0.410 ns | part-16, top-26 |
| Hold at the fast corner, 50 ps uncertainty | 0 | partition +0.039 ns, top +0.143 ns | part-16, top-26 |
| Flat timing across both levels, func and shift | 0 | setup +0.363 ns (func, slow), hold +0.035 ns (fast) | `check-flat-timing`, top-26 |
| Display clock 65 MHz | 15.384 ns | met in the top's sign-off | top-26 |
| Scan shift 25 MHz, own mode | 40 ns | met; `scan_en` into all 10,694 scan flip-flops: setup +16.694 ns, hold +0.224 ns | top-26, `check-scan-enable` |
| Stamp input delay, west edge | 3.9 ns | met (port budget in sign-off) | top-26 |
| Readout output delay, east edge | 7.7 ns | met (port budget in sign-off) | top-26 |
| Frame under full stamping | 65,536 display clocks | 65,536 | bench `workload`, part-16, top-26 |
| Stamp latency, uncontended | 8 core cycles | 7 | bench `latency`, part-16, top-26 |
| Readout latency, uncontended | 9 core cycles | 8 (internal monitor agrees) | bench `latency`; `bench-latency` |
| Standby standard-cell power | 15% of full load | 11.38% (30.915 mW full load, 3.519 mW standby) on the routed netlists, typical parasitics and corner, no epoch advance | `check-standby-power`, top-26 |
| Clock insertion through both levels | 5.1 ns | 3.453 ns slow, 2.249 ns typical, 1.579 ns fast | `check-clock-insertion`, top-26 |
| Starting utilization | 54% | 53.99% partition, 54.00% top | floorplan check, top placer |
| Channels | at most 25 um, plain | 24.96 um vertical, 24.78 um horizontal, no cell | `top-channels`, top-26 |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1, TopMetal2 power | as required | sign-off `routing`, part-16, top-26 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | 0.039% partition, 0.132% top | part-16, top-26 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | `check-tm2-spacing`, top-26 |
| Outline at RTL freeze | 1,619.04 x 941.22 um, 3,590.88 x 1,992.06 um | as locked (die-area goals met) | part-16, top-26 |
| Cells | 30,000 partition, 22,000 top | 11,623 and 10,829 synthesized; 15,579 and 19,522 placed | part-16, top-26 |
| Mutants | 85% all, 70% control | 28/30 and 18/20 partition, 28/30 and 19/20 top | part-16, top-26 |
| Coverage | 90% lines and branches | 100%/100% partition, 99.8%/99.7% top | part-16, top-26 |
| DRC, kit's deck | no marker | 0 at both levels | part-16, top-26 |
| DRC, kit's extra rules on the top | no marker | 0 markers, 862 rules, 46 min | `top-drc-extra`, top-26 build |
| Antennas, stricter deck on the merged top | ratio within the rule's limit | no marker | `top-antenna-strict`, top-26 build |
| LVS | clean | 0 opens, 0 shorts at both levels | part-16, top-26 |

## Closed and open

Closed: the frozen RTL of both levels with its two listed changes, the
testbench (twelve sign-off runs on the RTL and on both levels' routed
netlists, with the protocol models' cases and the frame starts under
contention), coverage and mutants at both levels, both layouts to GDS at
the locked outlines, the hand-off views, and `make signoff` from a clean
checkout beside the locked limits with every own check passing: scan shift
through all ten chains, the scan enable into every scan flip-flop, the
four-state reset check, flat timing across both levels, clock insertion,
standby power on the routed netlists, TopMetal2 spacing, channels, strips,
pin pairs and released shapes, each also seen to fail on a bad input. The
top's DRC with the kit's extra rules and the stricter antenna check ran on
the release build (`runs/release_1.rst`).

Open, each with its reason in the document named:

- Stamps waited up to 22 edges under the sweep and readout against the
  Protocol Models' bound of 16 (decision 7), because the RTL does not pace
  readout against maintenance; the case `stamp_wait` is kept as a failing
  run outside the sign-off bench (Verification Plan, section 5).
- A core reset between the core's acknowledge of a frame request and the
  frame's first beat aborts the frame with no beat, as the Interface
  Specification now states, and no bench run resets the core in that
  window; no power run at the fastest epoch advance rate exists (Design
  Review, section 3).
- Four mutants of each level survive with the reasons given in the
  Verification Plan, section 7. The new form of the memory-test guard
  assertion has not been seen to fail on a bad input, and the sign-off
  simulator fails it falsely on the case `bist_reset`, which therefore runs
  only in the project's simulator.
- Global routing of the top ends about 13,000 tracks over the derated
  capacity, all in the ingress strip; the demand fits the raw tracks and
  the detailed router ends with no violation (`runs/release_1.rst`,
  section 4).

The known weaknesses of the testbench are listed in the Verification Plan,
section 8.

## Hand-off

`make views`, which `make signoff` also runs, writes each level's views into
`build/trm_part/handoff` and `build/trm_top/handoff`: GDS (the top merged
with the partitions and the macros), LEF abstract, Liberty at the slow,
typical and fast corners, the final netlist with and without supply pins,
SPEF at each corner and the SDC of the `func` and `shift` modes. The
Integration Notes, section 5, list each view with its writer and its check.

The documents for integration are in `doc/`: the Elver-TRM Specification
(the plan, with its floorplan, clocking and budgets), the Interface
Specification, the Integration Notes (clocks, resets, port timing, power,
views, scan, memory test and the technology setup), the Bank Map (world
pixel to partition, bank, macro address and `bist_fail` bit, and the place
of every macro), the Standby and Latency Figures, the Design Review, the
Verification Plan and the Protocol Models. The technology setup is
`scripts/make_kit.sh` (`make kit`).

## Use

The test command, which CI runs:

    make ci

Other targets: `make model` (protocol models, outside CI), `make cases`
(regenerates the testbench's expected results from the reference model),
`make synth`, `make part-place`, `make top-place`, `make views`, and
`make signoff`, which builds both levels from a clean checkout to GDS, runs
the sign-off command on each, the project's own checks and the views, and
lists every step's result in `build/signoff/steps/results`. The top's DRC
with the kit's extra rules and the stricter antenna check run apart, with
`make top-drc-extra` and `make top-antenna-strict`.

## Tools

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The project also needs the IHP SG13G2
PDK, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and rumur
(for `make model`). The synthesis, layout, simulation and equivalence
programs, their versions and which of them runs each step are given in
`tools/` and its README.
