# ============================================================================
# flat_scan_enable.tcl
# Shift enable timed as data into every scan flip-flop
# ============================================================================

# The partition's own shift constraints hold scan_en at 1, and its timing
# view has no arc from the pin, so neither level's sign-off times the
# enable's settle time before a capture edge inside a partition. Here both
# levels are linked flat under the top's shift constraints, which leave
# scan_en free, and every scan flip-flop's enable must be reached from the
# port and meet its setup check at the slow corner or its hold check at the
# fast one.
source [file join [file dirname [info script]] flat_load.tcl]

if {$mode ne "shift"} {
    flat_fail "the scan enable is timed in shift mode only, not $mode"
}
set port [get_ports -quiet scan_en]
if {$port eq ""} {
    flat_fail "no scan_en port"
}

# ----------------------------------------------------------------------------
# Scan flip-flops and the enable's end points
# ----------------------------------------------------------------------------
# Clock gates have an SCE pin too, their test enable, which test_mode drives
set enables {}
foreach pin [get_pins -hierarchical -quiet */SCE] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend enables $pin
    }
}
if {[llength $enables] == 0} {
    flat_fail "no scan flip-flop enable (SCE) found"
}
set per_level [dict create]
foreach pin $enables {
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_part[0-3])/} $name -> instance] ? $instance : "top"}]
    dict incr per_level $level
}

set reached [dict create]
foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
}
set missing {}
foreach pin $enables {
    if {![dict exists $reached [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
    }
}
if {[llength $missing]} {
    puts [join [lrange $missing 0 19] "\n"]
    flat_fail "[llength $missing] of [llength $enables] scan enables not reached from scan_en"
}

# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one
# ----------------------------------------------------------------------------
set check [expr {$corner eq "fast" ? "min" : "max"}]
set paths [find_timing_paths -from $port -to $enables -path_delay $check \
               -group_path_count [expr {[llength $enables] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed [dict create]
set worst ""
foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        flat_fail "a path from scan_en has no slack"
    }
    dict set timed [get_full_name [get_property $path endpoint]] 1
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {[dict size $timed] != [llength $enables]} {
    set untimed [lmap pin $enables { expr {[dict exists $timed [get_full_name $pin]] ? [continue] : [get_full_name $pin]} }]
    puts [join [lrange $untimed 0 19] "\n"]
    flat_fail "[expr {[llength $enables] - [dict size $timed]}] of [llength $enables] scan enables have no $check path from scan_en"
}

set levels [join [lmap {level count} $per_level { format "%s %d" $level $count }] ", "]
set kind [expr {$check eq "max" ? "setup" : "hold"}]
set summary [format "scan enable %s %s: %d enables (%s), worst %s %.3f ns" \
    $mode $corner [llength $enables] $levels $kind $worst]
puts $summary

set report [flat_env REPORT]
file mkdir [file dirname $report]
set file [open $report w]
puts $file $summary
close $file
report_checks -from $port -to $enables -path_delay $check -group_path_count 5 -digits 3 >> $report

if {$worst < 0} {
    report_checks -from $port -to $enables -path_delay $check -digits 3
    flat_fail "scan enable $kind slack $worst ns at $corner"
}
puts "SCAN ENABLE PASS: $mode $corner"
