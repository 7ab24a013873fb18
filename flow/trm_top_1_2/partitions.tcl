# ============================================================================
# partitions.tcl
# Partition array between the ingress and egress strips
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo    $::env(ARRAY_HALO)

# Partition p holds the words of row parity p/2 and column parity p%2, so
# u_part0 is north-west, u_part1 north-east, u_part2 south-west and
# u_part3 south-east.
set places {0 {west north} 1 {east north} 2 {west south} 3 {east south}}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trm_part"} continue
    if {![regexp {^u_part([0-3])$} [$inst getName] -> index]} {
        utl::error FLW 20 "partition [$inst getName] has no place in the array"
    }
    dict set partitions $index $inst
}
if {[dict size $partitions] != 4} {
    utl::error FLW 21 "found [dict size $partitions] partitions, expected 4"
}

set master [[dict get $partitions 0] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Array outline
# ----------------------------------------------------------------------------
set array_x0 [expr {$core_x0 + $::env(INGRESS_WIDTH) + $halo}]
set array_x1 [expr {$array_x0 + 2 * $width + $::env(CHANNEL_X)}]
set array_y0 [expr {$core_y0 + $::env(MARGIN_SOUTH)}]
set array_y1 [expr {$array_y0 + 2 * $height + $::env(CHANNEL_Y)}]

set egress_x0 [expr {$array_x1 + $halo}]
if {abs($egress_x0 + $::env(EGRESS_WIDTH) - $core_x1) > 0.005 ||
    abs($array_y1 + $::env(MARGIN_NORTH) - $core_y1) > 0.005} {
    utl::error FLW 22 "core does not fit a partition of $width x $height um"
}

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------
# Requests enter every partition's west edge and responses leave its east
# edge. The north row is mirrored (MX), so that the test pins of every
# partition face the margin on its own side of the array, where repeaters
# can stand.
dict for {index inst} $partitions {
    lassign [dict get $places $index] column row
    set x [expr {$column eq "west" ? $array_x0 : $array_x1 - $width}]
    set y [expr {$row eq "south" ? $array_y0 : $array_y1 - $height}]
    set orient [expr {$row eq "south" ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "partition $index: [$inst getName] at $x $y $orient"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Channels and the halos beside the strips carry only routing. The margins
# north and south of the array keep a few rows for the repeaters of the
# nets that cross it; they are closed to placement until those repeaters
# are in.
set channel_x0 [expr {$array_x0 + $width}]
set channel_x1 [expr {$array_x1 - $width}]
set channel_y0 [expr {$array_y0 + $height}]
set channel_y1 [expr {$array_y1 - $height}]

set keepouts [list \
    west_halo          [list [expr {$array_x0 - $halo}] $core_y0 $array_x0 $core_y1] \
    east_halo          [list $array_x1 $core_y0 $egress_x0 $core_y1] \
    south_margin       [list $array_x0 $core_y0 $array_x1 $array_y0] \
    north_margin       [list $array_x0 $array_y1 $array_x1 $core_y1] \
    vertical_channel   [list $channel_x0 $array_y0 $channel_x1 $array_y1] \
    horizontal_channel [list $array_x0 $channel_y0 $array_x1 $channel_y1]]
dict for {name region} $keepouts {
    create_blockage -region $region
    puts "keep-out $name: $region"
}

# The rows under the array go as well, so that no rail or grid via is
# built in the channels. A margin keeps its rows beyond a channel's width
# from the partitions, which leaves their pins room for access.
cut_rows -halo_width_x $halo -halo_width_y $::env(CHANNEL_Y)

# ----------------------------------------------------------------------------
# Registers between the strips
# ----------------------------------------------------------------------------
# A register between the strips has one net across the array whichever
# strip holds it, so placement by wire length may put it on the far side
# and pull its logic after it. Each is fenced at the mouth of the
# horizontal channel on its own side, where the crossing wires leave the
# strip: the _west registers at the ingress strip's east edge and the _east
# registers at the egress strip's west edge. Each fence is 19.20 um wide and
# tall enough to hold its registers at half density.
set fence_width 19.20
set channel_mid [expr {($channel_y0 + $channel_y1) / 2}]
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set fences [dict create west [list [expr {$array_x0 - $halo - $fence_width}] [expr {$array_x0 - $halo}]] \
                        east [list $egress_x0 [expr {$egress_x0 + $fence_width}]]]
dict for {side span} $fences {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp "^\[a-z_\]+_${side}(\\\[\[0-9\]+\\\])*\\\$" $name]} continue
        if {[$inst findITerm CLK] eq "NULL"} continue
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {[llength $members] == 0} {
        utl::error FLW 23 "no register between the strips ends in _$side"
    }
    set rows [expr {int(ceil(2.0 * $area / $fence_width / $row_height / 2.0))}]
    set y0 [expr {$channel_mid - $rows * $row_height}]
    set y1 [expr {$channel_mid + $rows * $row_height}]
    lassign $span x0 x1
    set region [odb::dbRegion_create $block crossing_$side]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region crossing_$side]
    foreach inst $members { $group addInst $inst }
    puts [format "fence crossing_%s: %d registers, %.0f um2, %.2f %.2f %.2f %.2f" \
        $side [llength $members] $area $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Memory test sequencer
# ----------------------------------------------------------------------------
# Between the west partitions' request pins every vertical track of the
# ingress strip is needed by the request buses, which must run there. The
# memory test sequencer has no bus to them, so it stands at the south end
# of the strip, above its ports, and its nets to the north partitions
# cross the array from the south margin. The region spans the strip and
# holds the module at half density. Synthesis leaves the module's name on
# its registers alone, so its logic is found as the cells whose nets reach
# registers of u_bist and of no other module.
set named {}
foreach inst [$block getInsts] {
    if {[string match u_bist.* [string map {\\ {}} [$inst getName]]]} { dict set named $inst 1 }
}
if {[dict size $named] == 0} {
    utl::error FLW 24 "no register of the memory test sequencer u_bist"
}
set members [dict keys $named]
foreach inst [$block getInsts] {
    if {[dict exists $named $inst] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
    set own 0
    set other 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] >= 50} continue
        foreach neighbour [$net getITerms] {
            set cell [$neighbour getInst]
            if {$cell eq $inst || [$cell findITerm CLK] eq "NULL"} continue
            if {[dict exists $named $cell]} { incr own } else { incr other }
        }
    }
    if {$own && !$other} { lappend members $inst }
}

set area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set x0 $core_x0
set x1 [expr {$array_x0 - $halo}]
set y0 $core_y0
set y1 [expr {$core_y0 + int(ceil(2.0 * $area / ($x1 - $x0) / $row_height)) * $row_height}]
set region [odb::dbRegion_create $block memory_test]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region memory_test]
foreach inst $members { $group addInst $inst }
puts [format "region memory_test: %d cells, %.0f um2, %.2f %.2f %.2f %.2f" [llength $members] $area $x0 $y0 $x1 $y1]

