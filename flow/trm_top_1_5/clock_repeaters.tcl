# ============================================================================
# clock_repeaters.tcl
# Repeaters on long clock wires of the routed top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set views    $::env(PART_VIEW_DIR)
set report   $::env(ECO_REPORT)
set target   $::env(CLOCK_SLEW_TARGET)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $views/trm_part_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $views/trm_part_fast.lib
read_db $::env(ECO_IN)
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set file  [open $report w]

proc note {line} {
    global file
    puts "clock repeaters: $line"
    puts $file $line
}

proc load_slews {net} {
    set slews {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        lappend slews [list [get_property $pin slew_max] $iterm]
    }
    lsort -real -decreasing -index 0 $slews
}

proc center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

remove_fillers

# The routing capacity of global routing, which the database does not keep
source [file join [file dirname [info script]] .. trm_top_1_3 fastroute.tcl]
global_route -start_incremental
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ----------------------------------------------------------------------------
# Long wires behind the strongest buffer
# ----------------------------------------------------------------------------
# The tree builder can leave a buf_16 stage driving a branch across the
# die along a margin, whose far end switches over the clock limit at the
# slow corner on sign-off's extraction, and no stronger cell exists. The
# load with the slowest edge and the loads within 300 um of it take a new
# net from a buf_16 halfway between the driver and them. The target is the
# 0.20 ns at which release 1.3's ECO sizes clock buffers up on this
# extraction, which reads about 0.7 of the corner SPEFs' slew on such a
# wire.
set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set touched {}

# Release 1.3's ECO sizes clock buffers up to buf_8 only, so a buf_8 on
# such a wire is sized to buf_16 first, and takes a repeater below if its
# far end still switches over the target.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
        set slews [load_slews $net]
        if {[llength $slews] == 0 || [lindex $slews 0 0] <= $target} continue
        replace_cell [$inst getName] sg13g2_buf_16
        note [format "%s: %s buf_8 to buf_16, %.3f ns at %s before, %.3f ns after" [$net getName] [$inst getName] \
            [lindex $slews 0 0] [[[lindex $slews 0 1] getInst] getName] [lindex [load_slews $net] 0 0]]
        dict set touched [$net getName] $net
    }
}

set group_distance  [expr {300 * [$block getDbUnitsPerMicron]}]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_16"} continue
    set slews [load_slews $net]
    if {[llength $slews] == 0 || [lindex $slews 0 0] <= $target} continue

    lassign [center $driver] x0 y0
    lassign [center [lindex $slews 0 1]] xw yw
    set far {}
    set sum_x 0
    set sum_y 0
    foreach item $slews {
        lassign [center [lindex $item 1]] x y
        if {abs($x - $xw) + abs($y - $yw) <= $group_distance} {
            lappend far [lindex $item 1]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    set x1 [expr {$sum_x / [llength $far]}]
    set y1 [expr {$sum_y / [llength $far]}]

    set name clock_repeater_$count
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $out
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $out
    }
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $repeater setPlacementStatus PLACED
    dict set touched [$net getName] $net
    dict set touched [$out getName] $out
    note [format "%s: %s %.3f ns at %s, %d of %d loads behind %s" [$net getName] \
        [[$driver getInst] getName] [lindex $slews 0 0] [[[lindex $slews 0 1] getInst] getName] \
        [llength $far] [llength $slews] $name]
    incr count
}
note "$count repeaters"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

if {[check_antennas]} {
    repair_antennas sg13g2_antennanp
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
dict for {name net} $touched {
    set slews [load_slews $net]
    note [format "%s: worst load slew %.3f ns" $name [lindex $slews 0 0]]
}
note [format "setup %.3f ns  hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
close $file

write_db $::env(ECO_OUT)
