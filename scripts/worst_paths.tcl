# ============================================================================
# worst_paths.tcl
# Worst setup or hold end points of one level
# ============================================================================

# Environment: PLATFORM_DIR, CORNER (slow, fast), CHECK (max, min), NETLIST,
# SPEF, SDC, TOP, BLOCK_LIB (the partition's view of the corner, top only),
# COUNT and REPORT.
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "WORST PATHS FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

# Libraries of the corner
set platform [need PLATFORM_DIR]
set corner   [need CORNER]
set cells    [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memory.lib
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
    read_liberty $::env(BLOCK_LIB)
}

# Netlist, parasitics and constraints
read_verilog [need NETLIST]
link_design [need TOP]
read_spef [need SPEF]
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
read_sdc [need SDC]
set_propagated_clock [all_clocks]

# End points
set check [need CHECK]
set count [need COUNT]
set report [need REPORT]
file mkdir [file dirname $report]
set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts "WORST PATHS FAIL: no $check path"
    exit 1
}
set file [open $report w]
puts $file [format "%-8s %-5s %-4s worst %d end points" [need TOP] $corner $check $count]
set index 0
foreach path [lrange $paths 0 [expr {$count - 1}]] {
    incr index
    puts $file [format "%2d %8.3f  %-60s -> %s" $index [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
report_checks -path_delay $check -group_path_count 1 -digits 3 >> $report
puts "worst paths: [llength $paths] $check paths of [need TOP] at $corner into $report"
