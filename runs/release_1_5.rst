.. ===========================================================================
.. release_1_5.rst
.. Release 1.5 runs part-24, top-34 to top-37, part-25 and top-38
.. ===========================================================================

=====================================================
Release 1.5: FIFO crossing on resets and at row ends
=====================================================

1. Changes
==========

Release 1.5 mends two faults of the asynchronous FIFO's crossing in the
top's RTL and lays the top out again. The partition is release 1.4's, and
its layout, views and sign-off are unchanged.

* A core reset alone cleared the write pointer at once, while the display
  side qualified that pointer only with ``link_up``, which the core's
  handshakes build through synchronizers of their own. A display edge that
  caught the cleared pointer one edge before the link could load a beat
  from ``storage[R]``, an entry already sent; at the start of view row 1
  that entry carries the first-row mark, so the beat left with
  ``pix_sof``. The same holds on the core side for the read pointer that a
  display reset clears. Each side's ``link_up`` now includes a notice of
  the other domain's reset, cleared asynchronously by the reset port and
  released through ``trm_sync`` (``u_link_disp.u_core_running_sync``,
  ``u_link_core.u_display_running_sync``).
* At the last beat of a view row with ``k`` of 1 to 3 the serializer
  stepped the read pointer by two, so ``read_gray`` turned two bits at one
  edge under a crossing that the sign-off configuration takes as a Gray
  pointer. The pointer shown to the core side now follows the head pointer
  by one code per edge and lags it by one entry for one display edge.
* ``check-clock-insertion`` measured ``clk_core`` alone. It now measures
  ``clk_disp`` too and fails above 5.1 ns on either clock.

The change to ``rtl/`` is kept as ``eco/trm_top_fifo_crossing.patch``, so
that releases 1.0 to 1.3 still rebuild from the checkout with the patches
reversed, and ``release-1.4-src`` builds release 1.4's RTL for the tests
that must fail on it.

2. Tests of the crossing
========================

The monitor and the cases are described in the Verification Plan, section
3.9. The following table gives the runs of ``make bench-fifo-crossing`` on
release 1.5's RTL and ``make bench-fifo-crossing-1.4`` on release 1.4's.

=============================== ============================================= ============================
Case                            Release 1.4                                   Release 1.5
=============================== ============================================= ============================
``fifo_crossing_rows``          ``read_gray`` turned 2 bits (100 to 001) at   passes
                                424,575.3 ns, after view row 0 with k = 1,
                                3,072 failures in three frames
``trim``                        the same at 1,881,394.8 ns (k = 1)            passes
``fifo_crossing_core_reset``,   beat loaded from entry 1, already sent, with  passes
link lag                        ``pix_sof``; ``pix_sof`` 4 display clocks
                                after the reset; the bench fails "a frame
                                started without an accepted request"
``fifo_crossing_disp_reset``,   the core takes the cleared read pointer with  passes
link lag                        its link up and writes the FIFO 3 core edges
                                after the reset; no port shows it
reset cases, ``workload``,      pass                                          pass
``scroll``, with and without
the lag
=============================== ============================================= ============================

Without the lag release 1.4 passes both reset cases, because every
synchronizer of the simulator takes exactly two edges. ``workload`` at a
``REORDER_DEPTH`` of 4 and of 2 takes 65,536 display clocks a frame on
release 1.5's RTL (``bench-reorder-depth``).

The reset notices' clear paths are bounded by the reset ports' maximum
delays of the constraints (Specification, section 6.1). On release 1.5's
routed top, timed by the router at the slow corner with its own estimate,
``rst_core_n`` reaches ``u_link_disp.u_core_running_sync.stage1`` in 4.044
ns against 9.708 ns, and ``rst_disp_n`` reaches
``u_link_core.u_display_running_sync.stage1`` in 0.282 ns against 15.384
ns. Sign-off's ``crossings`` check passed with the notices listed under
their resets.

3. Layout of the top
====================

Synthesis of ``rtl/`` gives the top 10,843 cells (sign-off's
``synth_cells``), 14 more than release 1.0's netlist, which every earlier
top was laid out from. The top is laid out with release 1.3's hooks and
settings on release 1.2's floorplan, on release 1.4's partition views.
Four layouts were signed off in the working build, each mending what the
project's checks found in the one before.

* Top-34, the first layout, signed off, but its first global route ended
  one Metal2 track over on one gcell edge at (3,377, 504) um, in the egress
  strip's first gcell column beside ``u_part3``, where the partitions'
  east outputs turn into the reorder buffer; the routes after repair were
  inside capacity. Release 1.3's first route had passed through the same
  one-track state and cleared it. ``check-clock-slew`` read 0.322 ns at
  ``clkbuf_2_1__f_clk_core/A`` at the slow corner, over 0.30 ns: a
  ``buf_16`` at x = 1,142 um on the south margin drove a 1.9 mm branch
  east, and release 1.3's ECO has no stronger cell for it.
* Top-35 sets the column's Metal2 share to 0.50 against the strip's 0.66
  (``EGRESS_EDGE_METAL2``; trials at global route on top-34's placement
  ended every route inside capacity at 0.50 and at 0.33), and the new stage
  ``top-eco-clock`` adds one ``buf_16`` halfway along the branch (0.235 ns
  at its far end on the ECO's extraction before, 0.077 ns after). The
  crosstalk hold rounds then found the output port ``bist_fail[7]`` 0.003
  ns short flat, which the hold ECO could not take at a port; it now
  resizes the hold cell that drives a port, and ``hold10568`` became a
  ``dlygate4sd2_1``. Setup with crosstalk read -0.355 ns at the top, at
  ``u_part0/scan_in[1]`` behind a ``buf_2`` and two inverters on long wires.
* Top-36 adds the stage ``top-eco-setup``, which sizes cells on the top's
  own extraction with the check's aim: ``rebuffer5557`` from ``inv_2`` to
  ``inv_16``. The top alone then read +0.106 ns, but flat -0.040 ns at
  ``scan_out[3]``, from ``u_part1``'s ``scan_out[1]``, whose partition
  wires carry crosstalk that the partition's view leaves out (the top
  alone read +0.336 ns there).
* Top-37 has the stage time the start flat first and slow the top's part
  of each flat end under 0.05 ns by a late derate to its flat slack, so
  that the sizing takes those paths too: four inverters are sized, and the
  hold rounds resize ``hold10568`` again. Every check of the top passes.

The following table compares the layouts with release 1.4's top. Sign-off
figures are setup at the slow and hold at the fast corner.

=========================================== ============== ============== ============== ==============
Figure                                      Release 1.4    top-34         top-35         top-37
=========================================== ============== ============== ============== ==============
Setup, sign-off                             +0.842 ns      +0.875 ns      +0.900 ns      +1.037 ns
Hold, sign-off                              +0.151 ns      +0.152 ns      +0.154 ns      +0.154 ns
First global route, tracks over             0              1              0              0
Worst clock slew, slow, flat                0.278 ns       0.322 ns       0.235 ns       0.235 ns
Setup with crosstalk, top / flat            +0.052 /       not run        -0.355 /       +0.106 /
                                            +0.046 ns                     not run        +0.133 ns
Hold with crosstalk, top / flat             +0.074 /       +0.063 /       +0.062 /       +0.062 /
                                            +0.011 ns      +0.013 ns      not run        +0.009 ns
Cells of the hold rounds                    1 added        none           1 resized      1 resized
Cell area without fill                      368,160 um2    374,440 um2    374,483 um2    374,528 um2
=========================================== ============== ============== ============== ==============

Top-36's sign-off (+0.900 ns, +0.154 ns) and checks passed but for flat
setup with crosstalk. The reset notices' clear paths, timed by the router
at the slow corner on top-37 with its own estimate, are 4.044 ns from
``rst_core_n`` against its bound of 9.708 ns and 0.282 ns from
``rst_disp_n`` against 15.384 ns.

4. Clock insertion
==================

``check-clock-insertion`` on top-37, flat with the partitions, gives the
following figures. ``clk_disp`` reaches 79 register clock pins, five more
than release 1.4's 74 (the three flops of the shown read pointer and the
two of the core reset notice); on release 1.4's levels the new check read
0.549, 0.355 and 0.246 ns for it.

======== ===================== =====================
Corner   ``clk_core`` worst    ``clk_disp`` worst
======== ===================== =====================
slow     2.809 ns              0.654 ns
typical  1.791 ns              0.413 ns
fast     1.217 ns              0.279 ns
======== ===================== =====================

5. Working runs
===============

Part-24 is release 1.4's partition rebuilt on a new machine and signed off
alone (SIGNOFF PASS, setup +0.718 ns, hold +0.091 ns, DEF md5
``ef09d7af718c`` as in release 1.4's release run); its hold rounds rebuilt
to the same DEF after the hold ECO learned to take ports. Top-34 to top-37
are the four layouts of section 3, each SIGNOFF PASS; top-37 ran with
``--record`` and wrote release 1.5's top figures into ``runs/signoff.csv``.
On top-37, ``spice-glitch`` simulated 20 victims with no peak above its
bound (largest ratio 0.921) and ``spice-hold`` 7 paths, the router's early
arrival 0.091 to 0.378 ns before the simulated one.

6. Release run
==============

Part-25 and top-38 are ``make signoff`` on a clean checkout of release 1.5
(commit ``7d13a77``) beside the locked limits, with a build folder of its
own, in 75.6 minutes. Both are SIGNOFF PASS in the one run:

.. code-block:: text

   SIGNOFF PASS trm_part_1_4: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trm_top_1_5: 32 passed; not applicable: rebuilt, faults

Of the 75 steps, 71 passed. The four that failed are the listed misses
that release 1.5 keeps from release 1.4: ``top-glitch``, ``part-glitch``,
``part14-eco-overflow`` and ``part14-depth``. Releases 1.0 to 1.3 rebuilt
equal to their checksums, and their bad copies failed.

The layouts equal the working build's. The partition's DEF md5 is
``ef09d7af718c`` and its GDS digest ``7df4114e878d``, both as in release
1.4's release run. The top's DEF md5 is ``90110a18e5a9`` and its GDS digest
(``scripts/layout_digest.py``, dates left out) ``f480ccc9e032``.

The following figures come from the run.

=========================================== =========================================
Figure                                      Part-25 / top-38
=========================================== =========================================
Setup, slow                                 +0.718 / +1.037 ns
Hold, fast                                  +0.091 / +0.154 ns
Crosstalk setup, partition / top / flat     +0.180 / +0.106 / +0.133 ns
Crosstalk hold, partition / top / flat      +0.010 / +0.062 / +0.009 ns
Glitch, nets over at the worst corner       4,732 of 15,774 / 464 of 1,136
Clock insertion, slow, ``clk_core``         2.809 ns
Clock insertion, slow, ``clk_disp``         0.654 ns
Worst clock slew, slow, flat                0.235 ns
Standby ratio                               11.37% (29.729 mW, 3.381 mW)
Placed cells                                16,265 / 19,628
Sign-off bench time                         40.8 / 41.3 s
=========================================== =========================================

The bench time of both levels exceeds the 40 s that the sign-off command
asks the runs to keep under, against 33.5 and 32.2 s in release 1.4's
release run on another machine. Each level's sign-off ran alone until its
bench had passed. ``signoff run --release`` on the release run's build
passed at both levels, with bench times of 41.4 s (partition) and 29.9 s
(top).

On the working build, whose top DEF and GDS equal top-38's, the kit's
extra DRC rules ran on the top with the partitions as black boxes (862
rules, 0 markers, 20.7 minutes, density not checked), and the stricter
antenna check on the merged top found no marker (12.4 minutes).

7. Not checked
==============

* The glitch trials of release 1.4 (spacing, drivers, repeaters) were not
  laid out again on release 1.5's top.
* The reset notices were simulated in the RTL, and at gate level without
  delays only in the sign-off bench's cases. Their clear paths were read by the router at the slow corner
  (section 2), under the constraints' bounds on the reset ports.
* ``bench-fifo-crossing`` models a lag of one edge on all four link
  synchronizers at once (Verification Plan, section 8).
