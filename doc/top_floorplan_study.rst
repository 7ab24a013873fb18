.. ===========================================================================
.. top_floorplan_study.rst
.. Top floorplan for a global route inside capacity
.. ===========================================================================

=============================================
Elver-TRM Top Floorplan Study
=============================================

The top level ``trm_top`` places its own logic in two strips beside a 2x2
array of the hardened partition ``trm_part``: the ingress strip (input
register, decoder, integrator, stamp router, maintenance, readout and memory
test sequencers) along the west edge, and the egress strip (reorder buffer,
FIFO and display serializer) along the east edge. With release 1.1's
floorplan the global route of the top ends about 13,400 tracks over its
derated capacity, nearly all of it in the ingress strip between 0.4 and
1.6 mm up, although the detailed router finishes the layout clean. This
note finds the nets that make that demand and derives a floorplan whose
global route ends inside capacity on release 1.1's partition abstract as
released, with timing met, the detailed route clean and the sign-off
checks of routing, antenna, slack, clocks and electrical rules passed. The
die outline and the ports' edges and order are those of release 1.1.
Plan-28 was recommended, and release 1.2's top is plan-31, plan-28 with the
two changes of section 7.2.

Every figure comes from a study run on release 1.1's partition views
(``make top-grt`` and ``make eco-top-layout`` with
``PART_VIEW_DIR=build/trm_part_eco/views``), kept in
``build/study/plan-N``, and for a routed run in
``build/study/plan-N/routed``. Runs plan-29 to plan-32 were made with
``make top-layout TOP_RELEASE=1.2`` (section 7.2).

1. Demand in the ingress column
===============================

1.1 Method
----------

The ingress column is everything west of the west partitions: die edge,
strip and halo, 79.2 um (11 gcells of 7.2 um) in release 1.1's floorplan.
``flow/trm_top_1_2/net_classes.py`` reads the global-routed DEF and the route
guides, joins each net with the nets behind its buffers and repeaters into
one signal, classes the signal by the pins it reaches, and counts every
guide on a vertical layer (Metal2, Metal4, TopMetal1) that crosses a gcell
row boundary of the column. The classes are checked in the order of the
following table, and the first that matches holds.

====================================== ================================================================
Class                                  Signal reaches
====================================== ================================================================
Clock                                  a clock net, a register's clock pin or a partition ``clk_core``
Reset                                  a reset pin, a partition ``rst_core_n`` or a reset port
Scan, test and memory test             a scan, test or memory test port or partition pin, a scan
                                       enable, a cell of ``u_bist``, or only scan data pins
Stamp requests                         a west partition's ``req_stamp``, ``thru_stamp`` or
                                       ``rsp_thru`` pins
Maintenance requests                   a partition's ``req_maint`` or ``thru_maint`` pins
Readout requests                       a partition's ``req_read`` or ``thru_read`` pins
Credits and wake                       a partition's ``credit_*`` or ``wake`` pin
Stamp stream port                      a ``stamp_*`` port
Across the array, by margin            a margin repeater, by the margin that holds it
Across the horizontal channel          both strips, with no margin repeater
Ingress logic                          anything else
====================================== ================================================================

The column's derated tracks in the tables below are the layers' nominal
tracks less their share. The global router sees fewer, because the via
stacks from the cell rails to the top's TopMetal1 stripes take about 7
tracks in the gcells under each stripe.

1.2 Release 1.1's floorplan
---------------------------

The table gives each class in run plan-0, which is release 1.1's floorplan
with the clock fix of section 5.2. Wire is the vertical guide length in the
column, and peak the most tracks of the class on one row boundary. The
column keeps 227 vertical tracks after derating (20.6 a gcell).

====================================== ====== ======== ====== ======= =============================================
Class                                  Nets   Wire mm  Peak   At um   From and to
====================================== ====== ======== ====== ======= =============================================
Clock                                  170    15.3     14     1,051   tree of ``clk_core`` over the strip
Reset                                  127    5.9      6      223     synchronizer to registers and partitions
Scan, test and memory test             343    79.4     70     29      south ports and ``u_bist`` to the north
                                                                      partitions' test edge, whole height
Stamp requests                         208    75.3     72     590     ``u_router`` to both west partitions
Maintenance requests                   108    44.3     44     1,519   ``u_maint`` to both west partitions
Readout requests                       57     28.2     30     799     ``u_readout`` to both west partitions
Credits and wake                       28     14.1     13     1,361   all four partitions to their sequencers
Stamp stream port                      49     0.6      9      511     west ports to ``u_input``
Across the array, north margin         77     27.9     45     1,987   crossing fence at 0.9 to 1.1 mm, up
Across the array, south margin         32     14.9     15     43      crossing fence, down
Ingress logic                          1,978  106.9    98     1,174   logic of the ingress modules
All                                    3,177  412.9    321    1,174
====================================== ====== ======== ====== ======= =============================================

.. image:: images/top_floorplan_classes_plan-0.png

.. image:: images/top_floorplan_congestion_plan-0.png

The request buses set the floor of the demand. ``stamp_even``,
``stamp_odd``, ``maint_word`` and ``read_word`` (64, 37 and 26 bits) each
drive both west partitions, on pins between 0.40 and 0.62 mm and between
1.37 and 1.59 mm, and the 64 stamp bits also fill the west partitions'
unused ``rsp_thru`` inputs. About 140 tracks run between the two pin bands,
with the credits and wake on top. No other path exists for them, because
the partition's abstract blocks every layer over it, and even TopMetal1,
on which the partition draws only its supply stripes, runs north to south
only, so a wire there could not turn back to a pin on the west edge. The
test class adds
40 to 48 tracks over the whole height, because the memory test registers
stood near the north partitions and the north partitions' chains and test
nets ran through the strip. The crossing fence at the channel's mouth sends
the legs of the crossing nets through the middle of the strip, and the
ingress logic adds about 100 tracks. Together they exceed the 227 tracks
by up to 94 between 0.48 and 1.56 mm.

2. Recommended floorplan
========================

2.1 Sizes
---------

The die, the partitions' array, the channels, the halos and the margins are
those of release 1.1. The array moves 21.60 um east (45 sites, three
gcells), which the egress strip gives up. The derivation is given in the
following table.

=========================== ================================================== ======================
Quantity                    Derivation                                         Value
=========================== ================================================== ======================
Ingress strip               60.96 + 21.60                                      82.56 um
Egress strip                232.32 - 21.60                                     210.72 um
West partitions' origin     4.80 + 82.56 + 12.48                               x = 99.84 um
Ingress column              4.80 + 82.56 + 12.48 (14 gcells)                   99.84 um
Ingress utilization         65,100 / (82.56 x 1,984.50)                        39.7 %
Egress utilization          248,700 / (210.72 x 1,984.50)                      59.5 %
Top utilization             313,800 / (293.28 x 1,984.50); placer              53.9 %; 54.07 %
Channels                    unchanged                                          24.96 um, 24.78 um
Vertical channel            99.84 + 1,619.04 to 1,743.84                       x = 1,718.88 to 1,743.84 um
Die                         unchanged                                          3,590.88 x 1,992.06 um
=========================== ================================================== ======================

The egress strip at 59.5 % does not hold its cells at the placer's target
density of 0.62: in run plan-4 reorder logic spilled west and 239 nets
crossed the array. The target is 0.68, with which the egress strip holds
its cells (plan-5). Wider ingress strips spilled again: 89.76 um at 0.70
(plan-12) and 96.96 um at 0.72 (plan-17, section 4.2).

2.2 Places and paths
--------------------

The table gives the places of the modules and the path of each net class.

=================================== ==========================================================================
Module or class                     Place or path
=================================== ==========================================================================
Partitions                          2x2, north row MX, as in release 1.1, 21.60 um east, read through the
                                    released abstract, which blocks every routing layer over them
Memory test sequencer ``u_bist``    region at the south end of the ingress strip, its registers and the
                                    logic that reaches no other module's registers, at half density
Registers between the strips        fences at the horizontal channel's mouths, as in release 1.1
Decoder, integrator, stamp router,  free in the ingress strip; they gather between the west partitions'
maintenance and readout             pins, where their buses go
Request buses, credits and wake     vertical in the ingress column between the pin bands
Test nets to the north partitions   along the south margin to the vertical channel, straight north
                                    through it without a repeater, then along the north margin to the
                                    pins, with a repeater at each mouth of the channel
Test outputs of the north           along the north margin to the vertical channel, south through it,
partitions                          then along the south margin
Nets between the fences             straight across the horizontal channel on Metal5 from an 8x repeater
                                    in the middle of the driver's fence, kept from repair
Other nets across the array         through the margins with repeaters every 750 um, as in release 1.1
Ports                               at release 1.1's places, read from release 1.0's routed DEF
=================================== ==========================================================================

Release 1.1 ran the test nets of the north partitions up the ingress
strip. Plan-13 ran them north over the partitions on TopMetal1 through a
copy of the partition's abstract without its TopMetal1 obstruction, which
sign-off's ``routing`` check rejects against the released abstract (77
shorts and 8 spacing faults). The recommended floorplan reads
``build/trm_part_eco/views/trm_part.lef`` as released and takes those nets
through the vertical channel, where no cell can stand. The channel carries
32 such nets in plan-28 and uses about 40 of its vertical tracks on any
row boundary. Each channel net is about 1,970 um long between its two
repeaters and is marked so that repair does not buffer it.

The repeater scripts of release 1.1 sent every net from one strip to the
other through a margin. The nets between the registers of the two fences
then climbed from the channel's mouth to a margin and back, about 1 mm up
or down through the middle of the ingress strip (23 and 19 tracks in
plan-14b). A net whose driver and far loads all stand beside the fences
now crosses the horizontal channel directly, 3.3 mm on Metal5. Left to
repair, such a net was buffered through a margin again (plan-15), so it
gets its own repeater in the driver's fence and repair leaves the net
alone. In plan-28, 42 nets cross so and use 44 of the channel's 59 Metal5
tracks.

A fence of the maintenance sequencer at the north end of the strip was
tried (plan-6a to plan-6c). With its registers alone, the logic stayed
below the fence and every net between them crossed its edge, 371 tracks on
one row. With its logic, the region took so much of the strip that the
egress logic spilled west. Neither was kept. Moving the crossing fences to
the strips' north ends (plan-2) drew the logic after them and added
demand in the upper half. Half density over the strip between the pin
bands (plan-11) was not legalized: the detailed placer moved cells 88 um
on average and the global route ended 22,903 tracks over. Fences twice as
wide and half as tall (plan-19) and fences sized for 16x crossing
repeaters (plan-26) both left more cells in the wrong strip after global
placement (681 and 268, against 184) and routed worse. Regions that hold
each strip's registers cannot be used, because the placer closes a
region's rows to every other cell, repair buffers included (plan-17b).

3. Global routing capacity
==========================

The table gives the share of each layer that global routing keeps back in
each part of the die, with the run that supports it. The west halo
includes the die edge west of the core.

=========== ======== ========== ============ ============ ======================================================
Layer       Ingress  West halo  Channels,    Egress       Reason
            strip               east halo    strip,
                                             margins
=========== ======== ========== ============ ============ ======================================================
Metal1      0.80     0.80       0.80         0.80         cell pins
Metal2      0.33     0.00       0.00         0.65         pin access, in proportion to the cells in a row: 39.7 %
                                                          in the ingress strip against 54 % in release 1.1,
                                                          none in halos, channels and die edge, 59.5 % in the
                                                          egress strip; routed clean in plan-23 and plan-28
Metal3      0.50     0.50       0.50         0.50         release 1.0's share
Metal4      0.00     0.00       0.15         0.15         no cell pin; routed clean in plan-21, plan-23 and
                                                          plan-28; 0.00 east of the column gained nothing
                                                          (plan-25)
Metal5      0.15     0.15       0.15         0.15         release 1.0's share
TopMetal1   0.00     0.00       0.15         0.15         no cell pin; as Metal4 (plan-20 onwards)
=========== ======== ========== ============ ============ ======================================================

Release 1.2 (plan-31) also frees Metal4 east of the column, so the layer
keeps every track on the whole die (section 7.2).

A region adjustment of the global router takes its share from the whole
tracks that the layer adjustment leaves in a gcell. Metal2, Metal4 and
TopMetal1 are therefore left whole for the layer and cut by region: Metal2
by 0.33 in the ingress strip (10 of a gcell's 15 tracks) and by 0.66 in
the egress strip and the margins (5 of 15, as 0.65 of the whole layer in
release 1.1), Metal4 and TopMetal1 by 0.15 east of the ingress column (12
of 15 Metal4 tracks, as before). Plan-9 had set a low share for the
layer and a cut east of the column, and lost 40,000 Metal4 tracks there to
rounding. The regions are found from the placed partitions and the rows
beside them, and live only in the router's session, so
``pre_global_route.tcl`` sources ``fastroute.tcl`` again once the
partitions stand.

The study's runs plan-0 to plan-14a, apart from plan-9 and plan-12, ended
their first routes short of real tracks and took the router's last resort,
in which upper layers are routed off their tracks at the least pitch
their rules allow. Their overflow is therefore counted against a larger
capacity than that of the later runs, in which no route took it.

4. Runs
=======

4.1 Settings and results
------------------------

Each run changes one thing on the run before, unless stated. Overflow is
the tracks over the derated capacity at the first and the last global
route of ``make top-grt``, and by layer at the first. From plan-14a on the
overflow of each route is read from the router's log, because a route
that ends inside capacity writes no report (section 5.4). Setup is taken
at the slow corner and hold at the fast one by
``flow/trm_top_1_2/study_timing.tcl``, one corner a session, with placement
estimates at ``3_6`` and the global route's estimates at ``5_1``. Hold is
before the hold repair of the routed database. The total negative slack
was 0 in every run with positive setup, and -0.24 ns (plan-18), -0.41 ns
(plan-21) and -0.01 ns (plan-26) at ``3_6`` in the others, on two, two
and one end points. Each run's demand picture (by ``net_classes.py``) and
picture of the overflow at its first global route (by
``flow/congestion_image.py``) are kept as ``net_classes.png`` and
``congestion.png`` in its folder. The results
of all runs are given in the following table.

======== ===================================== ============= ============================ =============== ===============
Run      Change                                Overflow      By layer M1/M2/M3/M4/M5/TM1  Setup 3_6 / 5_1 Hold 3_6 / 5_1
======== ===================================== ============= ============================ =============== ===============
plan-0   release 1.1's floorplan               13,452/13,353 98/10,066/57/2,454/1/776     +0.725 / -0.054 +0.073 / +0.089
plan-1   memory test south, test nets over the 8,407/7,751   117/6,691/77/1,191/11/320    +0.278 / +0.755 +0.069 / +0.037
         array on TopMetal1, ports locked
plan-2   crossing fences at the north ends     10,628/8,644  256/7,943/127/1,693/12/597   not taken       not taken
plan-3   ingress 75.36, egress 217.92 um       4,679/4,216   63/3,709/30/686/6/185        +0.500 / +0.679 +0.070 / +0.102
plan-4   ingress 82.56, egress 210.72 um       23,744        5,036/13,110/1,738/2,735/... -5.814 / -4.957 +0.069 / -0.133
plan-5   density target 0.68                   2,631/2,547   44/2,088/10/384/3/102        +0.365 / +0.745 +0.069 / +0.111
plan-6a  fence of ``u_maint`` registers, north 2,110/2,047   23/1,674/24/298/1/90         +0.433 / +0.750 +0.070 / +0.081
plan-6c  region of ``u_maint`` with its logic  about 23,200  3,409/13,783/1,948/3,145/... -5.422 / -4.353 +0.070 / -0.098
plan-7   plan-5, ``u_bist`` region with logic  3,064/2,978   48/2,481/18/418/2/97         +0.095 / +0.970 +0.070 / +0.104
plan-8   Metal2 0.50 in the column, 0.30 east  775/783       42/501/20/141/1/70           +1.032 / +1.033 +0.069 / +0.104
plan-9   Metal4, TopMetal1 0.05 in the column  1,367/1,243   17/1,199/10/95/4/42          +0.818 / +0.983 +0.070 / +0.081
plan-10  plan-8 with 0.28 east                 694/680       28/462/13/135/1/55           +1.032 / +1.003 +0.069 / +0.104
plan-11  half density between the pin bands    22,903        2,850/13,667/2,437/2,640/... not taken       not taken
plan-12  ingress 89.76, egress 203.52 um, 0.70 1,048/1,026   29/720/20/222/1/56           -4.027 / -1.007 +0.069 / +0.039
plan-13  plan-10, no top TopMetal1 stripes     492/664       31/299/11/118/4/29           +1.166 / +1.120 +0.070 / +0.087
         over the array, modified abstract
plan-14a plan-13 on the released abstract      2,319/2,409   131/1,493/42/509/5/139       +0.276 / +0.829 +0.069 / +0.111
plan-14b test nets through the vertical        2,421/2,461   24/1,785/14/553/2/43         +0.071 / +1.052 +0.069 / +0.053
         channel or up the egress strip
plan-15  nets between the fences straight      2,118/2,186   12/1,596/3/475/0/32          +1.023 / +0.792 +0.069 / +0.102
         across the horizontal channel
plan-16  plan-15, a repeater in the fence      1,257/1,146   2/970/0/272/0/13             +0.813 / +1.121 +0.069 / +0.070
         and the net kept from repair
plan-17  ingress 96.96, egress 196.32 um, 0.72 not placed    not placed                   not taken       not taken
plan-17b plan-17, regions of strip registers   not placed    not placed                   not taken       not taken
plan-18  plan-16, Metal4 0.00 in the column    392/318       0/334/2/17/0/39              -0.135 / +1.012 +0.070 / +0.062
plan-19  plan-18, fences 38.40 um wide         not routed    9,743 at the failed route    not taken       not taken
plan-20  plan-18, TopMetal1 0.00 in the column 219/207       0/218/0/1/0/0                +0.382 / +0.710 +0.070 / +0.103
plan-21  Metal2 0.40 in the column             20/18         0/20/0/0/0/0                 -0.223 / +0.938 +0.069 / +0.109
plan-22  Metal2 0.00 in halos and channels     10/8          0/10/0/0/0/0                 +0.505 / +0.922 +0.070 / +0.110
plan-23  Metal2 0.33 in the ingress strip      2/2           0/2/0/0/0/0                  +0.505 / +0.996 +0.070 / +0.110
plan-24  crossing repeater at its driver's     1/3           0/1/0/0/0/0                  +0.777 / +0.994 +0.069 / +0.068
         height
plan-25  plan-24, Metal4 and TopMetal1 0.00    2/4           0/2/0/0/0/0                  +0.777 / +1.013 +0.069 / +0.070
         on the whole die
plan-26  plan-24, 16x crossing repeaters,      67/61         4/58/1/3/1/0                 -0.012 / +0.637 +0.071 / +0.093
         fences sized for them
plan-27  plan-23 with the scripts tidied       2/2           0/2/0/0/0/0                  +0.505 / +0.996 +0.070 / +0.110
plan-28  plan-27, die edge west of the core    0/0           0/0/0/0/0/0                  +0.505 / +0.922 +0.070 / +0.109
         not derated (recommended)
======== ===================================== ============= ============================ =============== ===============

The strips' utilization at the start of placement follows from their
widths, as the following table shows. The placer reported 54.02 % to
54.52 % for the whole top in every run, and the runs from plan-14a on
have the widths of plan-4 unless stated.

===================== ============ ============ ============
Ingress, egress um    Ingress      Egress       Top
===================== ============ ============ ============
60.96, 232.32         53.8 %       53.9 %       53.9 %
75.36, 217.92         43.5 %       57.5 %       53.9 %
82.56, 210.72         39.7 %       59.5 %       53.9 %
89.76, 203.52         36.5 %       61.6 %       53.9 %
96.96, 196.32         33.8 %       63.8 %       53.9 %
===================== ============ ============ ============

Plan-2 ran before the ports were locked and before the clock fix, and its
timing was not taken. Plan-4, plan-6c and plan-12 failed on egress logic
that spilled into the ingress strip. Plan-6b (fence of plan-6a as an
inclusive region) ended as plan-6a. The global route of plan-10 was
reproduced exactly by a second run from the floorplan with the scripts as
delivered, less the grid change of plan-13. Plan-27 reproduced plan-23's
global route and routed DEF exactly, and a second run of plan-28 with the
final scripts reproduced its routed DEF exactly.

4.2 Runs on the released abstract
---------------------------------

Plan-14a reads the released abstract with plan-13's scripts otherwise
unchanged, less the TopMetal1 blockage that ``pdn.tcl`` set and
``post_pdn.tcl`` lifted. The test nets then detour through the ingress
column, whose test class grows from 16 to 38 tracks over its whole height,
and the first route ends 2,319 tracks over, against 492 for plan-13. That
is the cost of the released abstract on plan-13's floorplan. The pictures
show plan-13 and then plan-14a.

.. image:: images/top_floorplan_classes_plan-13.png

.. image:: images/top_floorplan_congestion_plan-13.png

.. image:: images/top_floorplan_classes_plan-14a.png

.. image:: images/top_floorplan_congestion_plan-14a.png

Plan-14b sends every test net between the margins through the vertical
channel, or up the egress strip where that path is shorter, which took the
test class in the column down to 8 to 14 tracks
but still ended 2,421 tracks over. The gcells of the column had lost 2 or
3 tracks each against plan-14a, because plan-14a had taken the router's
last resort (section 3) and plan-14b did not. The congestion map showed
the overflow between 0.6 and 1.3 mm up over the whole width of the strip,
and the classes showed 23 tracks of nets between the fences climbing to
the north margin and 19 falling to the south one. Plan-15 let those nets
cross the horizontal channel directly, and repair buffered them through
the margins again, about 1,000 buffers more. Plan-16 gave each such net a
repeater in its driver's fence and kept the net from repair, which took
the overflow to 1,257 tracks, all in the column between 0.8 and 1.2 mm.

The remaining demand in the column was about 300 tracks against 261 that
the router saw, and the class table left no net that could move. Wider
strips failed (plan-17, plan-17b and plan-19), so the column's capacity
was raised where no cell pin uses it: Metal4 (plan-18, 392 tracks over)
and TopMetal1 (plan-20, 219) in the column. Metal2 at 0.40 in the column
(plan-21) left 20 tracks over, and the detailed router routed plan-21
with no violation. Plan-22 derated Metal2 by place, none in the halos and
channels, where no cell stands, and moved the egress strip's crossing of
test nets to its middle. At 0.33 in the ingress strip (plan-23) two tracks
were left, on one gcell edge at the die's west edge, 0.97 mm up. Plan-28
leaves the 4.80 um between the die edge and the core, which hold no cell,
without derating as in the halos, and every global route of the run ends
inside capacity.

Plan-24 placed each crossing repeater at its driver's height, so that the
wire to the channel ran in the halo. The first route ended 1 track over,
but sign-off's ``electrical`` check found two slews over the 2.507 ns
limit at the far end of such nets (2.589 ns at ``entry_zero_east[5]``).
The 16x repeaters of plan-26 did not fit the fences, and fences sized for
them spilled logic. The repeater therefore stands in the middle of its
fence, as in plan-23. Plan-25 set Metal4 and TopMetal1 to 0.00 on the
whole die and gained nothing. No net took the egress strip's crossing in
plan-28, since the chains of ``u_part1`` reach the egress strip's north end
through port buffers of their own, so the final scripts cross in the
vertical channel alone.

The following table gives the demand of plan-28's ingress column by class.

================================= ====== ======== ====== =======
Class                             Nets   Wire mm  Peak   At um
================================= ====== ======== ====== =======
Clock                             155    14.2     16     1,066
Reset                             112    5.7      7      79
Scan, test and memory test        244    20.7     61     72
Stamp requests                    212    74.6     69     576
Maintenance requests              107    40.3     42     727
Readout requests                  78     28.8     30     1,382
Credits and wake                  31     10.8     12     979
Stamp stream port                 52     1.0      7      511
Across the array, by margin       0      0.0      0
Across the horizontal channel     55     2.2      23     986
Ingress logic                     1,999  99.6     133    1,094
All                               3,045  298.0    308    979
================================= ====== ======== ====== =======

.. image:: images/top_floorplan_classes_plan-28.png

4.3 Recommended floorplan after routing
---------------------------------------

Plan-28 was taken to GDS (``make eco-top-layout``) and checked by
``signoff run build/h4/trm_top_h4.toml --only
routing,antenna,slack,clocks,electrical -j 4 --out build/signoff/h4_top``,
a copy of ``signoff/trm_top_eco.toml`` whose ``[files]`` name the run's
DEF and GDS. The results are given in the following table, beside plan-13
and release 1.1's sign-off.

============================================ ================== ================== ==================
Figure                                       Plan-28            Plan-13            Release 1.1
============================================ ================== ================== ==================
Partition abstract                           as released        TopMetal1 open     as released
Global route, first and last, tracks over    0, 0               492, 664           13,005
Detailed route violations                    0                  0                  0
Flow's timing after its ECO, setup and hold  +0.069, +0.161 ns  +0.083, +0.157 ns  not recorded
Sign-off setup, slow corner                  +0.291 ns          +1.157 ns          +0.410 ns
Sign-off hold, fast corner                   +0.155 ns          +0.162 ns          +0.143 ns
Clock insertion, slow, typical, fast         2.587, 1.589,      2.454, 1.508,      3.453, 2.249,
                                             1.055 ns           1.009 ns           1.579 ns
Sign-off ``routing``                         passes, 6 of 6     fails, 85 items    passes
Sign-off ``antenna``, ``electrical``         pass               pass               pass
Sign-off ``slack``, ``clocks``               pass               pass               pass
Wire length                                  1,639 mm           1,817 mm           not recorded
Channels                                     24.96, 24.78 um    24.96, 24.78 um    24.96, 24.78 um
Ports on locked edges, in locked order       136 of 136         136 of 136         136 of 136
============================================ ================== ================== ==================

The flow's timing before its ECO was -0.389 ns on two end points, which
the ECO mended. Sign-off's worst setup path is the core reset from
``u_core_reset_sync.q`` to ``u_part1/rst_core_n`` (+0.291 ns, and +0.375 ns
to ``u_part3``), which runs through the south margin's repeaters. The next
worst is +1.068 ns in ``u_input``. The worst hold end point is a scan path
of the reorder buffer. The insertion comes from ``make
check-clock-insertion``, the channels and strips from ``make
top-channels`` and ``make top-strips``, and the ports from
``scripts/check_pin_order.py`` on the final DEF against release 1.1's.

.. image:: images/top_floorplan_routed_plan-28.png

The picture was made from run plan-28's GDS by ``flow/routed_image.py``.
Plan-28's global route has no overflowing edge, so it has no congestion
picture. The test nets run up the vertical channel and the nets between
the fences along the horizontal one.

5. Faults found on the way
==========================

5.1 Test-edge pins
------------------

``repeaters.tcl`` compared the object type of a terminal with the string
``dbITermObj``, while the database returns a number, so no partition pin
was ever taken as a test-edge pin. The test nets of the north partitions
therefore ran through the ingress strip, and ties were not skipped. The
comparison now uses ``$odb::dbITermObj``. Without that change (plan-1a)
the test class fell only from about 41 to 30 tracks.

5.2 Polarity of the east partitions' clock
------------------------------------------

``cts_repair.tcl`` clocks the east partitions from a buffer of their own
at the ingress strip's edge, driven from the branch net two levels above a
west partition's leaf. It finds that net by query: the leaf is the driver
of ``u_part0``'s ``clk_core`` net, the level above it is the driver of the
leaf's input, and the branch is that cell's input net. Release 1.1's
script always used a 16x buffer there. The tree built with the current
tools may put one inverter and one buffer on those two levels, as in
plan-14a, plan-14b, plan-16 and plan-18, and the east partitions then take
the falling edge of ``clk_core``. The flow's timing showed it as
``clk_core'`` on the east partitions' scan outputs, 2.7 ns short at the
slow corner. The script now counts the inverters among the two cells and
uses a 16x inverter when their number is odd, so that the east pins see
the same edge as the west ones.

Release 1.1's top cannot have that fault. Its final DEF has inverters on
every level of the core tree: ``u_part0`` is clocked through
``clkbuf_leaf_0_clk_core`` (``sg13g2_inv_4``) and
``clkbuf_5_0__f_clk_core`` (``sg13g2_inv_16``) from
``clknet_4_0_0_clk_core``, and both ``u_part1_clock_driver`` and
``u_part3_clock_driver`` are ``sg13g2_buf_16`` on that net. Two inverters
and one buffer keep the same edge. In plan-28 the two levels are again two
inverters (``sg13g2_inv_2`` and ``sg13g2_inv_8``), and the east drivers are
16x buffers.

5.3 Clock insertion
-------------------

The slowest top register's insertion is 3.453 ns in release 1.1, 2.454 ns
in plan-13 and 2.587 ns in plan-28 (``u_readout.count[1][2]``). Release
1.1 keeps release 1.0's top layout and its clock tree, whose root buffer
stands 0.63 mm from the ``clk_core`` port. The following table compares
the path from the port to that register in the two final DEFs.

============================= ========================== ==========================
Figure                        Release 1.1                Plan-28
============================= ========================== ==========================
Root buffer                   (54, 1,565) um             (56, 941) um, beside the port
Cells from port to register   18                         17
Distance between those cells  4.35 mm                    3.51 mm
Small cells on the way        ``inv_1``, then ``buf_2``, ``inv_1``, ``buf_1``
                              ``buf_1``, ``buf_1``,
                              ``buf_4``, ``buf_2``
Port to partition pins        2.32 to 2.44 ns            0.92 to 0.99 ns
============================= ========================== ==========================

The figures to the partition pins are taken at the slow corner, for
release 1.1 from "Runs top-9 to top-11: clock trees, routing, ECO and
sign-off", section 5, and for plan-28 with the flow's extraction of the
final database. The trunk of release 1.1 runs from 1.57 mm up to the south
margin and back before it branches, and five small buffers stand ahead of
the readout's clock gate. The current tree starts at the port and has
fewer small cells, so most of the 0.9 ns comes from the tree and not from
the floorplan. Release 1.1's floorplan was not routed with the current
tools, so the floorplan's share is not measured.

5.4 Congestion reports of an earlier run
----------------------------------------

A global route that ends inside capacity writes no congestion report, and
the flow's report folder still held the reports of the run before.
``study_run.sh`` copied them, so plan-28 first showed plan-27's two
tracks. The script now copies only the reports that the route's log says
it wrote, reads each route's overflow from the log (``overflow.txt``), and
leaves an empty report for a route that ended inside capacity. It copies
the logs up to global routing alone, since later logs may be an older
run's. The overflow of every earlier run was checked against its log and
agrees.

5.5 Fault planted by ``top-channels-fails``
-------------------------------------------

``make top-channels-fails`` put its planted inverter at x = 1,700 um,
inside release 1.1's vertical channel. With the array 21.60 um further
east that place lies over ``u_part0``, the check found one fault instead of
two, and the target failed (``EXPECTED FAILURE MISSING``). The inverter
now goes to the middle of the channel between ``u_part0`` and ``u_part1``,
found from their places in the DEF and the partition's width in its
abstract (x = 1,731.36 um in plan-28), and the check finds both faults.
On release 1.0's top the inverter goes to x = 1,709.76 um, and the check
finds both faults there too.

6. Checks
=========

The study ran with its scripts in ``flow/trm_top``. They now stand where
the following table names them, and release 1.0's own scripts in
``flow/trm_top`` are as released. Each one that judges was seen to fail on
the bad input named, and the others make figures only.

=============================== ====================================================== ===============================
Script                          Use                                                    Bad input seen to fail
=============================== ====================================================== ===============================
``tools/study_run.sh NAME``     keeps a run's logs, route guides, DEF, overflow of     none
                                each global route, demand, congestion picture and
                                timing in ``build/study/NAME``; ``PNR_SCRIPT_RUN``
                                holds the router's command
``flow/trm_top_1_2/``           demand of the ingress column by class, table,          a guide file without a net of
``net_classes.py``              CSV and picture                                        the DEF: stops with a message
``flow/trm_top_1_2/``           setup at the slow and hold at the fast corner of one   none
``study_timing.tcl``            stage
``scripts/``                    ports on their reference edges and in their            ``clk_core`` and ``rst_core_n``
``check_pin_order.py``          reference order (``make top-pin-order``)               swapped (``make
                                                                                       top-pin-order-fails``):
                                                                                       ``PIN ORDER CHECK FAILED``
``flow/trm_top_1_2/pins.tcl``   places every port where release 1.0's routed DEF       a reference DEF without
                                has it                                                 ``bist_en`` (``make
                                                                                       top-ports-fails``):
                                                                                       ports of the netlist missing
=============================== ====================================================== ===============================

The top's own checks were run on plan-28's layout, with the results in
the following table.

=============================== ================================================== ==========================================
Target or command               Result                                             Bad input
=============================== ================================================== ==========================================
``make top-channels``           four channels of 24.96 and 24.78 um, no cell;
                                ``CHANNEL CHECK PASSED``
``make top-channels-fails``     ``CHANNEL CHECK FAILED: 2 faults``, as expected    ``u_part1`` 2 um east, an inverter at
                                                                                   x = 1,731.36 um; failed before the fix
``make top-strips``             633 ingress and 3,002 egress registers and gates,
                                ``STRIP CHECK PASSED``
``make top-strips-fails``       ``1 registers outside their strip``, as expected   ``frame_done_east`` moved west
``make check-clock-insertion``  ``CLOCK INSERTION PASS`` at all three corners,
                                2.587 ns at the slow one, limit 5.1 ns
``check_pin_order.py``          136 ports, largest move along an edge 0.00 um
=============================== ================================================== ==========================================

7. Release 1.2's top
====================

7.1 Build
---------

Release 1.2's top is built beside release 1.0's, whose top release 1.1
keeps. Its settings and the hooks that differ from release 1.0's stand in
``flow/trm_top_1_2``, and every other hook is read from ``flow/trm_top``.
That folder holds its own ``post_global_place.tcl``, because the hook takes
the margin repeaters from its own folder. The top reads release 1.1's
partition views (``build/trm_part_eco/views``) and release 1.0's
synthesized netlist, and its ports are read from release 1.0's routed DEF
(``build/trm_top/final/trm_top.def``), which is built first.

The make variable ``TOP_RELEASE`` selects the top, as the following table
shows. Every top target (``top-layout``, ``top-signoff``, ``top-channels``,
``top-pin-order`` and the others) takes it, and the targets of release 1.0
and 1.1 (``release-1.0``, ``eco-top-layout``, ``check-release-1.0``,
``check-release-1.1``) stop when it is set. ``make signoff`` sets it for
release 1.2's steps itself.

=============================== ============================= ==================================
Item                            ``TOP_RELEASE`` unset         ``TOP_RELEASE=1.2``
=============================== ============================= ==================================
Settings and own hooks          ``flow/trm_top``              ``flow/trm_top_1_2``
Partition views                 ``build/trm_part/views``      ``build/trm_part_eco/views``
Work area of the flow           ``build/trm_top_flow``        ``build/trm_top_1_2_flow``
Routed DEF, GDS, netlist        ``build/trm_top/final``       ``build/trm_top_1_2/final``
Merged GDS                      ``build/trm_top_eco/final``   ``build/trm_top_1_2/final``
Sign-off configuration          ``signoff/trm_top.toml``,     ``signoff/trm_top_1_2.toml``
                                ``signoff/trm_top_eco.toml``
Ports                           pin placer                    release 1.0's routed DEF
=============================== ============================= ==================================

7.2 Runs after plan-28
----------------------

Plan-28's sign-off subset found its worst setup path in the core reset
into ``u_part1`` (section 4.3). ``repeaters.tcl`` took the reset pins of
the east partitions, which face the vertical channel, into the cluster of
the egress strip's loads of that wide net, and repair then fed them back
from the cluster's centre at the east edge, about 7 mm of repeaters. Such
pins now share one 8x repeater at the channel's mouth on the net's margin,
with a wire up the channel that repair leaves alone (plan-29). The runs
after plan-28 are given in the following table. Overflow is read from the
global-routing log by ``tools/grt_overflow.sh`` (``make top-grt-overflow``),
and the sign-off figures come from ``signoff run signoff/trm_top_1_2.toml
--only slack,frozen,routing,antenna,clocks,electrical``, with plan-29 run
on ``slack`` and ``frozen`` alone.

======== ======================================= =========== ========= ====================== =============================
Run      Change                                  Overflow    Detailed  Sign-off setup, hold   Sign-off result
                                                 first/last  route
======== ======================================= =========== ========= ====================== =============================
plan-29  reset pins on the vertical channel      1/0         0         +1.288, +0.160 ns      slack, frozen pass
         from the channel's mouth
plan-30  plan-29, Metal2 0.60 in the egress      1/0         not kept  not run                not run
         strip
plan-31  plan-29, Metal4 0.00 on the whole die   0/0         0         +1.224, +0.159 ns      all six pass
         (release 1.2)
plan-32  plan-31, east partitions' clocks may    0/0         0         +1.346, +0.155 ns      electrical fails:
         take Metal3                                                                          ``row_view_east[2]`` 2.533 ns
======== ======================================= =========== ========= ====================== =============================

The first global routes of plan-29 and plan-30 ended one track over on one
vertical gcell edge of the egress strip at (3,391, 1,476) um, on
``u_reorder`` nets, and so did plan-29's route after design repair. Metal2 with one
more track in the egress strip (plan-30) left that edge's capacity at 18,
so the change was dropped. Metal4 carries no cell pin, and its 0.15 share
east of the ingress column was released in plan-31, whose four global
routes all end inside capacity. Plan-31's DEF and netlist were rebuilt
exactly from the committed scripts. Plan-32 answered a finding of the
floorplan's review (Elver-TRM Design Review, section 5): the east
partitions' clock nets went round through the margins, and with Metal3
allowed ``u_part3_clock`` took the horizontal channel, but a net between
the fences then broke its slew limit, so the change was taken back.

Plan-31's global route was routed in detail again with the router's seeds
2 and 3 (``OR_SEED``) and with 8 threads. The placement and global route do
not depend on either, and every detailed route ended with no violation.
Plan-31 placed at target densities of 0.67 and 0.69 (``PLACE_DENSITY`` on
make's command line) ended 4 tracks over at the south end of the ingress
strip and inside capacity, with detailed routes without violation.

8. Open
=======

* The capacity left in the ingress column is small: at a target density
  of 0.67 instead of 0.68 the global route ends 4 tracks over (section 7.2).
* The east partitions' clocks reach their pins through a margin and the
  vertical channel with 0.40 and 0.45 ns of slew at the slow corner
  (release 1.1: 0.33 and 0.30 ns).
* The nets across the horizontal channel are kept from repair and end with
  43 ps of slew margin, and a crossing repeater placed elsewhere in its
  fence (plan-24) or another use of the channel (plan-32) failed, so a
  change of the fences or the channel must be checked with ``electrical``.
* The flow does not forbid the router's last resort of off-track upper
  layers (``global_route -keep_to_tracks``). Release 1.2 does not need it,
  but a later change could hide overflow behind it. Section 3 names the
  runs that took it.
* The wider ingress strip (96.96 um) could not be placed, because the
  egress strip at 63.8 % spills its logic west and regions cannot hold it.
* The clock insertion of release 1.1's floorplan with the current tools
  was not measured (section 5.3).
