# ============================================================================
# flat_timing.tcl
# Setup and hold across both levels, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at a level's registers,
# and linked flat that mean takes in every partition register, about 0.9 ns
# deeper than the top's own. Paths from and to ports are therefore judged by
# each level's sign-off, and here only listed. The check covers paths
# between registers and macros, across both levels.
proc is_port {pin} {
    expr {[string first "/" [get_full_name $pin]] < 0}
}

proc internal_slack {check} {
    set worst ""
    set failing 0
    set ports ""
    set paths [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            flat_fail "a $check path has no slack"
        }
        if {[is_port [get_property $path startpoint]] || [is_port [get_property $path endpoint]]} {
            if {$ports eq ""} {
                set ports $slack
            }
            continue
        }
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
        }
    }
    if {$worst eq ""} {
        flat_fail "no $check path between registers among the [llength $paths] worst"
    }
    return [list $worst $failing [expr {$ports eq "" ? "none" : [format %.3f $ports]}]]
}

lassign [internal_slack max] setup setup_failing setup_ports
lassign [internal_slack min] hold hold_failing hold_ports
set summary [format "flat %-5s %-4s setup %7.3f ns (%d failing)  hold %7.3f ns (%d failing)  ports: setup %s, hold %s ns" \
    $mode $corner $setup $setup_failing $hold $hold_failing $setup_ports $hold_ports]
puts $summary

set report [flat_env REPORT]
file mkdir [file dirname $report]
set file [open $report w]
puts $file $summary
close $file
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report

if {$setup < 0 || $hold < 0} {
    report_checks -path_delay [expr {$setup < 0 ? "max" : "min"}] -from [all_registers -clock_pins] -digits 3
    flat_fail "negative slack in $mode at $corner"
}
puts "FLAT TIMING PASS: $mode $corner"
