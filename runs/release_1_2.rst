.. ===========================================================================
.. release_1_2.rst
.. Release 1.2 runs part-20 and top-30
.. ===========================================================================

=============================================
Runs part-20 and top-30: release 1.2
=============================================

1. Changes
==========

Release 1.2 lays the top out again on a new floorplan and changes nothing
else. The RTL, the constraints, the testbench, the top's synthesized
netlist, the partition (release 1.1's ECO'd layout and views), the top's
ports, pins and die and the locked limits are those of release 1.1.1.
``git diff 0e5e8b9 4389abb -- rtl tb constraints`` holds only three
comment lines in ``tb/bench.mk``, which say that the per-word limit of
``bench-readout-delay`` is stricter than the frame start margin needs
(Elver-TRM Protocol Models, section 3.6). Release
1.0's top, which release 1.1 keeps, routed in detail without a violation,
but its global route ended 13,005 tracks over the derated capacity (top-29),
nearly all in the ingress strip between 0.4 and 1.6 mm up.

The floorplan was derived from the demand of each net class in the ingress
column, in runs plan-0 to plan-28 of the Elver-TRM Top Floorplan Study,
and finished in runs plan-29 to plan-32 (section 3). Its arrangement and
sizes are given in the Elver-TRM Specification, sections 7.1 to 7.5, and
the findings of its review in the Elver-TRM Design Review, section 5. The
main changes from release 1.0's top are listed below.

* The ingress strip is 82.56 um wide and the egress strip 210.72 um (60.96
  and 232.32 um before), and the array stands 21.60 um further east. The
  strips start placement at 39.7% and 59.5%, 53.9% together, at a target
  density of 0.68.
* The memory test sequencer stands in a region at the ingress strip's south
  end.
* The north partitions' test nets run along the south margin, north
  through the vertical channel without a repeater, and along the north
  margin. The nets between the two fences cross the horizontal channel
  straight from an 8x repeater in the middle of the driver's fence.
* The east partitions' reset pins, which face the vertical channel, are
  fed from one 8x repeater at the channel's mouth instead of from the far
  end of the egress strip.
* Global routing keeps back shares of Metal2 and TopMetal1 by place and
  none of Metal4 (Elver-TRM Specification, section 7.5).
* The ports are placed where release 1.0's routed DEF has them, and the
  sign-off configuration ``signoff/trm_top_1_2.toml`` freezes ports, pins,
  pin order and outline against release 1.1's top.

2. Release run
==============

Part-20 and top-30 are ``make signoff`` on a clean checkout of release 1.2
(``4389abb``), beside the locked limits. It built release 1.0 at both
levels, the ECO, release 1.1's top and release 1.2's top, ran the sign-off
command on release 1.1's partition and release 1.2's top and ran the
project's own checks, and took 77 minutes, with all 43 steps
passing. The main lines of the two sign-off runs and of the global-route
check were:

.. code-block:: text

    SIGNOFF PASS trm_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 228 s
    PASS  routing      6 of 6 items passed, 453 s
    PASS  slack        48 of 48 items passed, 170 s
    PASS  drc          3 of 3 items passed, 914 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS trm_top_1_2: 32 passed; not applicable: rebuilt, faults
    GRT OVERFLOW CHECK PASSED: 4 routes inside capacity

The top's report gives ``0 changes`` for each of ``ports``, ``pins``,
``pin_order`` and ``outline`` under ``frozen``, ``0 of 17889 signal nets
open``, ``0 violations`` and ``0 shorts`` under ``routing``, and its worst
setup path from ``scan_in[0]`` to ``u_part0/scan_in[0]``. The top's figures
are given in the following table, with release 1.1.1's run top-29 beside
them.

=============================================== ============== ==============
Figure                                          top-29         top-30
=============================================== ============== ==============
Global-route overflow, first and last route     13,005 / 0     0 / 0
Router violations, kit's DRC markers            0, 0           0, 0
Setup, slow corner (func)                       +0.410 ns      +1.224 ns
Hold, fast corner (func)                        +0.143 ns      +0.159 ns
Flat setup (func, slow), flat hold (fast)       +0.363, +0.035 +0.680, +0.035
                                                ns             ns
Clock insertion, slow corner                    3.453 ns       2.476 ns
Static IR drop                                  0.132%         0.212%
Placed standard cells (antenna diodes included) 19,522         18,446
Cell area (sign-off placement)                  369,171 um2    357,520 um2
Wire length                                     1.924 m        1.635 m
Standby ratio, without advances                 11.38%         11.27%
Sign-off bench time (rtl_simulation_s)          35.0 s         37.6 s
=============================================== ============== ==============

Every margin of release 1.1 is kept but the static IR drop, which rose from
0.132% to 0.212% against the top's limit of 1.0%, with the same grid and
a different placement of the top's cells. ``signoff run --release`` passed
at both levels on the release run's build (``--out`` of their own): the
partition in 9.4 minutes and the top in 15.5 minutes, both SIGNOFF PASS
with the release bars. The kit's extra DRC rules (862 rules, 0 markers,
24.5 minutes, the partitions as black boxes, density not checked) and the
stricter antenna check (0 markers, 12.5 minutes) ran on a working build of
``adab0e0``, whose top DEF, netlist and GDS without its dates equal the
release run's.

A trial ``make signoff`` on a clean checkout of ``8e41770`` (the scripts of
release 1.2 before the two changes below) built every layout and passed
the partition's sign-off and its steps, but showed two faults of the new
``make signoff``. ``RUN_STEPS_1_2`` set ``MAKE`` to ``make
TOP_RELEASE=1.2``, which then stood in the text of every stage command
that a recipe builds with ``$(MAKE)``. The stage keys cover the command,
so the partition's stages ran again under release 1.2's steps, its GDS was
written again after its sign-off run, and the top's sign-off found no
passing report for that GDS: it checked DRC inside the four partitions,
over 11 GB a process, and ran out of memory. ``TOP_RELEASE`` is now passed
in the environment. The top's sign-off also failed ``record``, because
``runs/signoff.csv`` had no figures of ``trm_top_1_2``: they were recorded
by a whole sign-off run of release 1.2's top with ``--record`` on the
working build, whose DEF, netlist and GDS digest equal the release run's.
The power checks, which take about twenty minutes each, now run beside the
top's sign-off.

3. Runs that decided the floorplan
==================================

Plan-28 was the study's recommended floorplan. Its sign-off subset gave
setup +0.291 ns, against release 1.1's +0.410 ns, on the core reset into
``u_part1``: the repeater script took the reset pins of the east
partitions, which face the vertical channel, into the cluster of the
egress strip's loads, and repair fed them back from the cluster's centre
at the east edge, through about 7 mm of repeaters. The runs after it are
given in the following table. Overflow is read by ``make
top-grt-overflow`` from the global-routing log, for the first and the last
of the stage's four routes. The sign-off figures come from ``signoff run
signoff/trm_top_1_2.toml --only slack,frozen,routing,antenna,clocks,electrical``
(plan-29 with ``slack`` and ``frozen`` alone).

======== ======================================= =========== ========= ====================== =============================
Run      Change                                  Overflow    Detailed  Setup, hold            Sign-off
                                                 first/last  route
======== ======================================= =========== ========= ====================== =============================
plan-28  recommended by the study                0/0         0         +0.291, +0.155 ns      all six pass
plan-29  reset pins on the vertical channel      1/0         0         +1.288, +0.160 ns      slack, frozen pass
         from the channel's mouth
plan-30  plan-29, Metal2 0.60 in the egress      1/0         not kept  not run                not run
         strip
plan-31  plan-29, Metal4 0.00 on the whole die   0/0         0         +1.224, +0.159 ns      all six pass
plan-32  plan-31, east partitions' clocks may    0/0         0         +1.346, +0.155 ns      electrical fails
         take Metal3
======== ======================================= =========== ========= ====================== =============================

Plan-29's first global route ended one track over on one vertical gcell
edge of the egress strip at (3,391, 1,476) um, on ``u_reorder`` nets:

.. code-block:: text

    violation type: Vertical congestion
        comment: capacity:18 usage:19 congestion:1
        bbox = (3391.2000, 1476.0000) - (3398.4000, 1483.2000) on Layer -

The layout and the first global route's overflow of plan-29 are shown
below, made again from the committed scripts with release 1.2's
``fastroute.tcl`` taken back to its form before Metal4 was released (``make
top-layout``, ``top-picture``, ``top-congestion-picture`` and
``top-grt-overflow`` with ``TOP_RELEASE=1.2`` in a scratch checkout). That
build reproduced the overflow of 1, 1, 0 and 0 tracks in the four routes,
and ``make top-grt-overflow`` failed on it, as it must.

.. image:: ../doc/images/top_floorplan_routed_plan-29.png
   :alt: Plan-29, routed: ingress strip west, four partitions, egress strip east

.. image:: ../doc/images/top_floorplan_congestion_plan-29.png
   :alt: Plan-29's first global route: one gcell edge over capacity in the egress strip

One more Metal2 track a gcell in the egress strip (plan-30) left that
edge's capacity at 18, and was dropped. Metal4 carries no cell pin, so its
share of 0.15 east of the ingress column was released in plan-31, whose
four global routes end inside capacity and whose detailed route has no
violation. Plan-31 is release 1.2, and the release run rebuilt its DEF and
netlist exactly. Its layout and first global route are the README's pictures
(``doc/images/trm_top_1_2.png`` and ``trm_top_1_2_congestion.png``), and
plan-28's routed layout is shown in the Elver-TRM Top Floorplan Study,
section 4.3. No picture was kept of plan-30, which differs from plan-29 in one
region share of Metal2 and was not routed in detail, or of plan-32, which
differs from plan-31 in the layers allowed to two clock nets.

Plan-32 answered the review's first finding (Elver-TRM Design Review,
section 5): the east partitions' clock nets go round through the margins,
2.89 and 2.97 mm, and reach their pins with 0.40 and 0.45 ns of slew at
the slow corner. With Metal3 allowed, ``u_part3_clock`` took the
horizontal channel (0.29 ns), ``u_part1_clock`` did not, and a net between
the fences failed its slew limit:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst row_view_east[2]$_DFF_P_/D 2.533 ns (at most 2.507)

The change was taken back. Plan-31's global route was routed in detail
again with the router's seeds 2 and 3 and with 8 threads (the placement
and global route do not depend on either), and each detailed route had no
violation. Placed at target densities of 0.69 and 0.67, plan-31's
floorplan ended inside capacity and 4 tracks over at the ingress strip's
south end, each with a detailed route without violation.

4. Open
=======

* The capacity left in the ingress column is small: at a target density of
  0.67 the global route ends 4 tracks over.
* The east partitions' clock pins see 0.40 and 0.45 ns of slew at the slow
  corner (release 1.1: 0.33 and 0.30 ns). Flat timing and clock insertion
  across both levels pass with them.
* The nets across the horizontal channel keep 43 ps of slew margin and
  repair may not touch them.
* The kit's extra DRC rules were run on the top with the partitions as
  black boxes; they were not run inside the partition for release 1.2.
* The sign-off bench time is under its limit of 40 s in every run but not
  within 34 s in every run (top 37.6 s in top-30 and 38.2 s in
  ``--release``).
