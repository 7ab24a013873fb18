.. ===========================================================================
.. release_1.rst
.. Closure runs part-14 to part-16 and top-22 to top-26, release 1.0
.. ===========================================================================

==============================================================
Runs part-14 to part-16 and top-22 to top-26: release 1.0
==============================================================

1. Changes
==========

The top's clock tree left buffers and inverters that drive nothing, one of
them in the routed netlist of top-21 (``clkbuf_4_2__f_clk_core``). It came
from the tree builder itself, which placed a level-4 buffer at the south
margin with no sink below it, and the east partitions' own clock drivers
left their old leaf buffers without a load as well. The hook after the tree
now removes every clock buffer or inverter whose net has no load, and its
driver once that has none either. In top-22 it removed six.

The grid builder drew a TopMetal2 strap over the south margin that no
script asked for. At an offset of 30 um the margin lies under a VSS strap
only, and the builder added a VDD strap to feed the margin's TopMetal1
stubs of VDD, which the south partitions cut short. ``pdn.tcl`` now draws
that strap at 9 to 19 um itself, and the builder adds none. The TopMetal2
spacing check passes.

Top-22 failed hold across the vertical channel at the fast corner, by
0.021 ns from ``u_part2/rsp_data[25]`` to ``u_part3/rsp_thru_data[25]``.
The tree builder had made the branch that drives the east partitions'
clock drivers a 1x inverter (``clkbuf_3_2_0_clk_core``). With the two
drivers on it, it switched in 0.35 ns, and ``u_part3`` was clocked 0.57 ns
after ``u_part2``. The hook gives that branch an 8x cell of the same kind,
which keeps its polarity. Top-23 then gave hold +0.159 ns and setup
+0.409 ns.

Flat timing reported hold -0.089 ns at ``scan_out[8]`` in top-22. Linked
flat, the mean clock arrival that places the port budgets takes in every
partition register, about 0.9 ns deeper than the top's own, so a port path
is judged against another reference than in the level's sign-off. The flat
check now judges paths between registers and macros and lists port paths,
which each level's sign-off judges.

Top-24 is top-23 with the display serializer's ``frame_wait`` term (the
Elver-TRM Specification, sections 3.5 and 11) and the shift constraints
that time ``scan_en`` against ``clk_disp`` too. Part-14 is the partition's
whole sign-off run on the same working build, whose partition layout is
that of part-13. Part-15 and top-25 are ``make signoff`` on a clean
checkout of ``ea9470b``, and part-16 and top-26 on one of release 1.0
(``250c23c``), both beside the locked limits.

2. Results
==========

The table gives each run. Setup is taken at the slow corner and hold at the
fast one by sign-off, TNS is 0 wherever setup slack is positive, overflow
counts the tracks over the derated global-route capacity, and DRC the
markers of the router's check and the kit's deck.

======== ========= ============= ======== ====== ======== ========= ======== =============== =====================
Run      Commit    Stage         WNS ns   TNS ns Hold ns  Overflow  DRC      Cell area um2   Wall time
======== ========= ============= ======== ====== ======== ========= ======== =============== =====================
part-14  d6c7ee0   final, signed +0.702   0.00   +0.039   194       0        235,036         sign-off 20 min
part-15  ea9470b   final, signed +0.702   0.00   +0.039   194       0        235,036         sign-off 17 min
top-22   d6c7ee0   final         +0.264   0.00   -0.021   12,984    0        not read        layout 4.4 min
top-23   0672300   final         +0.409   0.00   +0.159   13,093    0        not read        layout 3.1 min
top-24   aec5abf   final         +0.410   0.00   +0.143   13,005    0        369,171         layout 3.2 min
top-25   ea9470b   final, signed +0.410   0.00   +0.143   13,005    0        369,171         layout 4.5 min,
                                                                                             sign-off 13 min
part-16  250c23c   final, signed +0.702   0.00   +0.039   194       0        235,036         sign-off 17 min
top-26   250c23c   final, signed +0.410   0.00   +0.143   13,005    0        369,171         layout 4.5 min,
                                                                                             sign-off 11 min
======== ========= ============= ======== ====== ======== ========= ======== =============== =====================

The DRC column of part-15, part-16, top-25 and top-26 counts the markers of
the kit's deck in sign-off. Those of the other runs count the router's own check. The top's
layout times cover the stages that each change started again, and top-25's
covers its whole flow from synthesis. The whole ``make signoff`` of part-15 and top-25 took 73 minutes (4,385 s),
and its one failed step is described in section 8.

The whole runs part-15, top-25, part-16 and top-26 gave SIGNOFF PASS, with
``lock`` passing against the locked limits. Release 1.0 builds the same
layout as ``ea9470b``: the final DEFs and netlists of both levels are equal
byte for byte, and the top's GDS equal in geometry (KLayout's layout
comparison), and every sign-off figure of part-16 and top-26 equals that of
part-15 and top-25 but the bench's simulation time. The sign-off figures of
the release are given in the following table.

=========================== ================ ================ =================
Figure                      trm_part         trm_top          Limit
=========================== ================ ================ =================
Setup slack, slow           +0.702 ns        +0.410 ns        0
Hold slack, fast            +0.039 ns        +0.143 ns        0
Static IR drop, worst rail  0.039%           0.132%           2.0% and 1.0%
Power, workload, typical    9.66 mW          46.79 mW         none
Mutants, all and control    28/30, 18/20     28/30, 19/20     85%, 70%
Lines and branches covered  100%, 100%       99.8%, 99.7%     90%
Synthesized cells           11,623           10,829           30,000 and 22,000
Die area                    1,523,873 um2    7,153,248 um2    goal at freeze
=========================== ================ ================ =================

3. Worst paths
==============

``make worst-paths`` lists the 20 worst setup end points at the slow corner
and hold end points at the fast one of each level, from the final netlists
and their corner SPEFs. The figures below are those of the release build.
The router's timer reads the partition's worst setup path 0.02 ns worse
than sign-off does.

3.1 Top, setup
--------------

.. code-block:: text

    1    0.363  u_decode.velocity_y[0]$_DFFE_PN0P_/Q   -> u_integrator.fixed_y[24]$_DFFE_PN0P_/D
    2    0.609  u_decode.velocity_y[0]$_DFFE_PN0P_/Q   -> u_integrator.fixed_y[23]$_DFFE_PN0P_/D
    3    0.635  u_part0/scan_out[0]                    -> scan_out[0]
    5    0.853  u_maint.offset_x[1]$_DFFE_PN0P_/Q      -> u_router.count[0][3]$_DFF_PN1_/D
    9    1.172  stamp_valid                            -> u_input.skid_data[13]$_DFFE_PP_/D

The offset integrator's add limits the top. Its carry runs through a chain
of about twelve ``a21oi``/``a22oi`` stages, and a 1x ``a221oi`` at its end
takes 1.08 ns to drive its load. The next step would be to let synthesis
build that adder as a parallel-prefix structure and to size the gate at
its end. The partition's test output to ``scan_out[0]`` and the stamp
port's input budget follow with over 0.6 ns.

3.2 Top, hold
-------------

.. code-block:: text

    1    0.165  u_reorder.g_part[2].g_slot[1].word[99]$_DFF_P_/Q -> u_reorder.g_part[2].g_slot[1].word[103]$_DFF_P_/SCD
    4    0.165  u_fifo_write.g_entry[0].word[126]$_DFF_P_/Q      -> u_fifo_write.g_entry[0].word[94]$_DFF_P_/SCD

Every one of the 20 is a scan path between neighbouring flip-flops of the
reorder buffer or the FIFO, held at 0.165 ns by the ECO's hold margin of
0.15 ns. Nothing limits them beyond that margin, and nothing is to be
tried.

3.3 Partition, setup
--------------------

.. code-block:: text

    1    0.680  u_pipe.merge_stage_select[1]$_DFFE_PP_/Q -> u_pipe.last_word[44]$_DFFE_PP_/D
    3    1.084  u_feedthru.rsp_fwd_data[54]$_DFFE_PP_/Q  -> rsp_fwd_data[54]
    7    1.253  rsp_thru_valid                           -> u_clock_gate.u_cell/GATE
   12    1.261  u_bank2.u_sram.u_macro/A_DOUT[33]        -> u_bank2.read_data[33]$_DFF_P_/D

The merge's nibble select limits the partition. Its register drives a
chain of nine 2x buffers that timing repair strung along its fanout, and a
1x ``nand3`` behind them drives 134 fF in 1.55 ns. Replacing the chain with
a buffer tree and sizing that gate would be the next step. The feedthrough
outputs, the clock gate's enable and the macros' read data follow with
over 1.08 ns.

The reset recovery into the intensity table is not among the worst paths:
sign-off gives it 1.556 ns (part-14). The reset is released by the top's
synchronizer and reaches the partition 5.8 ns into the cycle, as its input
budget states, and the partition's own reset net then runs through ten
buffers in a row, which timing repair built, for 1.70 ns. The style
(asserted asynchronously, released synchronously and timed as a recovery
check) is as the Specification sets it, and the cost lies in that buffer
chain, which a balanced buffer tree would cut to about four levels. It is
not a design fault, and the layout was left as it is.

3.4 Partition, hold
-------------------

.. code-block:: text

    1    0.035  u_bist.bist_data_reg[6]$_DFFE_PP_/Q -> u_bank2.u_sram.u_macro/A_BIST_DIN[6]
    3    0.037  rsp_thru_data[25]                    -> u_feedthru.rsp_fwd_data[25]$_DFFE_PP_/D

The test data into the macros and the feedthrough inputs limit hold. The
first are held by the partition's hold margin, the second by the 0.2 ns
that the partition's constraints keep on every feedthrough input for the
paths across the vertical channel. A larger hold margin in the partition's
repair would be the next step if the top's channel paths needed more.

4. Global routing overflow
==========================

Global routing of the top ends about 13,000 tracks over the derated
capacity (13,005 in top-24). The picture below shows every gcell edge over
that capacity, in three shades by overflow, over the floorplan. All but a
few of them lie in the 61 um ingress strip between 0.4 and 1.5 mm up.

.. image:: ../doc/images/trm_top_congestion.png

The strip carries every net between the west edge, the test pins on the
south edge, the north margin and the west partitions' pins, about 420 mm
of vertical wire in top-22. Its vertical layers (Metal2, Metal4 and
TopMetal1) keep about 20 of their 33 tracks per 7.2 um gcell once Metal2 is
derated by 0.65, against a demand of 26 to 32. A global route of the same
placement with no derating above Metal1 ended 23 tracks over, on Metal1
alone, and the detailed router finished the layout with no violation in
every run. The derating is kept, with that reason written in the flow's
global-routing script, because it holds Metal2 free for pin access
elsewhere. Lowering the derating of Metal2 to 0.30 cut the overflow to
5,227 tracks and to 0.20 to 2,137, and widening the strip would take area
from the egress strip at the locked outline.

5. DRC with the extra rules
===========================

``make top-drc-extra`` runs the sign-off command's ``drc`` check alone, on
a copy of the top's configuration with ``[decks] extra_rules = true`` and a
patience of 6, with its own report folder. On the build of release 1.0
(top-26) it ran 862 of the kit's rules, against 590 without the extra ones,
with two cores in 46 minutes (2,769 s), and on that of top-25 in 54 minutes.
Neither found a marker under any rule, in the front-end, back-end and well
rules or in the extra rules, which run as one process of the kit's full
deck. The release build's run gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2767 s
           pass deck: ran 862 KLayout rules; markers in .../trm_top_drc_extra/drc
   figures: drc_violations=0

The partition's own sign-off runs its extra rules in every run (part-15).

6. Stricter antenna check
=========================

``make top-antenna-strict`` runs a copy of the kit's antenna deck, written
into the build folder at run time, in which a diode counts only on the
layers that already reach it. On the merged GDS of release 1.0 (run top-26) it ran for 14.8 minutes with
three threads, and on that of top-25 for 16.6 minutes. Neither found a
marker, so no antenna ratio is over any rule's limit, and no diode or
layer change was needed. The partition puts a diode
on every input net inside its outline, and the top one beside every top
gate that a partition drives, so each net across a partition's edge reaches
a diode on its lowest layer. It was seen to fail on a
generated gate behind a diode joined only on Metal3, whose Metal2 ratio of
396.9 the kit's own deck passes (``make top-antenna-strict-fails``).

7. Not run or unchecked
=======================

The following were not run or are not checked.

* The kit's density rules were not run at either level (sign-off's
  ``decks.density`` is not set), and the kit's extra DRC rules on the top
  only in the separate run of section 5.
* The stricter antenna check was run on the top's merged GDS, not on the
  partition alone. The partition's inputs are protected inside it, and its
  own sign-off ``antenna`` check passes.
* The sign-off checks of top-22 to top-24 were slack and electrical (and,
  for top-24, the checks that record figures), not whole runs.
* The top's Liberty and LEF views are compared with the netlist by pin name
  and direction only (Integration Notes, section 5).
* No power run at the fastest epoch advance rate exists (Design Review,
  section 3).

8. Release run
==============

In run top-25 every step of ``make signoff`` passed but one,
``check-scan-enable-fails``. Its fault script picked the flip-flop to cut
with the pattern ``u_part3/*/SCE``, which matches nothing, because the
timer's pin search spans one level of the hierarchy. The script stopped on
an empty list before the check could fail on the fault, so the expected
failure was missing (``check-scan-enable-fails FAILED 3 s`` in the list of
steps).

The script now picks the first scan flip-flop of ``u_part3`` from the list
of all enables, and fails itself if there is none. On the build of top-25
the check then fails as required (``1 of 10694 scan enables have no max
path from scan_en``). Release 1.0 is ``ea9470b`` with that script and the
documents changed.

``make signoff`` on a clean checkout of release 1.0 (``250c23c``), beside
the locked limits, then passed every one of its 29 steps in 65 minutes
(3,873 s): the partition's views, both layouts, both sign-off runs
(SIGNOFF PASS, part-16 and top-26), the project's own checks with their
bad inputs, and the hand-off views. On that build, ``signoff run
--release`` gave SIGNOFF PASS at the partition level in 19 minutes and at
the top in 24 minutes, with nothing open. The step times were as follows.

=================================== ========== =================================== ==========
Step                                Time       Step                                Time
=================================== ========== =================================== ==========
part-views (partition to GDS)       54 s       top-layout (top to GDS)             267 s
part-signoff                        994 s      top-signoff                         676 s
part-scan and its bad input         61 s       top-scan and its bad input          209 s
check-standby-power                 1,109 s    check-standby-power-fails           690 s
check-flat-timing                   20 s       check-clock-insertion               9 s
check-scan-enable and its bad input 13 s       views                               8 s
=================================== ========== =================================== ==========

