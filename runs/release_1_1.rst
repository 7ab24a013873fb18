.. ===========================================================================
.. release_1_1.rst
.. Stamp wait ECO runs part-17, part-18, top-27 and top-28, release 1.1
.. ===========================================================================

=====================================================================
Runs part-17, part-18, top-27 and top-28: release 1.1
=====================================================================

1. Cause
========

Release 1.0 failed one testbench case outside its sign-off bench. In
``stamp_wait`` an expire sweep and a fast frame run beside stamps, and a
stamp waited up to 22 core cycles from acceptance to its macro write,
against the 16 that the Protocol Models allow (decision 7: the uncontended
7 and 9 at the head of the queue). The partition's arbiter served readout,
then maintenance, then stamps, among the heads that the slot rule let
through. The sweep was paced at one request in two cycles, but readout was
not paced against it, so readout and sweep requests to a stamp's bank could
keep the stamp at the head of its queue. The pipeline model with the RTL's
pacing gives the bound of section 4.

2. Fix
======

A register ``stamp_waited`` in the arbiter is set when the stamp head was
valid at an edge and not granted. While it is set and the stamp is
eligible, the readout and maintenance heads are not, so the stamp is held
only by the slot rule, at most two cycles more, and is granted at most
three cycles after it reaches the head. The change is
``eco/trm_part_arbiter.patch``, listed in section 11 of the Elver-TRM
Specification.

The first form of the change held readout and maintenance for as long as
``stamp_waited`` was set, also in cycles in which the slot rule held the
stamp itself. The review of the change (Design Review, section 4, R1)
showed that those cycles then went without a grant, that a readout head
could wait 6 cycles and the last of four readout words 13, and that a
sweep under a burst of stamps into one bank took 15,648 cycles instead of
8,521. The rule now holds the other heads only while the waiting stamp is
eligible, which keeps the stamp's bound of three cycles and leaves no slot
idle that another head could take.

A second patch changed the memory-test guard assertion alone, so that it
also ticked at the fall of the reset and the sign-off simulator judged the
case ``bist_reset`` correctly. It passed the testbench in both simulators,
but top-27's gate-level runs failed on it: all 24 runs stopped at 102 ns in
``u_part3.u_bank0.a_bist_guard``, from random and all-ones start states of
the top's netlist. The patch was taken out, so release 1.1 keeps release
1.0's form of the assertion and ``bist_reset`` runs in the project's
simulator only.

3. ECO
======

``make eco-route`` runs ``eco/trm_part_eco.tcl`` on release 1.0's final
partition database (``6_final.odb`` of the flow's base variant), which
``make release-1.0`` builds from this checkout. The script finds every
object by query:

* the stamp pop as the data input of ``u_arbiter.credit_stamp``, and each
  queue's head valid as the output of its own register;
* the arbiter's loads of the readout and maintenance head valids, as those
  whose combinational fan-out does not reach the partition's clock gate.
  The other loads, the busy term of the clock enable and the scan chain,
  keep the register's own output. Two readout loads and one maintenance
  load move;
* the stamp head valid's one arbiter load, a 2-input NAND with the slot
  rule, whose output is the inverse of ``stamp_eligible``;
* one ``sg13g2_sdfrbpq_1`` (``u_arbiter.stamp_waited``) and four
  ``sg13g2_nor2b_1`` gates (its next state, ``stamp_turn`` and the two held
  head valids), placed at the mean of the pins they join and legalised
  with every start cell locked;
* reset and scan enable from the stamp credit register's nets, the new
  register after that register in its scan chain, and the nearest clock
  leaf of the arbiter with fewer than eight sinks (``clknet_leaf_65``).

Timing repair runs only on a miss and found none. The fourteen nets whose
pins changed lose their wires and are routed again incrementally, fill
cells are placed again, and the flow's final steps write the DEF, netlist
and GDS as the variant ``eco``. The script's report (``eco.rpt``):

.. code-block:: text

    eco start    setup 1.134 ns  hold 0.043 ns  setup ends 0  hold ends 0
    eco placed   setup 0.858 ns  hold 0.073 ns  setup ends 0  hold ends 0
    eco: 14 nets routed again
    eco: cells added 5, removed 0, moved 0 (filler cells aside)
    eco routed   setup 1.134 ns  hold 0.044 ns  setup ends 0  hold ends 0

These are the router's own figures with one corner's extraction rules.
Sign-off's figures of the changed partition are given in section 5. The
router needed one pass to clear seven violations of its first, and found
no antenna violation (``tools/part_eco.rst``).

The top keeps release 1.0's routed layout, and its GDS is merged again with
the changed partition's. Rebuilding the top from its first stage with the
changed partition's views was tried once: the timing-driven steps then
gave a different netlist and placement, so that build was not kept.

4. Bound of the stamp wait
==========================

The pipeline model of the Elver-TRM Protocol Models (section 3.5, decision
7) gives the stamp's head wait under the RTL's pacing, in which the sweep
is paced and the readout is not. The following table gives the largest
waits, in core cycles, with the runs of ``make -C model check-turn`` and
``check-worst``.

=========== ================================== ===================== ====================
Arbiter     Stamp head                         Readout, sweep alone  Readout, with stamps
=========== ================================== ===================== ====================
1.0         no bound (``broken_stamp_alone``)  1 and 2               2 and 3
1.1         3 (``turn_stamp``)                 2 and 3               none
=========== ================================== ===================== ====================

The readout columns give the delay within a row and at a row edge. Release
1.0's stamp reaches the model's counter limit of 15 in a pattern that
repeats: a readout word and a sweep request to the stamp's bank are granted
back to back once every four cycles, and the slot rule holds the stamp in
the two cycles between. Release 1.1's bound of 3 passes and fails at 2, so
the testbench's bound of 16 edges (7 uncontended and 9 at the head) holds
with 6 cycles to spare. The release 1.1 sweep runs send the sweep in bank
order, which the model's two banks see as one request in four cycles each,
so they give one cycle more than the release 1.0 runs. With stamps beside
the readout the model finds no readout delay bound: a repeating pattern of a
stamp, a readout word, a stamp, an idle cycle and a sweep request serves
the readout queue one word in five cycles, and the delay reaches the
model's counter limit of 15 (``turn_readout_limit``). Only with queues of
one entry is a bound of 14 found (``turn_readout_single``). In the
testbench the largest delay is 3 cycles (``make bench-readout-delay``).

5. Results
==========

Part-17 and top-27 are the whole sign-off runs of the working build of the
ECO, with ``--record``. The following table compares them with release
1.0's runs part-16 and top-26.

=============================== ============ ============ ============ ============
Figure                          part-16      part-17      top-26       top-27
=============================== ============ ============ ============ ============
Verdict                         PASS         PASS         PASS         OPEN
Setup slack, slow               +0.702 ns    +0.702 ns    +0.410 ns    +0.410 ns
Hold slack, fast                +0.039 ns    +0.039 ns    +0.143 ns    +0.143 ns
Static IR drop, worst rail      0.039%       0.039%       0.132%       0.132%
Power, workload, typical        9.66 mW      9.67 mW      46.79 mW     46.81 mW
Mutants, all and control        28/30, 18/20 28/30, 18/20 28/30, 19/20 28/30, 19/20
Lines and branches covered      100%, 100%   100%, 100%   99.8%, 99.7% 99.8%, 99.7%
Stamp wait under load           not run      9 edges      not run      9 edges
Placed standard cells           15,579       15,584       19,522       19,522
Cells added, removed, moved     \-           5, 0, 0      \-           0, 0, 0
Nets routed again (sign-off)    \-           35           \-           0
=============================== ============ ============ ============ ============

Top-27 is OPEN on ``frozen`` alone. The top keeps release 1.0's routed
layout byte for byte, and the check stops on a start whose content equals
the final layout:

.. code-block:: text

    OPEN  frozen       0 of 1 items passed, 5 s
            error run: frozen.start is the final layout itself

``signoff/pending`` lists the row with a reason that starts with "tool:",
and ``check-release-1.0`` stands in: it compares both levels' DEFs and
netlists, rebuilt from this checkout, with the checksums of release 1.0's
release run, and fails on a DEF with one cell moved. Part-17's ``frozen``
passes on pins, outline and placement against release 1.0's partition.

Sign-off counts 35 nets routed again where the script counts 14, since it
also counts nets whose wires the router moved beside the touched ones.

6. Release run
==============

Part-18 and top-28 are ``make signoff`` on a clean checkout of release 1.1
(``37ec9e3``) beside the locked limits. It built release 1.0 at both levels,
the ECO and the top's merge, and all 35 steps passed in 77 minutes. The
partition gave SIGNOFF PASS with ``lock``, ``record`` and ``frozen``
passing, and the top SIGNOFF OPEN on ``frozen`` alone, as in top-27. Every
figure equals part-17's and top-27's but the bench's simulation time, and
the partition's DEF and netlist equal the working build's byte for byte.

.. code-block:: text

    SIGNOFF PASS trm_part_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN trm_top_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults

The project's own checks of that run read release 1.1's partition. The
following table gives their figures.

=================================== ============================================ ========
Check                               Result                                       Limit
=================================== ============================================ ========
``check-release-1.0``               both levels' DEFs, netlists and the          equal
                                    partition's LEF equal release 1.0's
``check-flat-timing``               setup +0.363 ns (func, slow), hold +0.035    0
                                    ns (fast)
``check-clock-insertion``           3.453 ns slow, 1.579 ns fast                 5.1 ns
``check-scan-enable``               10,698 enables, setup +16.694 ns, hold       0
                                    +0.225 ns
``check-standby-power``             11.38% (3.520 of 30.927 mW)                  15%
``check-standby-sweep``             2.535 uJ a sweep; 11.38% with one advance    15%
                                    every 2.5 s; 114.3% back to back
``part-scan``, ``top-scan``         every chain shifts                           \-
=================================== ============================================ ========

``signoff run --release`` on that build gave SIGNOFF PASS for the
partition and SIGNOFF FAIL for the top, whose release bars allow no open
item, on ``frozen`` alone. The top's DRC with the kit's extra rules
(``make top-drc-extra``, two cores) ran 862 rules with no marker in 49
minutes, and the stricter antenna check found no marker in 15.5 minutes,
both on the working build of release 1.1, whose DEFs and netlists equal the
release run's.

7. Open
=======

* The top's ``frozen`` (section 5), so the top is not signed off and its
  ``--release`` run fails.
* The readout delay with stamps beside the readout has no bound in the
  model (section 4), so the frame-start margin of the Specification,
  section 3.5, rests on the testbench.
* Standby with epoch advances back to back draws 114.3% of full load.
* ``bist_reset`` runs in the project's simulator only (section 2).
