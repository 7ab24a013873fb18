# ============================================================================
# study_timing.tcl
# Setup and hold of one top stage
# ============================================================================

set platform $::env(PLATFORM_DIR)
set views    $::env(PART_VIEW_DIR)
set report   $::env(REPORT)

# ----------------------------------------------------------------------------
# Corner, database and constraints
# ----------------------------------------------------------------------------
# One corner a session, setup at the slow one and hold at the fast one.
# With both corners loaded the partition's views are timed wrongly, as when
# they are written.
set corner $::env(CORNER)
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
read_liberty $platform/lib/$cell_lib.lib
read_liberty $views/trm_part_$corner.lib
read_db $::env(STAGE_ODB)
source $platform/setRC.tcl

# The shift enable is held low, as in the functional mode of sign-off.
set clocked [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$clocked} { set ::clock_tree_built 1 }
read_sdc $::env(STAGE_SDC)
if {$clocked} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Wires are estimated from placement before global routing and extracted
# once the layout is routed. In between, the stage is routed again with
# the flow's layers and derating, because the estimate cannot be taken
# from a guide file.
switch $::env(PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        source [file join [file dirname [info script]] fastroute.tcl]
        source [file join [file dirname [info script]] .. trm_top long_nets.tcl]
        global_route -congestion_iterations 30
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
}

# ----------------------------------------------------------------------------
# Summary and paths
# ----------------------------------------------------------------------------
set check [dict get {slow max fast min} $corner]
set line [format "study %-24s %-4s %s %.3f ns  tns %.2f ns  ends %d" $::env(STAGE_NAME) $corner \
    [dict get {max setup min hold} $check] [sta::worst_slack -$check] [sta::total_negative_slack -$check] \
    [sta::endpoint_violation_count $check]]
puts $line

set file [open $report w]
puts $file $line
close $file
report_checks -path_delay $check -digits 3 -fields {slew cap fanout} >> $report

set file [open $report a]
puts $file "\nWorst ends"
foreach path [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $file [format "%8.3f  %-50s  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
