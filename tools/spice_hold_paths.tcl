# ============================================================================
# spice_hold_paths.tcl
# Worst crosstalk-aware hold paths, read with and without crosstalk
# ============================================================================

proc paths_fail {message} {
    puts "SPICE PATHS FAILED: $message"
    exit 1
}

proc paths_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        paths_fail "$name is not set"
    }
    return $::env($name)
}

proc paths_file {name} {
    set path [paths_env $name]
    if {![file isfile $path]} {
        paths_fail "$name: $path not found"
    }
    return $path
}

# Prefixed names, since the flat loader sets count, mode and corner of its own
set paths_level [paths_env SPICE_LEVEL]
set paths_mode  [paths_env SPICE_MODE]
set paths_count [paths_env SPICE_COUNT]
set paths_out   [paths_env OUT]

# ----------------------------------------------------------------------------
# Design, parasitics with their coupling, constraints
# ----------------------------------------------------------------------------
if {$paths_level eq "flat"} {
    # The flat loader writes its joined boundary nets beside REPORT.
    set ::env(REPORT) $paths_out
    set ::env(FLAT_CORNER) fast
    set ::env(FLAT_MODE) $paths_mode
    set ::env(FLAT_COUPLING) 1
    source [file join [file dirname [info script]] .. scripts flat_load.tcl]
} else {
    set platform [paths_env PLATFORM_DIR]
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
    if {$paths_level eq "top"} {
        read_liberty [paths_file PART_LIB]
    }
    # A routed database, or a DEF with the kit's LEFs
    if {[info exists ::env(STAGE_DEF)] && $::env(STAGE_DEF) ne ""} {
        foreach lef [paths_env LEFS] {
            read_lef $lef
        }
        read_def [paths_file STAGE_DEF]
    } else {
        read_db [paths_file STAGE_ODB]
    }
    read_spef -keep_capacitive_coupling [paths_file SPEF]
    set ::clock_tree_built 1
    read_sdc [paths_file SDC]
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set fields {slew cap input_pins nets fanout}
set crosstalk {-share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0}
set tables    {-share 1 -early 1 -coupling 1 -stacks 0 -ports 0 -pins 0}

# Edge of each pin of a full report, by pin name
proc pin_edges {text} {
    set edges [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {\s([\^v])\s+(\S+)\s+\(} $line -> edge pin]} {
            dict set edges $pin $edge
        }
    }
    return $edges
}

# The same path, pin by pin and edge by edge, as a report_checks argument list
proc same_path {points edges} {
    set arguments {}
    set last [expr {[llength $points] - 1}]
    set index -1
    foreach point $points {
        incr index
        set pin [get_full_name [get_property $point pin]]
        if {![dict exists $edges $pin]} {
            paths_fail "no edge of $pin in the report"
        }
        set edge [expr {[dict get $edges $pin] eq "^" ? "rise" : "fall"}]
        set where [expr {$index == 0 ? "from" : ($index == $last ? "to" : "through")}]
        lappend arguments -${edge}_$where $pin
    }
    return $arguments
}

set_signoff_aim {*}$crosstalk
set chosen {}
foreach path [lrange [find_timing_paths -path_delay min -group_path_count $paths_count -endpoint_path_count 1 \
        -sort_by_slack] 0 [expr {$paths_count - 1}]] {
    lappend chosen [list worst $path]
}

# The worst path from a hold cell of the ECO into an SRAM pin
if {[info exists ::env(SPICE_HOLD_CELLS)] && $::env(SPICE_HOLD_CELLS) ne ""} {
    set pins [get_pins -quiet $::env(SPICE_HOLD_CELLS)]
    if {[llength $pins] == 0} {
        paths_fail "no pins match $::env(SPICE_HOLD_CELLS)"
    }
    set found ""
    foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 200 -endpoint_path_count 1 \
            -sort_by_slack] {
        if {[string match "*u_macro/*" [get_full_name [get_property $path endpoint]]]} {
            set found $path
            break
        }
    }
    if {$found eq ""} {
        paths_fail "no path from $::env(SPICE_HOLD_CELLS) into an SRAM pin"
    }
    lappend chosen [list hold_cell $found]
}

file mkdir [file dirname $paths_out]
set file [open $paths_out w]
puts $file "spice paths $paths_level $paths_mode fast"
set number 0
foreach entry $chosen {
    lassign $entry kind path
    incr number
    set points [get_property $path points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property $path endpoint]]

    set_signoff_aim {*}$crosstalk
    with_output_to_variable text {
        report_checks -path_delay min -from [get_property [lindex $points 0] pin] \
            -to [get_property [lindex $points end] pin] -fields $fields -digits 4
    }
    set arguments [same_path $points [pin_edges $text]]
    with_output_to_variable coupled { report_checks -path_delay min {*}$arguments -fields $fields -digits 4 }
    set_signoff_aim {*}$tables
    with_output_to_variable plain { report_checks -path_delay min {*}$arguments -fields $fields -digits 4 }

    puts $file "path $number $kind $paths_level $paths_mode [format %.4f [get_property $path slack]] $start -> $end"
    puts $file "reading crosstalk"
    puts $file $coupled
    puts $file "reading tables"
    puts $file $plain
    puts $file "end path $number"
    puts [format "spice paths %s %s: %d %s %.4f %s -> %s" $paths_level $paths_mode $number $kind \
        [get_property $path slack] $start $end]
}
close $file
if {$number == 0} {
    paths_fail "no hold path found"
}
