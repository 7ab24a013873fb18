.. ===========================================================================
.. release_1_1_1.rst
.. Release 1.1.1 runs part-19 and top-29
.. ===========================================================================

=============================================
Runs part-19 and top-29: release 1.1.1
=============================================

1. Changes
==========

Release 1.1.1 changes no layout. It mends four faults of release 1.1's
hand-off.

* ``rtl/`` held release 1.0's RTL, and release 1.1's arbiter existed only in
  the build folder. ``rtl/trm_part_arbiter.sv`` now holds the stamp turn,
  named in the module's header, and every reader of release 1.1's RTL
  (design descriptions, bench targets, the ECO's reference synthesis, the
  four-state reset check, ``make ci``) reads ``rtl/``.
  ``eco/trm_part_arbiter.patch`` is the whole change from release 1.0, and
  ``make release-1.0-src`` reverses it into ``build/release_1_0/src``, from
  which release 1.0's synthesis and its design descriptions read. That copy
  equals ``rtl/`` of commit ``250c23c`` file for file.
* The top's sign-off configuration had a ``[frozen]`` table, which the
  sign-off command declines on a layout that equals its start, and
  ``signoff/pending`` listed that as a fault of the command. The top keeps
  release 1.0's routed layout, so the table is gone and so is the row.
  ``check-release-1.0`` is the evidence that the top is release 1.0's
  layout: both levels' DEFs and netlists, rebuilt from the checkout, equal
  release 1.0's checksums.
* The testbench's clocks follow phase bits through event controls, so the
  sign-off simulator evaluates the design's clock gates once in each time
  step instead of twice (section 3).
* ``check-release-1.1`` holds the rebuilt layouts, netlists and partition
  views of both levels to the checksums of release 1.1's release run
  (``eco/release_1_1.sha256``), with each GDS hashed without the dates of
  its writing (``scripts/layout_digest.py``).

2. Release run
==============

Part-19 and top-29 are ``make signoff`` on a clean checkout of release 1.1.1 (``0e5e8b9``)
beside the locked limits. It built release 1.0 at both levels from the
reversed patch, the ECO and the top's merge. All 37 steps passed in 100 minutes,
on a machine that also carried model checks and a floorplan study, so the
run took longer than release 1.1's 77 minutes. Both levels gave SIGNOFF
PASS, the top with ``frozen`` not applicable, and every one of the
project's own checks passed, ``check-release-1.0``, ``check-release-1.1``
and their bad inputs among them.

.. code-block:: text

    SIGNOFF PASS trm_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS trm_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

Of the sign-off reports' figures, 102 at the partition and 105 at the top,
only the bench's simulation time differs from part-18's and top-28's. The
project's own checks gave the same figures too, as given in the following
table.

=================================== ============================================ ========
Check                               Result                                       Limit
=================================== ============================================ ========
``check-release-1.0``               both levels' DEFs, netlists and the          equal
                                    partition's LEF equal release 1.0's
``check-release-1.1``               both levels' DEFs, netlists and GDS and the  equal
                                    partition's views equal release 1.1's
``check-flat-timing``               setup +0.363 ns (func, slow), hold +0.035    0
                                    ns (fast)
``check-clock-insertion``           3.453 ns slow, 2.249 ns typical, 1.579 ns    5.1 ns
                                    fast
``check-scan-enable``               10,698 enables, setup +16.694 ns, hold       0
                                    +0.225 ns
``check-standby-power``             11.38% (3.520 of 30.927 mW)                  15%
``check-standby-sweep``             2.535 uJ a sweep; 11.38% with one advance    15%
                                    every 2.5 s; 114.3% back to back
=================================== ============================================ ========

``signoff run --release`` on that build passed at both levels:

.. code-block:: text

    SIGNOFF PASS trm_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS trm_top_eco: 31 passed; not applicable: frozen, rebuilt, faults

A trial ``make signoff`` on a clean checkout of ``0af293a``, with the RTL
moved and the top's table taken out but before the testbench change and
``check-release-1.1``, had given the same verdicts with 35 steps passing.

3. Testbench time
=================

Release 1.1's sign-off bench took 40 s at the top in a CI run, at the
limit of 40 s for all twelve runs. Counting the sign-off simulator's
instructions showed about 3% of the time in the testbench's own code and
the rest in the simulator's work per time step and in the design
(Verification Plan, section 7.2). The one change that the testbench allowed
took 5.4% of the instructions and 8.8% of the serial CPU time. The figure
``rtl_simulation_s`` is given in the following table.

============================================== ============ ==============
Run                                            Top          Partition
============================================== ============ ==============
Release 1.1, part-18 and top-28                28.0 s       29.9 s
Release 1.1.1, part-19 and top-29              35.0 s       38.3 s
Release 1.1.1, ``--release`` on that build     32.7 s       29.5 s
CI of ``0e5e8b9`` (``make ci``)                38.3 s       38.4 s
============================================== ============ ==============

The figure follows the machine's load more than the testbench: part-19 ran
beside the standby check and the top's layout, at a load average of 15 to
27 on 15 cores. It stayed below the limit in every run, but not below 34 s,
so the item is open.

4. Open
=======

* The sign-off bench's time is under the limit of 40 s in every run but
  not within the margin of 34 s (section 3).
* Under the top's own issue limits the pipeline model bounds release 1.1's
  readout delay at 5 cycles within a row and 9 at a row edge, and a frame's
  third word at most 6 core cycles after its second, within the frame start
  margin of 7.9 (Elver-TRM Protocol Models, section 3.6;
  ``make -C model check-turn`` and ``check-worst``). With table writes as
  well the delay is at least 7 within a row and undecided at a row edge,
  and single words can exceed the testbench's limit of 6 without a missed
  beat.
* Standby with epoch advances back to back draws 114.3% of full load.
* ``bist_reset`` runs in the project's simulator only.
* Global routing of the top ends about 13,000 tracks over the derated
  capacity in the ingress strip, as in release 1.0.
