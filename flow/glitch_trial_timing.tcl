# ============================================================================
# glitch_trial_timing.tcl
# Table timing through the nets of a glitch trial
# ============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(TIMING_CORNER)
set mode     $::env(TIMING_MODE)
set cells    [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set delay    [dict get {slow max fast min} $corner]
set check    [dict get {slow setup fast hold} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Nets of the trial
# ----------------------------------------------------------------------------
# The victims with every net that the trial changed, and the changed nets
# alone, whose edges the trial moved. The baseline changes none.
proc read_names {path} {
    set names {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {$line ne ""} { lappend names $line }
    }
    close $file
    return $names
}

proc find_nets {names} {
    set nets [get_nets -quiet [lmap name $names { string map {[ \\[ ] \\]} $name }]]
    if {[llength $nets] != [llength $names]} {
        error "[llength $names] nets listed, [llength $nets] found"
    }
    return $nets
}

set names [read_names $::env(TIMING_NETS)]
set nets [find_nets $names]
set changed [read_names $::env(TIMING_CHANGED)]

# ----------------------------------------------------------------------------
# Slack and slew
# ----------------------------------------------------------------------------
set worst [sta::worst_slack -$delay]
set failing [sta::endpoint_violation_count $delay]
set paths [find_timing_paths -through $nets -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
set through [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]

# Clock nets among the victims are left out of the slew figures.
proc slowest_edge {names} {
    set block [ord::get_db_block]
    set slowest 0.0
    set slowest_net -
    foreach name $names {
        if {[[$block findNet $name] getSigType] eq "CLOCK"} continue
        foreach pin [get_pins -quiet -of_objects [find_nets [list $name]]] {
            foreach property {slew_max_rise slew_max_fall} {
                set value [get_property $pin $property]
                if {[string is double -strict $value] && $value > $slowest} {
                    set slowest $value
                    set slowest_net $name
                }
            }
        }
    }
    if {$slowest_net eq "-"} { return none }
    return [format "%.3f ns on %s" $slowest $slowest_net]
}

set summary [format "timing %-5s %-4s %-5s worst %7.3f ns (%d failing), through the victims %s ns;\
    slowest data edge %s, of the changed nets %s; slew slack %.3f ns (%d violations)" \
    $mode $corner $check $worst $failing $through [slowest_edge $names] [slowest_edge $changed] \
    [sta::max_slew_check_slack] [sta::max_slew_violation_count]]
puts $summary
set report $::env(TIMING_REPORT)
set file [open $report w]
puts $file $summary
close $file
report_checks -through $nets -path_delay $delay -fields {slew cap input_pins fanout} -digits 3 >> $report
report_check_types -max_slew -violators -digits 3 >> $report
