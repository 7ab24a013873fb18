# ============================================================================
# fastroute.tcl
# Top signal layers and global routing capacity
# ============================================================================

# Placement sees release 1.2's shares, so that it places the cells as
# release 1.2 did. Global routing, once the partitions stand, gets the
# shares below.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} { lappend parts [$inst getBBox] }
}
if {![llength $parts]} {
    source [file join [file dirname [info script]] .. trm_top_1_2 fastroute.tcl]
    return
}

set_routing_layers -signal Metal1-TopMetal1 -clock Metal4-TopMetal1

# ----------------------------------------------------------------------------
# Derating by place
# ----------------------------------------------------------------------------
# Share of the tracks kept back from global routing. Every layer is cut by
# region alone, so that the channel and the west halo can be left free.
#
#   Layer      Ingress strip  West halo  Channel rows  Egress strip,    Elsewhere
#                             column     over array    margins
#   Metal1     0.80           0.00       1.00          0.80             0.80
#   Metal2     0.33           0.00       0.00          0.66             0.00
#   Metal3     0.50           0.00       0.35          0.50             0.50
#   Metal4     0.00           0.00       0.00          0.00             0.00
#   Metal5     0.00           0.00       0.35          0.00             0.00
#   TopMetal1  0.00           0.00       0.00          0.00             0.00
#
# Metal2 keeps release 1.2's shares. The 42 nets between the fences run
# 3.3 mm through the channel rows and need Metal3 beside Metal5 there,
# which hold no cell pin and no rail. Kept at 0.50 in the channel, Metal3
# left the route six tracks over and one of these nets at 1.09 ns. Metal1
# is shut there, because those nets took 20% of their length on it at 30%
# more resistance. Every net
# into the south margin from the west crosses the gcell column of the west
# halo, which holds no cell either, and that column ended up to two tracks
# over at release 1.2's shares with the 16x repeaters and repair of release
# 1.3. Metal5 and TopMetal1 carry no cell pin, as Metal4, whose share went
# to 0.00 in release 1.2. Rows and columns are whole 7.2 um gcells from the
# die's origin, so that no gcell is cut twice. Region cuts round
# differently from layer shares: on release 1.2's routed top, 0.80 by
# region left 36,962 Metal1 tracks against 29,004 at 0.80 by layer, and
# 0.50 by region 160,562 Metal3 tracks against 161,172.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set_global_routing_layer_adjustment $layer 0.00
}

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set array_x0 [expr {[tcl::mathfunc::min {*}[lmap box $parts { $box xMin }]] / double($dbu)}]
set array_y0 [expr {[tcl::mathfunc::min {*}[lmap box $parts { $box yMin }]] / double($dbu)}]
set array_x1 [expr {[tcl::mathfunc::max {*}[lmap box $parts { $box xMax }]] / double($dbu)}]
set array_y1 [expr {[tcl::mathfunc::max {*}[lmap box $parts { $box yMax }]] / double($dbu)}]

# Strip edges from the rows beside the array, which stop at the halos
set strip_x1 $die_x0
set strip_x0 $die_x1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $array_y0 * $dbu || [$box yMax] > $array_y1 * $dbu} continue
    if {[$box xMax] <= $array_x0 * $dbu} { set strip_x1 [expr {max($strip_x1, [$box xMax] / double($dbu))}] }
    if {[$box xMin] >= $array_x1 * $dbu} { set strip_x0 [expr {min($strip_x0, [$box xMin] / double($dbu))}] }
}

set gcell 7.2
set channel_y0 [expr {$gcell * floor([lindex [lsort -real [lmap box $parts { expr {[$box yMax] / double($dbu)} }]] 0] / $gcell)}]
set channel_y1 [expr {$gcell * ceil([lindex [lsort -real [lmap box $parts { expr {[$box yMin] / double($dbu)} }]] end] / $gcell)}]
set halo_x1 [expr {$gcell * ceil($array_x0 / $gcell)}]
set halo_x0 [expr {$halo_x1 - $gcell}]

# ----------------------------------------------------------------------------
# Metal1
# ----------------------------------------------------------------------------
foreach region [list [list $die_x0 $die_y0 $halo_x0 $die_y1] [list $halo_x1 $die_y0 $die_x1 $die_y1]] {
    set_global_routing_region_adjustment $region -layer Metal1 -adjustment 0.80
}
set_global_routing_region_adjustment [list $halo_x1 $channel_y0 $array_x1 $channel_y1] -layer Metal1 -adjustment 1.00

# ----------------------------------------------------------------------------
# Channel rows
# ----------------------------------------------------------------------------
# The nets between the fences get twice the spacing only in detailed
# routing, so global routing keeps back a third of Metal3 and Metal5 in the
# channel rows for it. Without that cut the guides packed the nets, and the
# detailed router laid seven of them at the least spacing (TAPER), up to
# 1.61 ns at sign-off.
foreach layer {Metal3 Metal5} {
    set_global_routing_region_adjustment [list $halo_x1 $channel_y0 $array_x1 $channel_y1] -layer $layer -adjustment 0.35
}

# ----------------------------------------------------------------------------
# Metal2
# ----------------------------------------------------------------------------
# Release 1.6's route after timing repair ended one Metal2 track over in
# the ingress strip, seven gcells in from the core's west edge, where the
# stamp inputs fan out to the input register. INGRESS_METAL2 gives the
# strip a share of its own where a release sets it.
set ingress_metal2 0.33
if {[info exists ::env(INGRESS_METAL2)] && $::env(INGRESS_METAL2) ne ""} {
    set ingress_metal2 $::env(INGRESS_METAL2)
}
set core [$block getCoreArea]
set_global_routing_region_adjustment [list [expr {[$core xMin] / double($dbu)}] $die_y0 $strip_x1 $die_y1] \
    -layer Metal2 -adjustment $ingress_metal2
set egress_x0 $strip_x0

# The partitions' east outputs turn north and south into the reorder
# buffer in the egress strip's first gcell column. Release 1.5's first
# route ended there one Metal2 track over at 0.66, so EGRESS_EDGE_METAL2
# gives that column a share of its own where a release sets it. The
# column ends 0.01 um short of the next gcell, so that the two regions
# share no gcell.
if {[info exists ::env(EGRESS_EDGE_METAL2)]} {
    set egress_x0 [expr {$gcell * ceil($strip_x0 / $gcell) + $gcell}]
    set_global_routing_region_adjustment [list $strip_x0 $die_y0 [expr {$egress_x0 - 0.01}] $die_y1] \
        -layer Metal2 -adjustment $::env(EGRESS_EDGE_METAL2)
}
foreach region [list \
    [list $egress_x0 $die_y0 $die_x1 $die_y1] \
    [list $array_x0 $die_y0 $array_x1 $array_y0] \
    [list $array_x0 $array_y1 $array_x1 $die_y1]] {
    set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.66
}

# ----------------------------------------------------------------------------
# Metal3
# ----------------------------------------------------------------------------
foreach region [list \
    [list $die_x0 $die_y0 $halo_x0 $channel_y0] [list $halo_x1 $die_y0 $die_x1 $channel_y0] \
    [list $die_x0 $channel_y1 $halo_x0 $die_y1] [list $halo_x1 $channel_y1 $die_x1 $die_y1]] {
    set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.50
}

puts [format "fastroute: channel rows %.1f to %.1f um, west halo column %.1f to %.1f um, egress strip from %.1f um" \
    $channel_y0 $channel_y1 $halo_x0 $halo_x1 $strip_x0]
