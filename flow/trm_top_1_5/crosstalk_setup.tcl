# ============================================================================
# crosstalk_setup.tcl
# Setup with crosstalk mended by sizing on the routed top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set views    $::env(PART_VIEW_DIR)
set report   $::env(ECO_REPORT)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/trm_part_slow.lib
read_db $::env(ECO_IN)
read_spef -keep_capacitive_coupling $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set file  [open $report w]

proc note {line} {
    global file
    puts "crosstalk setup: $line"
    puts $file $line
}

# The aim of the crosstalk-aware check: the tables with the coupling term
# alone, slow corner
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
note [format "before: setup %.3f ns with crosstalk" [sta::worst_slack -max]]

set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# The routing capacity of global routing, which the database does not keep
source [file join [file dirname [info script]] .. trm_top_1_3 fastroute.tcl]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------
# Weak drivers on long wires lose most to their neighbours, so the repair
# only sizes cells, and the clock tree stays as it is.
repair_timing -setup -setup_margin 0.05 -sequence size -skip_last_gasp -verbose
detailed_placement
check_placement -verbose

set touched [dict create]
set sized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $start $name] && [dict get $start $name] eq $now} continue
    if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [lindex $now 1]} {
        note [format "%-24s %s to %s" $name [lindex [dict get $start $name] 1] [lindex $now 1]]
        incr sized
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
note "$sized cells sized, [dict size $touched] nets routed again"
note [format "after sizing: setup %.3f ns with crosstalk, on the start's wires" [sta::worst_slack -max]]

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
close $file

write_db $::env(ECO_OUT)
