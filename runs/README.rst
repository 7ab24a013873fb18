.. ===========================================================================
.. README.rst
.. Table of synthesis and layout runs
.. ===========================================================================

====
Runs
====

Each synthesis and layout run that produced a figure is listed here, with
the RTL it was built from and the furthest stage it reached. Runs that
decided something have a record of their own in this folder. Setup slack is
taken at the slow corner (``slow_1p08V_125C``) with the functional
constraints, their 0.3 ns setup uncertainty and 5% derates, with ideal
clocks and wires estimated from placement. Hold is taken the same way, so
it shows the work left to the clock tree step and is not a result.

``signoff.csv`` in this folder is generated: a whole sign-off run with
``--record`` writes the main figures of each configuration into it, and
the sign-off's ``record`` check compares later runs with them.

1. Synthesis
============

The table gives the synthesis runs. Cells count every instance of the
netlist, macros, clock gates and ties included.

============== ========= ============ ======== =========== =============== ===============================
Run            Level     RTL          Cells    Registers   Cell area um2   Note
============== ========= ============ ======== =========== =============== ===============================
synth-part-1   trm_part  ``b4dd919``  11,521   1,771       177,282         first synthesis, 4 macros
synth-part-2   trm_part  ``988e78f``  11,521   1,771       177,282         names restyled, same logic
synth-top-1    trm_top   ``b4dd919``  64       0           464             first synthesis, ports only
synth-top-2    trm_top   work tree    14,449   3,005       249,732         top RTL before its first commit
synth-top-3    trm_top   ``e477eeb``  10,808   3,614       245,509         every crossing registered, depth 4
synth-top-4    trm_top   ``b22e1ed``  10,808   3,614       245,533         drain before an epoch advance
synth-top-5    trm_top   ``173273e``  10,847   3,621       246,300         release 1.5, FIFO crossing mends
synth-top-6    trm_top   ``ac35e6b``  10,873   3,623       246,502         release 1.6, link reset crossings
============== ========= ============ ======== =========== =============== ===============================

The cell area of the partition leaves out the four macros (1,055,785 um2).
The top's figures include no partition, which stays a black box. Its
second run was taken from RTL that was not yet committed (sources hashed
``b7ba1639047e``), so it is an early figure only.

2. Partition layout
===================

The table gives the partition's placement runs, to global placement
(``3_3``) or detailed placement (``3_5``). Utilization is taken at the
start of placement, as the specification defines it, by the floorplan
check (``make check-floorplan``); WNS, TNS and hold come from
``make part-timing`` at the last stage reached. The overflow column gives
the placer's density overflow. The routed runs follow in section 3.

======== ========= ============= ======== ======== ========= ========= =========== ==========================
Run      RTL       Stage         WNS ns   TNS ns   Hold ns   Util. %   Overflow    Cell area um2 (placed)
======== ========= ============= ======== ======== ========= ========= =========== ==========================
part-1   work tree 3_3           +1.167   0.00     -0.272    57.7      0.0988      234,480
part-2   work tree 3_3           not run  not run  not run   52.33     0.0991      232,889
part-3   work tree 3_3, 3_5      +0.726   0.00     -0.541    53.97     0.0981      233,689
part-4   988e78f   3_3, 3_5      +1.217   0.00     -0.533    53.97     0.0983      231,877
======== ========= ============= ======== ======== ========= ========= =========== ==========================

Part-1's utilization was worked out by hand, before the check existed.
Parts 1 to 3 were built from the partition RTL while its names were being
restyled between ``b4dd919`` and ``988e78f``; their netlists had the same
11,521 cells as both commits. The records below explain each change.

============ ==================================================================
Record       Decision
============ ==================================================================
part_1.rst   Synthesis buffers go before placement; the band grows to 268.30 um
part_2.rst   Keep-outs end on row boundaries; the band shrinks to 260.74 um
part_4.rst   The SRAM's read data load limit is stated in pF in the kit copy
part_5.rst   Metal3 keeps 70% of its tracks for the band's horizontal buses
part_7.rst   The routed partition, its views and its sign-off run
part_8.rst   Feedthrough pins line up across the top's vertical channel
============ ==================================================================

Part-3 is part-2's layout with row-aligned keep-outs, placed in full. Its
WNS is set by ``scan_en`` through the scan enable tree (3.9 ns inside the
partition). Part-4 is the same layout with the corrected load limit; its
WNS is set by the SRAM read path (``A_DOUT`` to the read data register).

3. Partition back end
=====================

The table gives the runs past detailed placement. WNS, TNS and hold of
part-5, part-7 and part-8 at global route come from the flow's repair
with estimated parasitics; the routed figures of part-7 and part-8 come
from their sign-off runs, at the slow corner for setup and the fast one
for hold. Overflow counts the tracks over the derated global-route
capacity, and DRC the markers of the router's check and the kit's deck.

======== ========= ============== ========== ======== ========== =========== ======== ==========================
Run      RTL       Stage          WNS ns     TNS ns   Hold ns    Overflow    DRC      Cell area um2 (no fill)
======== ========= ============== ========== ======== ========== =========== ======== ==========================
part-5   988e78f   5_1 (stopped)  +1.177     0.00     +0.101     1,188       not run  not read
part-6   988e78f   5_1 (stopped)  not read   not read not read   125         not run  not read
part-7   988e78f   5_1            +1.130     0.00     +0.101     56          not run  not read
part-7   988e78f   final, signed  +1.110     0.00     +0.070     56          0        230,186
part-8   988e78f   5_1            +1.154     0.00     +0.101     282         not run  not read
part-8   988e78f   final, signed  +1.221     0.00     +0.041     282         0        231,741
part-10  2993573   final, signed  +0.080     0.00     +0.040     not read    0        236,670
part-11  a46fa9b   final, signed  +0.702     0.00     +0.039     not read    0        235,040
part-12  2bb84b6   final, signed  +0.702     0.00     +0.039     194         0        235,040
part-13  739a161   final, signed  +0.702     0.00     +0.039     194         0        235,036
part-14  d6c7ee0   final, signed  +0.702     0.00     +0.039     194         0        235,036
part-15  ea9470b   final, signed  +0.702     0.00     +0.039     194         0        235,036
part-16  250c23c   final, signed  +0.702     0.00     +0.039     194         0        235,036
part-17  working   ECO, signed    +0.702     0.00     +0.039     not run     0        235,135
part-18  37ec9e3   ECO, signed    +0.702     0.00     +0.039     not run     0        235,135
part-19  0e5e8b9   ECO, signed    +0.702     0.00     +0.039     not run     0        235,135
part-20  4389abb   ECO, signed    +0.702     0.00     +0.039     not run     0        235,135
part-21  d67b9e6   final, signed  +0.731     0.00     +0.048     1,815       0        245,744
part-22  9d7db9b   ECO, signed    +0.719     0.00     +0.090     33 (ECO)    0        259,370
part-23  d4e15a8   ECO, signed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
part-24  work tree ECO, signed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
part-25  7d13a77   ECO, signed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
part-26  work tree ECO, failed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
part-27  work tree ECO, signed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
part-28  6861135   ECO, signed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
part-29  36e6d4e   ECO, signed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
part-30  b83cc6e   ECO, signed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
part-31  fbfd7ba   ECO, signed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
part-32  d3e0789   ECO, signed    +0.718     0.00     +0.091     33 (ECO)    0        258,129
======== ========= ============== ========== ======== ========== =========== ======== ==========================

Part-5 to part-7 differ only in the global-route derating of Metal3, which
the placer reads too, so each was placed again. Part-7's sign-off runs
failed on the bench's gate-level and mutant checks, which
``signoff/pending`` listed, and the first of them on the missing row of
``runs/signoff.csv``, which the second wrote.

Part-8 is part-7's flow with the request and response pins placed in rows,
so that each net between neighbouring partitions crosses the top's
vertical channel straight. Its sign-off run is open only on the mutant
score.

Part-10 to part-12 come from ``make signoff`` on clean checkouts. Part-10
adds a 0.75 pF load on the credit and BIST result outputs and 0.2 ns of
hold on the feedthrough inputs, and its sign-off run failed on five pins
0.27 ns over the slew limit, on an internal net. Part-11 repairs with 20%
slew and capacitance margins and passed every check but the record of its
figures, since its setup slack, now set by the reset's recovery into the
merge's nibble select, fell from 1.221 to 0.702 ns. Part-12 and part-13
are the same layout with the new figures recorded, and their whole runs are
SIGNOFF PASS.

Part-14 and part-15 are the same layout again. Part-14 is the whole
sign-off run of the working build of ``d6c7ee0``, part-15 that of
``make signoff`` on a clean checkout of ``ea9470b`` and part-16 that of
release 1.0 (``250c23c``), both beside the locked limits, in which ``lock``
passed as well (``release_1.rst``).

4. Top layout
=============

The table gives the top's runs from the RTL of ``e477eeb`` and later on the
partition's routed views. Figures of ``3_6`` come from ``make top-timing``
at the slow corner with ideal clocks; the final ones from the whole
sign-off run, setup at the slow corner and hold at the fast one. Overflow
counts the tracks over the derated global-route capacity, all of which had
free tracks, and DRC the markers of the router's check and the kit's deck.

======== ========= ============== ========== ========== ========== =========== ======== ==========================
Run      RTL       Stage          WNS ns     TNS ns     Hold ns    Overflow    DRC      Cell area um2 (no fill)
======== ========= ============== ========== ========== ========== =========== ======== ==========================
top-6    e477eeb   3_6            -10.820    -186.02    +0.296     not run     not run  not read
top-7    e477eeb   3_6            +0.722     0.00       +0.307     not run     not run  not read
top-8    e477eeb   3_6            +1.239     0.00       +0.230     not run     not run  not read
top-9    e477eeb   final          -0.855     not read   -0.009     8,798       0        not read
top-10   e477eeb   3_6            +0.909     0.00       +0.228     not run     not run  not read
top-10   e477eeb   final          -0.723     not read   -0.103     9,092       0        376,343
top-11   b22e1ed   3_6            +1.133     0.00       +0.234     not run     not run  not read
top-11   b22e1ed   final          -0.587     not read   -0.019     8,420       0        386,253
top-12   2993573   final          not read   not read   not read   not read    not run  not read
top-13   work tree 3_6            -6.064     -307.52    +0.228     not run     not run  not read
top-14   work tree 3_6            -11.413    -329.18    +0.234     not run     not run  not read
top-15   work tree final          -0.468     not read   +0.165     13,686      0        not read
top-16   work tree final          +0.325     not read   +0.155     not read    0        not read
top-17   work tree final          +0.209     not read   +0.129     13,208      0        not read
top-18   work tree final          +0.527     not read   +0.161     not read    0        not read
top-19   a46fa9b   final          +0.774     not read   +0.158     12,966      not run  not read
top-20   2bb84b6   final          +0.912     not read   +0.123     13,142      1        368,960
top-21   739a161   final          +0.250     not read   +0.163     13,335      0        365,610
top-22   d6c7ee0   final          +0.264     not read   -0.021     12,984      0        not read
top-23   0672300   final          +0.409     not read   +0.159     13,093      0        not read
top-24   aec5abf   final          +0.410     0.00       +0.143     13,005      0        369,171
top-25   ea9470b   final, signed  +0.410     0.00       +0.143     13,005      0        369,171
top-26   250c23c   final, signed  +0.410     0.00       +0.143     13,005      0        369,171
top-27   working   final, open    +0.410     0.00       +0.143     13,005      0        369,171
top-28   37ec9e3   final, open    +0.410     0.00       +0.143     13,005      0        369,171
top-29   0e5e8b9   final, signed  +0.410     0.00       +0.143     13,005      0        369,171
top-30   4389abb   final, signed  +1.224     0.00       +0.159     0           0        357,520
top-31   d67b9e6   final, signed  +0.842     0.00       +0.151     0           0        368,144
top-32   9d7db9b   ECO, signed    +0.842     0.00       +0.151     0           0        368,160
top-33   d4e15a8   ECO, signed    +0.842     0.00       +0.151     0           0        368,160
top-34   work tree final, signed  +0.875     0.00       +0.152     1           0        374,440
top-35   work tree final, signed  +0.900     0.00       +0.154     0           0        374,483
top-36   work tree final, signed  +0.900     0.00       +0.154     0           0        374,510
top-37   work tree final, signed  +1.037     0.00       +0.154     0           0        374,528
top-38   7d13a77   final, signed  +1.037     0.00       +0.154     0           0        374,528
top-39   ac35e6b   final, stopped not read   not read   not read   1           not run  not read
top-40   ac35e6b   final, failed  +0.907     0.00       +0.139     0           0        377,290
top-41   ac35e6b   final          not run    not run    not run    0           not run  not read
top-42   ac35e6b   final          not run    not run    not run    0           not run  not read
top-43   ac35e6b   final, signed  +0.954     0.00       +0.153     0           0        377,426
top-44   6861135   final, signed  +0.954     0.00       +0.153     0           0        377,426
top-45   36e6d4e   final, signed  +0.954     0.00       +0.153     0           0        377,426
top-46   b83cc6e   final, signed  +0.954     0.00       +0.153     0           0        377,426
top-47   fbfd7ba   final, signed  +0.954     0.00       +0.153     0           0        377,426
top-48   d3e0789   final, signed  +0.954     0.00       +0.153     0           0        377,426
======== ========= ============== ========== ========== ========== =========== ======== ==========================

Top-9's final figures come from a sign-off run of slack alone; its whole
run failed also on crossings and constraints, which top-10 mends. Top-10
is top-9's flow on the partition views of part-8, and top-11 top-10's
flow on the RTL of ``b22e1ed``.

Top-13 to top-21 run the crossing nets through repeater rows in the
margins (``trm_top_5.rst``). Top-12 is the old floorplan in the first
clean ``make signoff`` run, stopped during its sign-off run once the new
floorplan was ready. Top-13 to top-18 were built in one working build on
the partition views of part-10 and judged by sign-off's slack, electrical
and clock checks alone, and their DRC column counts the router's markers
alone. Top-19 and top-20 come from ``make signoff`` on clean checkouts;
top-19 failed one output buffer's capacitance limit
(310 fF against 300 fF), which top-18 and top-20 mend, and its run was
stopped before DRC ended. Top-20's run found one TopMetal2 spacing fault
(TM2.bR) between a strap of the grid and one that the grid builder adds
over the north margin's rows, and its LVS and level checks ran before the
partition's run had ended; top-21 mends both, and its whole run failed only
the record of its figures, which still held top-11's. The same build's
whole run with ``--record`` is SIGNOFF PASS (setup +0.250 ns, hold
+0.163 ns, IR drop 0.136%, 46.96 mW).

Top-22 to top-24 were built in one working build and judged by sign-off's
slack and electrical checks, top-24 also by its figure-recording checks.
Top-22 removes the unloaded clock buffers and draws the south margin's VDD
strap, and failed hold across the vertical channel by 0.021 ns, which
top-23 mends with a strong east clock branch. Top-24 adds the display
serializer's ``frame_wait`` term. Top-25 and top-26 are ``make signoff`` on
clean checkouts of ``ea9470b`` and of release 1.0 (``250c23c``), beside
the locked limits, and both whole runs are SIGNOFF PASS; in top-25 one of
the project's bad-input tests failed, which release 1.0 mends
(``release_1.rst``).

Part-17 is release 1.1's functional ECO on release 1.0's routed partition,
and top-27 release 1.0's routed top with that partition merged in, both
judged by whole sign-off runs with ``--record`` on the working build. The
partition run is SIGNOFF PASS, and the top's is OPEN on ``frozen`` alone,
which cannot judge a layout equal to its start (``release_1_1.rst``).
Part-18 and top-28 are ``make signoff`` on a clean checkout of release 1.1
(``37ec9e3``), beside the locked limits, with the same verdicts and
figures, and every one of the 35 steps passing.

Part-19 and top-29 are ``make signoff`` on a clean checkout of release
1.1.1 (``0e5e8b9``), beside the locked limits. The layouts are release
1.1's, the top's configuration has no ``[frozen]`` table, and both runs are
SIGNOFF PASS with every one of the 37 steps passing (``release_1_1_1.rst``).

Part-20 and top-30 are ``make signoff`` on a clean checkout of release 1.2
(``4389abb``), beside the locked limits: release 1.1's partition and release
1.2's top, laid out again on a new floorplan with release 1.0's synthesized
netlist. The top's configuration freezes its ports, pins, pin order and
outline against release 1.1's top, and both runs are SIGNOFF PASS with
every one of the 43 steps passing (``release_1_2.rst``). Its global route ends with no overflow.
The floorplan runs plan-0 to plan-32 that led to it are given in the
Elver-TRM Top Floorplan Study and, from plan-28 on, in ``release_1_2.rst``.

=================== ==================================================================
Record              Decision
=================== ==================================================================
trm_top_3.rst       Fences and strip assignment keep every register in its strip
trm_top_4.rst       East partitions clocked from the ingress side; ECO on the routes
trm_top_5.rst       Repeater rows in the margins for the nets across the array
release_1.rst       Closure for release 1.0: clock-tree and grid hygiene, the
                    serializer's frame start, worst paths, routing overflow, DRC
                    with the extra rules and the stricter antenna check
release_1_1.rst     Release 1.1: the stamp wait mended by a functional ECO on
                    release 1.0's routed partition, and the top kept as it was
release_1_1_1.rst   Release 1.1.1: release 1.1's RTL in rtl/, the top signed
                    off without a frozen table, the testbench's clocks
release_1_2.rst     Release 1.2: the top laid out again on a floorplan designed
                    from its congestion, global routing inside capacity
release_1_3.rst     Release 1.3: transition limits in the constraints, the
                    partition laid out again with designed buffer trees, the
                    top's nets across the array and partition clocks designed
release_1_4.rst     Release 1.4: crosstalk-aware timing closed by delay cells
                    on release 1.3's routed levels; glitch bound measured,
                    open
                    to the limits
=================== ==================================================================

Part-21 and top-31 are ``make signoff`` on a clean checkout of release 1.3
(``d67b9e6``), beside the locked limits: both levels laid out again to the
transition limits of release 1.3's constraints, the partition from
synthesis of ``rtl/``. The configurations freeze the partition's pins, pin
order and outline against release 1.1's partition and the top's ports,
pins, pin order and outline against release 1.2's top, and both runs are
SIGNOFF PASS with every one of the 55 steps passing (``release_1_3.rst``).
Part-21's overflow is that of its global route, which ends over the
derated capacity on edges with free tracks; its detailed route has no
violation. The runs part13-1 to part13-17 and t13-1 to t13-31 that led to
them are given in ``release_1_3.rst``.

Part-22 and top-32 are ``make signoff`` on a clean checkout of release 1.4
(``9d7db9b``), beside the locked limits: release 1.3's routed levels with
delay cells for hold with crosstalk (852 in the partition, one at the top).
The configurations freeze placement, pins, pin order and outline against
release 1.3's levels, and the top's ports, and both runs are SIGNOFF PASS;
67 of the 71 steps passed, and the four that failed are listed in
``release_1_4.rst``. Part-22's overflow is that of the ECO's first
incremental global route; the partition keeps release 1.3's routes
elsewhere.

Part-23 and top-33 are ``make signoff`` on a clean checkout of release
1.4's second layout (``d4e15a8``), whose partition ECO resizes 93 of
release 1.3's hold cells in place and adds 759 delay cells, and whose top
equals top-32's. Both runs are SIGNOFF PASS; the steps that failed are the
same four listed misses (``release_1_4.rst``, section 6).

Part-24 is release 1.4's partition rebuilt on a new machine and signed off
alone. Top-34 to top-37 are release 1.5's top, synthesized from ``rtl/``
and laid out on release 1.2's floorplan with release 1.3's settings, in
four working layouts whose overflow is that of the first global route
(``release_1_5.rst``, section 3). Part-25 and top-38 are ``make signoff``
on a clean checkout of release 1.5 (``7d13a77``), beside the locked
limits, both SIGNOFF PASS; 71 of the 75 steps passed, and the four that
failed are the listed misses of ``release_1_5.rst``, section 6. Part-25's
layout equals part-23's, and top-38's top-37's.

Top-39 to top-43 are release 1.6's top, synthesized from ``rtl/`` at
``ac35e6b`` and laid out with release 1.5's settings and stages, in five
working layouts (``release_1_6.rst``, section 4). Top-39's overflow is
that of the route after timing repair, and its sign-off was stopped once
its slew and crossing faults were known. Top-40's sign-off failed on the
partition's stale report and the missing record alone, and its cell area
is rounded to ten from that run's summary; top-41 and top-42 were timed by
the project's checks only. Part-26 is the partition's
sign-off with release 1.6's bench, which failed the record on a stamp wait
of 10 against 9, and part-27 the same run with ``--record``; top-43 is the
top's run with ``--record``. Part-28 and top-44 are ``make signoff`` on a
clean checkout of release 1.6 (``6861135``), beside the locked limits,
both SIGNOFF PASS; 73 of the 77 steps passed, and the four that failed are
the listed misses. Part-28's layout equals part-23's, and top-44's
top-43's.

Part-29 and top-45, and part-30 and top-46, are ``make signoff`` on clean
checkouts of ``36e6d4e`` and ``b83cc6e``, beside the locked limits, on a
machine of the same kind other than that of part-28 and top-44, all four
SIGNOFF PASS. In each, 73 of the 77 steps passed and the four listed
misses failed at their listed figures. The first exited 2 on the verdict
of that commit, which failed on any failed step; the second exited 0 on
``check-signoff-steps`` (``release_1_6.rst``, section 8). Their layouts
equal part-28's and top-44's.

Part-31 and top-47, and part-32 and top-48, are ``make signoff`` on clean
checkouts of ``fbfd7ba`` and ``d3e0789``, beside the locked limits, on the
machine of part-29, all four SIGNOFF PASS. In each, 73 of the 77 steps
passed, and the four that failed are the misses of the pending list. The
first exited 2, since the ECO overflow check printed one figure line of
three; the second exited 0 with SIGN-OFF STEPS OPEN
(not signed off) (Release 1.6 run record, section 9). Their
layouts equal part-28's and top-44's. "Signed" in the Stage column means
SIGNOFF PASS from the sign-off command alone: while the four misses stand
in the pending list, the design is not signed off.
