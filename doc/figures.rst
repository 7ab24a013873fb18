.. ===========================================================================
.. figures.rst
.. Standby power ratio and latencies with their runs
.. ===========================================================================

=========================================
Elver-TRM Standby and Latency Figures
=========================================

Elver-TRM gates the clocks of its partitions and of the readout path, so
that the block draws little power while no stamps and no frames arrive. In
standby its standard-cell power must stay within 15% of full load
(Elver-TRM Specification, section 8.3). Its two uncontended latencies, from
a stamp to the macro write and from a readout word's issue to the
asynchronous FIFO, are limited to 8 and 9 core cycles (Elver-TRM Interface
Specification, section 7). This document defines these figures, describes
how they are measured and gives their values in the release runs.

1. Runs
=======

Every figure below comes from a ``make signoff`` run on a clean checkout
beside the locked limits, which built both levels and made the runs in the
following table: release 1.0 (commit ``250c23c``), release 1.1 (commit
``37ec9e3``), whose partition carries the ECO of section 11 of the
Elver-TRM Specification, release 1.1.1 (commit ``0e5e8b9``) and release
1.2 (commit ``4389abb``), whose top is laid out again on a new floorplan.

========= =========== ============ ==============================================================
Run       Level       Commit       Content
========= =========== ============ ==============================================================
part-16   trm_part    ``250c23c``  Partition layout and its sign-off run, SIGNOFF PASS
top-26    trm_top     ``250c23c``  Top layout, its sign-off run, SIGNOFF PASS, and the project's
                                   own checks, ``check-standby-power`` among them
part-18   trm_part    ``37ec9e3``  Release 1.1's partition ECO and its sign-off run, SIGNOFF PASS
top-28    trm_top     ``37ec9e3``  Release 1.0's top with that partition, its sign-off run
                                   (SIGNOFF OPEN on ``frozen`` alone) and the project's own
                                   checks, ``check-standby-sweep`` among them
part-19   trm_part    ``0e5e8b9``  Release 1.1.1: release 1.1's partition rebuilt, its
                                   sign-off run, SIGNOFF PASS
top-29    trm_top     ``0e5e8b9``  Release 1.1.1: release 1.1's top rebuilt, its sign-off run,
                                   SIGNOFF PASS, and the project's own checks
part-20   trm_part    ``4389abb``  Release 1.2: release 1.1's partition rebuilt, its sign-off
                                   run, SIGNOFF PASS
top-30    trm_top     ``4389abb``  Release 1.2's top, its sign-off run, SIGNOFF PASS, and the
                                   project's own checks
========= =========== ============ ==============================================================

The run records give the rest of each run. Release 1.1.1 rebuilds release
1.1's layouts equal to them, and part-19 and top-29 gave every figure of
this document as part-18 and top-28 did. Release 1.2's top has a new
layout and netlist, so its power figures are its own (top-30).
The figures of section 2.5 come from run top-30, release 1.2's ``make
signoff``, whose partition is release 1.0's with the ECO of five cells
(Elver-TRM Specification, section 11) and whose top is release 1.2's.
Release 1.1's run top-28 gave the figures named beside them.

2. Standby power
================

2.1 Definition
--------------

Standby is the state with no stamps and no frames, so that no stamp and no
readout request reaches a partition, while configuration packets arrive and
the offset integrator runs. The commits that the integrator starts clear a
column and a row and wake the partitions for that time, and they are part
of standby. Full load is the testbench's ``workload`` run. The figure is the
standard-cell power, which is the total power less the power of the
sixteen macros and of the pads, and the ratio is standby over full load.

2.2 Stimulus and window
-----------------------

Standby power is averaged over a window of the testbench's ``standby`` run,
whose steps are listed in the following table.

=================== ============================================================================
Step                Activity
=================== ============================================================================
Fill                16,384 stamps over the whole plane, then 4,000 idle cycles
Set-up              Tick period written as 1,000 and taken as 16,384; velocity +65,535 in x
                    and -65,535 in y (in 1/65,536 pixel per tick), so both axes cross at nearly
                    every tick
Window              24 intensity table writes, one every 2,000 cycles, with a trail length write
                    beside every fourth; no stamp, no frame request
End                 Velocities set to 0, one checked frame
=================== ============================================================================

The window runs from ``FIGURE standby_start_ns`` to ``FIGURE standby_end_ns``
of the same simulation. Run top-26 recorded 249,971 ns and 716,547 ns for
them from the testbench on the RTL. The 466,576 ns between them are 48,061
core cycles, or 2.9 tick periods, so the window holds two or three commits
of both axes with their clears.

Full-load power is averaged over the whole ``workload`` run. That run holds
three epochs of random stamps with their advances and expire sweeps, a frame
read during 110,000 random stamps at one word per core cycle, a checked
frame after the stamps stop, and the reset, plane clear and idle time around
them. These lighter phases lower the full-load average, so the ratio is
pessimistic.

2.3 Analysis
------------

Both runs are simulated on the final netlists and read into a power
analysis with the following set-up.

=================== ============================================================================
Item                Setting
=================== ============================================================================
Netlists            Final netlists of ``trm_top`` (run top-26) and ``trm_part`` (run part-16),
                    linked as one design
Parasitics          The top's typical SPEF, and the partition's typical SPEF read for each of
                    ``u_part0`` to ``u_part3``; typical is the nominal extraction with the
                    kit's rules, capacitance unscaled
Corner              Typical: ``sg13g2_stdcell_typ_1p20V_25C`` and the SRAM's
                    ``typ_1p20V_25C`` Liberty
Constraints         Functional mode, clocks propagated
Activity            Net dumps of the simulator's runs of the same netlists with the kit's cell
                    models and the testbench's SRAM model, without timing; at least 99% of the
                    pins must take their activity from the dump
Left out            Power of the sixteen SRAMs (macro group) and the pad group
=================== ============================================================================

The pins of the macros still load the nets that drive them. The netlists are
simulated without timing, so glitches are not counted.

2.4 Result
----------

The figures of the check ``check-standby-power`` are given in the following
table. They rest on the SRAM's typical Liberty model for the loads of its
pins and on the testbench's behavioral SRAM model for the activity, so they
are estimates.

=================================== ============ ======== ========== ==========
Figure                              Value        Limit    Run        Basis
=================================== ============ ======== ========== ==========
Standard-cell power, full load      30.915 mW             top-26     Estimate
Standard-cell power, standby        3.519 mW              top-26     Estimate
Standby ratio                       11.38%       15%      top-26     Estimate
Standard-cell power, full load      30.927 mW             top-28     Estimate
Standard-cell power, standby        3.520 mW              top-28     Estimate
Standby ratio                       11.38%       15%      top-28     Estimate
Standard-cell power, full load      30.738 mW             top-30     Estimate
Standard-cell power, standby        3.463 mW              top-30     Estimate
Standby ratio                       11.27%       15%      top-30     Estimate
=================================== ============ ======== ========== ==========

2.5 Expire sweeps
-----------------

The ``standby`` run holds no epoch advance. The Elver-TRM Specification,
section 8.3, assumes one advance per scan of a marine radar antenna at
24 rpm, every 2.5 s, and each advance starts an expire sweep that wakes all
four partitions. The fastest rate that the block accepts is one advance per
sweep, because an advance decoded while a sweep runs is held until every
request of the sweep has been granted. The check ``check-standby-sweep``
measures the energy of one sweep and gives standby at both rates.

Its stimulus is the testbench's ``standby_sweep`` run. It repeats the fill
and set-up of the ``standby`` run, then, between two commits, sends an
advance, a second advance and two dropped words. The second advance is held
behind the first one's sweep, and the second dropped word is taken only once
it has been decoded. The window runs from ``FIGURE standby_start_ns``,
before the first advance, to ``FIGURE standby_end_ns``, after the second
dropped word, and so covers one sweep, as one period of advances back to
back: the stream waits behind the held advance, so the window holds no
packet and no commit. The netlist simulation gave 249,981 ns and 329,625 ns,
8,204 core cycles (79.64 us). On the RTL the sweep kept the sequencer busy
for 8,196 cycles and the held advance started the next sweep one cycle
later. The check refuses a sweep window that does not hold exactly two
advances or does not last between 8,192 and 16,383 core cycles.

The check simulates the ``workload``, ``standby`` and ``standby_sweep``
runs and analyses them as in section 2.3, on the same netlists, parasitics
and corner as ``check-standby-power``: the routed netlists
``build/trm_part_eco/final/trm_part.v`` of release 1.1 and
``build/trm_top_1_2/final/trm_top.v`` of release 1.2 with
``trm_part_typ.spef`` and ``trm_top_typ.spef`` beside them. Its full-load
and standby figures equal those of ``check-standby-power`` in the same
run. On release 1.1's top (run top-28) the check gave 2.535 uJ a sweep,
11.38% in standby and 114.3% with advances back to back, and on release
1.0's netlists 2.534 uJ. The
energy of one sweep is the window's standard-cell power less standby power,
times the window. Standby with one sweep per interval is standby power plus
that energy over the interval, and with advances back to back the interval
is the window. The figures are given in the following table.

======================================== ======================== ======== ==========
Figure                                   Value                    Limit    Basis
======================================== ======================== ======== ==========
Standard-cell power, full load           30.738 mW                         Estimate
Standard-cell power, standby             3.463 mW, 11.27%         15%      Estimate
Standard-cell power, sweep window        35.215 mW                         Estimate
Sweep window                             8,204 core cycles,                Simulation
                                         79.64 us
Energy per sweep                         2.529 uJ                          Estimate
Standby, one advance every 2.5 s         3.464 mW, 11.27%         15%      Estimate
Standby, advances back to back           35.215 mW, 114.6%,       15%      Estimate
                                         above the limit
======================================== ======================== ======== ==========

At the assumed epoch period a sweep adds 1 uW, and the ratio rises by less
than 0.01 percentage point. With advances back to back the ratio is 114%,
far above the 15% limit: the limit does not hold at the fastest rate that
the block accepts. It holds for advances at least 2.20 ms (about 227,000
core cycles, or 28 sweeps) apart, 2.27 ms on release 1.1's top. The sweep
window draws more than the full-load average, because the sweep has every partition read and write a
word every second cycle throughout, while the full-load run has lighter
phases (section 2.2). The macros, left out of the figures, draw 10.2 mW in
the sweep window against 2.0 mW at full load.

The standby figure that the energy is taken against includes the commits'
clears and the table writes, which the sweep window does not hold. Taken
against a stretch of the ``standby`` run with neither (3.364 mW, 408.2 to
424.9 us), the energy per sweep is 2.546 uJ, 0.5% more, which changes none
of the ratios above. The filled plane's codes are one and two epochs old in
this sweep, so it writes every word back unchanged; a sweep that empties
expired pixels toggles more data nets.

The check takes its netlists and SPEFs from ``POWER_NETLISTS`` and
``POWER_SPEFS``, as ``check-standby-power`` does, and builds no layout. The
figures above were made with both naming release 1.0's partition
(``build/trm_part/final``); release 1.1, which changes only the partition's
arbiter while no stamp competes with the sweep in standby, is measured by
naming its partition instead. ``make check-standby-sweep`` took 21 minutes.
``make check-standby-sweep-fails`` gives the check the ``standby`` run's
window, which holds no advance, as the sweep window, and requires it to
fail.

3. Latency
==========

3.1 End points
--------------

Both latencies are counted in ``clk_core`` edges without contention, between
the end points in the following table. Their stages are listed in the
Elver-TRM Specification, section 5. The longest cases pass a feedthrough,
a stamp to ``u_part1`` or ``u_part3`` and a readout word from ``u_part0``
or ``u_part2``.

======== =========================================== ============================================
Path     Start (edge 0)                              End
======== =========================================== ============================================
Stamp    Edge that samples ``stamp_valid`` and       Edge at which the macro samples the merged
         ``stamp_ready`` high                        write
Readout  Edge that loads the word into the readout   Edge that writes the word into the
         issue register                              asynchronous FIFO
======== =========================================== ============================================

3.2 Measurement
---------------

The testbench's ``latency`` run measures both. After a calibration that
gives every macro model its index, it sends one stamp into each of the
sixteen macros, 16 cycles apart, so that no stamp meets another request.
For each stamp it counts core periods from the edge that took the stamp
word to the edge at which the macro model logs the write, and it checks the
macro and address of that write. The figure is the largest of the sixteen,
6 edges into ``u_part0`` and ``u_part2`` and 7 into ``u_part1`` and
``u_part3``.

The issue register and the FIFO write are inside the block, so the bench
measures the part that it can see. It requests a frame with the display
clock at 1 ns, so that the display side answers within one core cycle, and
takes the macro read of the frame's first word (macro 0, address 0) from
the macro model. The last core edge before ``pix_valid`` rises is taken as
the FIFO write, and the three edges from issue to macro read (queue write,
grant, macro read) are added. A slower display side would only make the
figure larger. A stage added between the issue register and the partition
would not be seen.

3.3 Result
----------

The sign-off command runs the testbench on the RTL in both runs, and both
recorded the figures in the following table. Their end points at the macro
come from the testbench's behavioral SRAM model, so they are estimates.

=================== ========== ======= ========================= ==========
Figure              Measured   Limit   Runs                      Basis
=================== ========== ======= ========================= ==========
``stamp_latency``   7          8       part-16, top-26,          Estimate
                                       part-18, top-28
``readout_latency`` 8          9       part-16, top-26,          Estimate
                                       part-18, top-28
=================== ========== ======= ========================= ==========

Each path keeps one cycle in hand.

3.4 Internal cross-check
------------------------

A monitor bound into ``trm_top`` measures both latencies at the internal
end points of the table above: the edge that accepts a stamp at the port
to the edge at which its merged word is written into the macro, and the
edge that loads a word into the readout issue register to the edge that
writes it into the FIFO. It runs with the ``latency`` case in the project's
simulator (``make bench-latency``, in CI) and requires its figures to equal
the bench's. Both give 7 for the stamp and 8 for the readout. On a copy of
the RTL with one more register between the issue register and the
partitions, the bench still reads 8 and the monitor 9, and the check fails
(``make bench-latency-fails``). The stage that the bench cannot see is
therefore covered by the monitor.

Under contention the readout word can wait up to three core cycles for its
bank (Elver-TRM Specification, section 3.5), which the limits, counted
without contention, do not cover.
