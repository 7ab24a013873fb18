# Elver-TRM

Elver-TRM is the true-motion trail memory of a marine radar display
processor. It holds a 512 x 512 plane of 4-bit age codes in a toroidal world
frame, takes stamps and configuration packets from the scan converter on a
32-bit stream at 103 MHz, and streams the plane to the compositor as 8-bit
intensities, four pixels per 65 MHz display clock. The plane lives in
sixteen IHP SG13G2 RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, four in each of
four hardened partitions (`trm_part`) under the top level (`trm_top`).

![Routed top level: ingress strip west, four partitions, egress strip east, repeater rows in the margins](doc/images/trm_top.png)

Both levels pass their whole sign-off runs. `make signoff` on a clean
checkout of commit 739a161 (runs part-13 and top-21) gave SIGNOFF PASS for
the partition `trm_part`. For the top `trm_top` every check passed but the
record of its figures, which still held those of the old floorplan (run
top-11); the whole run repeated on that build with `--record` gave SIGNOFF
PASS, and its figures are now in `runs/signoff.csv`. The top's run leaves
out the deck's extra rules (`[decks] extra_rules = false`, for a die of over
10,000 cells), which were not run on the top. The RTL is frozen (Elver-TRM
Specification, section 11), and the outlines below are the ones it gives
at 54% utilization at the start of placement.

## Targets and results

Unless a row names another source, figures come from `make signoff` run on
a clean checkout of commit 739a161: runs part-13 and top-21, the top's
sign-off figures from its whole run with `--record` on the same build (run
records are in `runs/`).

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 9.708 ns | partition +0.702 ns; top +0.250 ns | sign-off runs part-13, top-21 |
| Hold, fast corner | 0 | partition +0.039 ns; top +0.163 ns | sign-off runs part-13, top-21 |
| Flat timing across both levels (func and shift, slow and fast) | 0 | setup +0.298 ns (func, slow), hold +0.035 ns (fast) | `make check-flat-timing`, top-21 |
| Display clock | 15.384 ns | met in the top's sign-off run | run top-21 |
| Frame readout under full stamping | 65,536 display clocks | 65,536 | bench `test=workload` in both sign-off runs |
| Stamp latency, uncontended | 8 core cycles | 7 | bench `test=latency`, same |
| Readout latency, uncontended | 9 core cycles | 8 | bench `test=latency`, same |
| Column clear | 256 cycles planned | 256 | bench `test=scroll`, same |
| Partition cells | 15,000 planned, 30,000 limit | 11,623 synthesized | run part-13 |
| Top cells | 11,000 planned, 22,000 limit | 10,803 at REORDER_DEPTH 4 (2: 8,854, 3: 9,872 at commit e477eeb) | run top-21 |
| Starting utilization | 54% | 53.99% partition, 54.00% top | `make check-floorplan`, placer of top-21 |
| Partition die | | 1,619.04 x 941.22 um | specification, section 11 |
| Top die | about 3.5 x 2.1 mm | 3,590.88 x 1,992.06 um (7.15 mm2) | specification, section 11 |
| Released SRAM shapes only | | passes on both netlists | `make check-shapes` |
| Clock insertion | 5.1 ns through both levels | 3.715 ns slow, 2.424 ns typical, 1.656 ns fast, worst pin | `make check-clock-insertion`, top-21 |
| Standby power ratio | 15% | 11.76% on the routed netlists with typical parasitics (8.1% on the synthesized ones) | `make check-standby-power`, top-21 |
| Static IR drop | 2.0% partition, 1.0% top | 0.039% partition, 0.136% top | sign-off runs part-13, top-21 |
| Mutants | 26 of 30, 14 of 20 control | 28 and 18 (partition), 28 and 19 (top) | sign-off runs part-13, top-21 |
| Coverage | 90% lines and branches | 100% and 100% (partition), 99.8% and 99.7% (top) | sign-off runs part-13, top-21, and CI |

## Closed and open

Closed: the RTL of both levels (frozen), the testbench (twelve runs, passing
on the RTL and on both levels' netlists), coverage and mutants at both
levels, both layouts to GDS with the partition's views, the protocol
models, the CI checks, and `make signoff` from a clean checkout with the
project's own checks: the scan shift through all ten chains, the reset
check in four states, flat timing across both levels, clock insertion,
standby power on the routed netlists, TopMetal2 spacing, channels, strips,
pin pairs and released shapes, each also seen to fail on a bad input.

Open and not run: the deck's extra DRC rules on the top, and the stricter
antenna deck of the kit's notes on the merged GDS. The runs above were
made on clean clones beside which the locked limits were not present, so
their `lock` check was not applicable; `signoff lock` passes on the working
checkout. The picture above is of run top-21.
Known weaknesses are listed in the Verification Plan, section 8, and the
surviving mutants in its section 7.

## Use

The test command, which CI runs:

    make ci

Other targets: `make model` (protocol models, outside CI), `make cases`
(regenerates the testbench's expected results from the reference model),
`make synth`, `make part-place`, `make top-place`, and `make signoff`,
which builds both levels from a clean checkout to GDS, runs the sign-off
command on each and the project's own checks, and lists every step's
result in `build/signoff/steps/results`.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
the IHP SG13G2 PDK, OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator,
KLayout and rumur (for `make model`). The synthesis, layout, simulation
and equivalence programs, their versions and which of them runs each step
are given in `tools/` and its README.

## Documents

The folder `doc/` holds the Elver-TRM Specification, the Interface
Specification, the Integration Notes, the Design Review, the Verification
Plan and the Protocol Models.
