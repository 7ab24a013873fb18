# ============================================================================
# fastroute.tcl
# Top signal layers and global routing capacity
# ============================================================================

# Clock trunks take the upper layers, as the long data nets do.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal4-TopMetal1

# ----------------------------------------------------------------------------
# Derating by layer
# ----------------------------------------------------------------------------
# Share of the tracks kept back from global routing, by layer and place.
# The ingress column is the ingress strip and the west halo; the die edge
# west of the core counts with the halo.
#
#   Layer      Ingress strip  West halo  Channels, east halo  Egress strip, margins
#   Metal1     0.80           0.80       0.80                 0.80
#   Metal2     0.33           0.00       0.00                 0.65
#   Metal3     0.50           0.50       0.50                 0.50
#   Metal4     0.00           0.00       0.00                 0.00
#   Metal5     0.15           0.15       0.15                 0.15
#   TopMetal1  0.00           0.00       0.15                 0.15
#
# Metal2 is kept back for pin access in proportion to the cells in a row.
# The ingress strip starts placement at 39.7 %, against 54 % in release
# 1.1's strips, and the halos, channels and die edge hold no cell. The
# egress strip starts at 59.5 % and keeps release 1.1's share. Metal4 and
# TopMetal1 carry no cell pin. Metal4 was first freed in the ingress column
# alone; with 0.15 east of it, the global route ended one track over on a
# vertical gcell edge in the egress strip (runs plan-29 and plan-30), and
# with 0.00 on the whole die it ended inside capacity (plan-31). The
# detailed router finished the runs taken to it at these shares with no
# violation (Elver-TRM Top Floorplan Study, section 3).
set_global_routing_layer_adjustment Metal1    0.80
set_global_routing_layer_adjustment Metal2    0.00
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.00
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.00

# ----------------------------------------------------------------------------
# Derating by region
# ----------------------------------------------------------------------------
# A region adjustment takes its share from the whole tracks in each gcell
# that the layer adjustment leaves: of the 15 Metal2 tracks of a 7.2 um
# gcell, 0.33 leaves 10 and 0.66 leaves 5, the same as 0.65 of 15 in
# release 1.1. The layer adjustments are kept in the database from the
# floorplan on, where the partitions have no place yet, but region
# adjustments are not, so global routing sources this file again.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} { lappend parts [$inst getBBox] }
}
if {[llength $parts]} {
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

    set core    [$block getCoreArea]
    set ingress [list [expr {[$core xMin] / double($dbu)}] $die_y0 $strip_x1 $die_y1]
    set east    [list $array_x0 $die_y0 $die_x1 $die_y1]
    set cell_regions [list \
        [list $strip_x0 $die_y0 $die_x1 $die_y1] \
        [list $array_x0 $die_y0 $array_x1 $array_y0] \
        [list $array_x0 $array_y1 $array_x1 $die_y1]]

    set_global_routing_region_adjustment $ingress -layer Metal2 -adjustment 0.33
    foreach region $cell_regions {
        set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.66
    }
    set_global_routing_region_adjustment $east -layer TopMetal1 -adjustment 0.15
    puts "fastroute: Metal2 derated 0.33 from x = [lindex $ingress 0] to [lindex $ingress 2] um, 0.65 in the\
          egress strip and margins; TopMetal1 derated 0.15 east of x = $array_x0 um"
}
