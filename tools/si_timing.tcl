# ============================================================================
# si_timing.tcl
# Crosstalk-aware setup or hold of one level, or flat
# ============================================================================

proc si_fail {message} {
    puts "SI TIMING FAILED: $message"
    exit 1
}

proc si_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        si_fail "$name is not set"
    }
    return $::env($name)
}

proc si_file {name} {
    set path [si_env $name]
    if {![file isfile $path]} {
        si_fail "$name: $path not found"
    }
    return $path
}

set si_level [si_env SI_LEVEL]
set corner [si_env SI_CORNER]
set mode   [si_env SI_MODE]
set check  [dict get {slow setup fast hold typ setup} $corner]
set report [si_env REPORT]
set delay  [dict get {setup max hold min} $check]

# ----------------------------------------------------------------------------
# Design, parasitics with their coupling, constraints
# ----------------------------------------------------------------------------
if {$si_level eq "flat"} {
    # The flat loader reads both levels and joins them at the partitions'
    # pins, keeping the coupling capacitances of every SPEF.
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_COUPLING) 1
    source [file join [file dirname [info script]] .. scripts flat_load.tcl]
} else {
    set platform [si_env PLATFORM_DIR]
    set cells  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set memory [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memory.lib
    if {$si_level eq "top"} {
        read_liberty [si_file PART_LIB]
    }
    read_db [si_file STAGE_ODB]
    read_spef -keep_capacitive_coupling [si_file SPEF]
    set ::clock_tree_built 1
    read_sdc [si_file SDC]
    set_propagated_clock [all_clocks]
}

with_output_to_variable couplings { report_net_couplings -digits 1 }
if {![regexp {coupled ([0-9.]+)} $couplings -> coupled] || $coupled <= 0} {
    si_fail "no coupling capacitance was read ([string trim $couplings])"
}

# ----------------------------------------------------------------------------
# Timing by the tables, then with crosstalk
# ----------------------------------------------------------------------------
# Sign-off times by the tables alone: share and early factors of 1, no
# stacking, pin or port terms. Only the coupling term differs between the two
# readings, so their difference is crosstalk alone.
proc worst {delay} {
    set value [worst_slack -$delay]
    if {![string is double -strict $value]} {
        si_fail "no $delay slack"
    }
    return $value
}

proc failing {delay} {
    llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-6]
}

set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -ports 0 -pins 0
set tables [worst $delay]
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
set crosstalk [worst $delay]
set count [failing $delay]

set summary [format "si %-4s %-5s %-4s %-5s tables %7.3f ns  crosstalk %7.3f ns  (%d failing)  coupled %s fF" \
    $si_level $mode $corner $check $tables $crosstalk $count $coupled]
file mkdir [file dirname $report]
set file [open $report w]
puts $file $summary
close $file
report_checks -path_delay $delay -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay $delay -fields {slew cap input_pins nets fanout} -digits 3 >> $report

# Endpoints below a margin, for the ECO that mends them
if {[info exists ::env(SI_ENDPOINTS)] && $::env(SI_ENDPOINTS) ne ""} {
    set margin [expr {[info exists ::env(SI_ENDPOINT_MARGIN)] ? $::env(SI_ENDPOINT_MARGIN) : 0.0}]
    set file [open $::env(SI_ENDPOINTS) w]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$margin - 1e-6}]] {
        puts $file [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $file
}

if {[info exists ::env(SI_VICTIMS)] && $::env(SI_VICTIMS) ne ""} {
    report_net_couplings -digits 2 [get_nets $::env(SI_VICTIMS)] >> $report
}
puts $summary
if {$crosstalk < 0} {
    si_fail "$si_level $mode $corner $check slack [format %.3f $crosstalk] ns with crosstalk"
}
