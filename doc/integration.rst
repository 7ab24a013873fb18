.. ===========================================================================
.. integration.rst
.. Elver-TRM clocks, resets, port budgets and hand-off for chip integration
.. ===========================================================================

=========================================
Elver-TRM Integration Notes
=========================================

Elver-TRM is delivered as one hard block, ``trm_top``, which contains its four
partitions and sixteen SRAM macros. Stamps and configuration packets enter
from the scan converter on the west edge, intensities leave toward the
compositor on the east edge, and scan and memory test pins sit on the south
edge. The ports and their protocols are defined in the Elver-TRM Interface
Specification, and the architecture, floorplan and budgets in the Elver-TRM
Specification.

1. Clocks
=========

The block takes two clocks that are asynchronous to each other. No phase or
frequency relation between them is assumed.

============== ====== ============ =============================== ================
Clock          Edge   Frequency    Source                          Driver assumed
============== ====== ============ =============================== ================
``clk_core``   West   103 MHz      Clock of the scan converter     ``sg13g2_buf_8``
``clk_disp``   East   65 MHz       Display clock of the compositor ``sg13g2_buf_8``
============== ====== ============ =============================== ================

In shift mode both clocks run at 25 MHz. The insertion delay inside the block
is at most 5.1 ns from either clock port, through both levels. The chip's
clock tree must account for it where it balances the block against the scan
converter and the compositor.

2. Resets
=========

Each clock domain has its own active-low reset, ``rst_core_n`` on the west
edge and ``rst_disp_n`` on the east edge. Either can be asserted alone or both
together, in any order, and no sequence between them is required. Each reset
must be held low for at least 3 cycles of its own clock, with the clock
running or not. Assertion acts at once. The release passes through a
synchronizer in the reset's own domain, so a reset released before its clock
starts ends once the clock runs.

After ``rst_core_n`` the block clears the whole plane before ``stamp_ready``
and ``pix_frame_ready`` rise. This takes about 5,120 core cycles (50 us,
Elver-TRM Specification, section 3.6). After ``rst_disp_n`` alone,
``pix_frame_ready`` rises once the core side of the FIFO has flushed, and the
plane and the configuration are kept. The full behaviour of each
reset is given in section 6 of the Interface Specification. The reset pins
have no timing relation to either clock.

3. Port timing
==============

The block is timed in functional mode with the following external delays,
loads and drivers, which the chip must meet. The delay of a group applies to
its inputs and its outputs alike.

========================== ======= ============== ========= ========= ======= ==================
Ports                      Edge    Clock          Input     Output    Load    Driver
========================== ======= ============== ========= ========= ======= ==================
``stamp_``                 West    ``clk_core``   3.9 ns    3.9 ns    10 fF   ``sg13g2_buf_2``
``pix_``                   East    ``clk_disp``   7.7 ns    7.7 ns    20 fF   ``sg13g2_buf_2``
``bist_``                  South   ``clk_core``   4.8 ns    4.8 ns    10 fF   ``sg13g2_buf_2``
``scan_``                  South   both           4.8 ns    4.8 ns    10 fF   ``sg13g2_buf_2``
``clk_``                   West,   \-             \-        \-        \-      ``sg13g2_buf_8``
                           east
========================== ======= ============== ========= ========= ======= ==================

``scan_en`` and ``test_mode`` are held at 0 in functional mode, so their
budget is not timed there, and ``scan_en`` is timed in shift mode. The
reset pins are asynchronous (section 2). In shift mode every port has an input and output
delay of 16 ns against the 40 ns clock. The stamp and pixel outputs are
driven from registers.

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' periphery and
array supplies are joined to ``VDD`` inside the partitions. The top's grid is
on TopMetal2, and its pins are TopMetal2 stripes. The block uses every routing
layer up to TopMetal1 for signals and TopMetal2 for power, so no chip routing
can pass over it.

Static IR drop inside the block is held to 3% per rail, 2.0% in the
partitions and 1.0% in the top. The drop of the chip's grid up to the block's
pins is not part of that figure and must be budgeted by the chip. Chip
TopMetal2 straps that meet the block's stripes keep the kit's TopMetal2
spacing rule (TM2.bR) at the boundary.

In standby (no stamps and no frames, with packets arriving and the integrator
running) the standard-cell power is at most 15% of full load. Macro power is
not included in that figure.

5. Hand-off views
=================

``make views TOP_RELEASE=1.6``, which ``make signoff`` runs, writes the
hand-off views of release 1.6 of the block and of its partition from their
final databases, into ``build/trm_top_1_6/handoff`` and
``build/trm_part_1_4/handoff``. The partition is release 1.4's: release
1.3's routed partition, laid out from synthesis of ``rtl/`` inside release
1.1's outline and pins, with 759 delay cells added and 93 of its hold cells
resized in place for hold with crosstalk. Release 1.6's block is laid out
from synthesis of ``rtl/`` on release 1.2's floorplan, ports and die, and
the partition is merged into its GDS. Every view is written by a make step
from the committed scripts, and none is kept in the repository. A step runs
again only when the content of one of its inputs changes. The views of
earlier releases are written by ``make views`` with ``TOP_RELEASE=1.4``,
``1.3`` or ``1.2``, or without it for release 1.1 (release 1.0's top with
release 1.1's partition), and release 1.5's at its release commit. The RTL
delivered with them is ``rtl/``, the RTL of release 1.6's top and of the
partition since release 1.1.

The timing views are written without crosstalk, as sign-off times. Timing
of the chip that is to include crosstalk should read the SPEF views with
their coupling capacitances, as the project's crosstalk-aware checks do
(Elver-TRM Specification, section 8.6), rather than the Liberty views.

The Liberty and SPEF views are given at the following corners. The kit's
fast SRAM view is characterized at -55 C and stands in for -40 C.

======== ======= ============= =========================
Corner   Supply  Temperature   File name ends in
======== ======= ============= =========================
Slow     1.08 V  125 C         ``_slow``
Typical  1.20 V  25 C          ``_typ``
Fast     1.32 V  -40 C         ``_fast``
======== ======= ============= =========================

Each Liberty view is written in a router session of its own, with only that
corner's libraries and SPEF loaded. With several corners in one session the
fast view would take the slow corner's clock-to-output, which hides hold
misses at the next level. The session reads the functional SDC without its
``set_driving_cell`` lines, because the timing model would count the clock
port's driver into every arc. The slow and fast SPEF take the nominal
extraction's capacitance 12% higher and lower, with resistance unchanged.

The block's views are listed in the following table. The GDS, the netlist,
the SPEF and the SDC are copies of the files that the named checks read.

========================= ========================= =========== =============== ==========================================
View                      File                      Corner,     Written by      Checked by
                                                    mode
========================= ========================= =========== =============== ==========================================
GDS                       ``trm_top.gds``           \-          ``top-layout``  ``top-signoff``, ``check-tm2-spacing``
LEF abstract              ``trm_top.lef``           \-          ``views``       ``views-check`` (pins only)
Liberty                   ``trm_top_<corner>.lib``  Each        ``views``       ``views-check`` (pins only)
Netlist                   ``trm_top.v``             \-          ``top-layout``  ``top-scan``, ``check-flat-timing``,
                                                                                ``check-reset-x``, ``check-standby-power``
Netlist with supply pins  ``trm_top_pg.v``          \-          ``views``       Unchecked
SPEF                      ``trm_top_<corner>.spef`` Each        ``top-spef``    ``check-flat-timing`` (slow, fast),
                                                                                ``check-clock-insertion``,
                                                                                ``check-standby-power`` (typical)
SDC                       ``trm_top_<mode>.sdc``    ``func``,   Constraints     ``top-signoff``, ``check-flat-timing``
                                                    ``shift``
========================= ========================= =========== =============== ==========================================

The partition's views are listed in the following table. Its LEF, Liberty,
GDS and netlists are the files that ``eco-views`` writes for the top's
sign-off, taken unchanged, so the chip sees the partition as the top's
sign-off does. Release 1.2's top was laid out with these views, and release
1.0's top with release 1.0's views, whose pins and outline the ECO keeps.

========================= ========================== =========== =============== ==========================================
View                      File                       Corner,     Written by      Checked by
                                                     mode
========================= ========================== =========== =============== ==========================================
GDS                       ``trm_part.gds``           \-          ``eco-layout``  ``eco-signoff``, ``top-signoff``
                                                                                 (merged into the block),
                                                                                 ``check-tm2-spacing``
LEF abstract              ``trm_part.lef``           \-          ``eco-views``   ``top-signoff``, ``check-pin-pairs``,
                                                                                 ``views-check``
Liberty                   ``trm_part_<corner>.lib``  Each        ``eco-views``   ``top-signoff``, ``views-check`` (pins)
Netlist                   ``trm_part.v``             \-          ``eco-layout``  ``part-scan``, ``top-scan``,
                                                                                 ``check-flat-timing``, ``check-reset-x``,
                                                                                 ``check-standby-power``
Netlist with supply pins  ``trm_part_pg.v``          \-          ``eco-views``   Unchecked
SPEF                      ``trm_part_<corner>.spef`` Each        ``eco-spef``    ``check-flat-timing`` (slow, fast),
                                                                                 ``check-clock-insertion``,
                                                                                 ``check-standby-power`` (typical)
SDC                       ``trm_part_<mode>.sdc``    ``func``,   Constraints     ``eco-signoff``
                                                     ``shift``
========================= ========================== =========== =============== ==========================================

``views-check`` reads each LEF abstract and its three Liberty views back
into the router and compares their pin names and directions with the ports
of the netlist. It also requires ``VDD`` and ``VSS`` as the LEF's only
supply pins. ``views-check-fails`` renames one pin in copies of the block's
LEF and of the partition's fast Liberty view, and each copy must fail the
check. The timing arcs of the block's Liberty views are not compared with
flat timing, and the partition's arcs only enter the top's sign-off. Flat
timing reads the partition's netlist and SPEF, not its Liberty views. The
netlists with supply pins hold the same instances as the others (antenna,
fill and decap cells are left out of both) and are not checked.

The block's die is 3,590.88 x 1,992.06 um, and its core starts 4.80 um in
from the west and east edges and 3.78 um from the south and north edges
(Elver-TRM Specification, section 11). The LEF abstract carries the pins,
obstructions on every layer and the TopMetal2 power stripes as ``VDD`` and
``VSS``. The GDS is the top merged with its partitions and their SRAMs. The
netlists instantiate only the released RM_IHPSG13_1P_1024x64_c2_bm_bist
macro, and the withdrawn 2048x64 shape appears in no view.

The Liberty views model functional mode, with ``scan_en`` and ``test_mode``
held at 0. Shift-mode timing must be taken from the netlist, the SPEF and
the ``shift`` SDC. The block's timing model leaves out path exceptions that
carry ``-through`` or ``-to``, so its port checks can be tighter than the
block's own timing. Both SDC files source the sign-off command's
``sdc.tcl``, whose ``at_mean_arrival`` places each port budget at the
layout's mean clock arrival. A chip flow without that file must give those
budgets against the clock itself.

6. Scan
=======

In functional operation ``scan_en`` and ``test_mode`` must be held at 0. For
scan test, ``test_mode`` is held at 1, which makes every clock gate
transparent, and ``scan_en`` selects shift or capture. Shift runs at 25 MHz.
The block has 10 chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, eight
through the partitions and one for each of the top's clock domains, as given
in section 1.4 of the Interface Specification. Each chain holds the registers
of one clock domain only, so a chain is shifted by its own clock. The chain
lengths follow from the stitched netlist.

7. Memory test
==============

The sixteen SRAMs are tested in parallel by a memory test controller outside
the block, through the ``bist_`` pins on the south edge. The sequence is as
follows.

1. Raise ``bist_en``, which must stay high until ``bist_ready`` has risen.
   The block stops taking stamps and frame requests, lets a running frame
   end and drains.
2. Wait for ``bist_ready``. Strobes given earlier are ignored.
3. Apply the test strobes. Every macro receives the same access, and a read
   compares every byte with ``bist_data``.
4. Read ``bist_fail[15:0]``, one sticky flag per macro.
5. Lower ``bist_en``. The block clears the plane and then takes stamps and
   frame requests again.

The strobe latency, the flag latency and the bit order of ``bist_fail`` are
given in section 5 and section 1.5 of the Interface Specification.

8. Frame requests
=================

The compositor requests a frame by raising ``pix_frame`` and holding it until
a rising edge of ``clk_disp`` at which ``pix_frame_ready`` is also high. Each
accepted request produces exactly one frame of 65,536 beats, the first marked
by ``pix_sof``. ``pix_frame_ready`` stays low while a request is pending or a
frame runs, so a new request can only be accepted after the frame has left.
With ``pix_ready`` held high a frame leaves in 65,536 display clocks, about
1.01 ms at 65 MHz, even under full stamping.

A request accepted before a core reset is kept in the display domain and
served once the plane is clear. A display reset aborts a running frame
without further beats and drops a pending request. The rules are given in
section 1.3 and section 3.5 of the Interface Specification.

9. Technology setup
===================

The flow and sign-off read the kit through a copy made at run time by
``scripts/make_kit.sh`` (``make kit``) into ``build/kit``, outside the
repository, the installed PDK and the flow scripts. The copy takes the
flow's ihp-sg13g2 platform and the PDK's sg13g2_sram library and removes
every view of the withdrawn RM_IHPSG13_1P_2048x64_c2_bm_bist shape: its LEF,
its Liberty views at the slow, typical and fast corners, its GDS, Verilog and
CDL, and its datasheet. Lines that name the shape in the copy's text files
are removed as well, so that no platform script can bring it back, and a
binary file that names it stops the build. The copy also states the released
macro's ``A_DOUT`` load limit in pF (0.064 pF). It is closed by a manifest of
hashes and rebuilt only when a source file or the script changes. Its check
fails when a file of the withdrawn shape, or a file that names it, is left,
or when a file differs from the manifest, and ``make kit-fails`` shows it
failing on a copy with the withdrawn LEF put back.

The released-shapes check (``make check-shapes``) reads every instance of
both levels' synthesized netlists and of the partition's placed DEF, and
``make signoff`` repeats it on the final netlists and DEFs of both levels
(steps ``check-part-routed`` and ``check-shapes-top``, which passed in the
clean run of release 1.0, runs part-16 and top-26). It
fails on any master that is not a module of the netlist, a standard cell of
the kit, the partition ``trm_part`` or the released
RM_IHPSG13_1P_1024x64_c2_bm_bist, and it requires exactly four released
macros in the partition. ``make check-shapes-fails`` shows it failing on a
netlist with the withdrawn shape, also where the instance name carries a
``$`` as synthesis writes register names.

10. Known limitations
=====================

The following limitations are known.

* By the glitch bound of the Elver-TRM Specification, section 8.6, nets of
  both levels can see a glitch above 30% of VDD, among them the top's
  repeater lanes along the margins and the nets between the fences. The
  kit's libraries carry no noise data, so the bound counts every coupled
  and folded neighbour at its fastest edge against a DC limit. A chip team
  with noise immunity data for the receivers can judge these nets from
  the SPEF views.

* Stamps at one word per core cycle are sustained only when they spread over
  the banks. A stream that keeps hitting one bank of one partition is served
  at two words in four cycles, and ``stamp_ready`` falls.
* ``stamp_ready`` falls during a commit sequence, or while an epoch advance
  waits for the expire sweep, once two words wait in the input stage.
* When the picture scrolls while a row is being read, the line that enters
  view is shown as intensity entry 0 for the rest of that row.
