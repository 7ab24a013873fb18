# ============================================================================
# flat_reset_crossing.tcl
# Each reset's arrival at the other domain's synchronizers
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set window [flat_env WINDOW_NS]
if {![string is double -strict $window] || $window < 0} {
    flat_fail "WINDOW_NS '$window' is not a delay in ns"
}

# A reset clears its domain's link handshakes and FIFO pointer through the
# registers' asynchronous clear, so those arcs are timed here.
set sta_preset_clear_arcs_enabled 1

#   reset       receiving clock  handshake first stages                    pointer first stages
set crossings {
    rst_core_n  clk_disp  {u_link_disp.u_ack_sync.stage1* u_link_disp.u_request_sync.stage1*}  {u_serializer.g_write_sync*.u_sync.stage1*}
    rst_disp_n  clk_core  {u_link_core.u_ack_sync.stage1* u_link_core.u_request_sync.stage1*}  {u_fifo_write.g_read_sync*.u_sync.stage1*}
}

proc latest_arrival {reset patterns} {
    set result {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] == 0} {
            flat_fail "no register matches $pattern"
        }
        foreach cell $cells {
            set pin [get_pins -quiet [get_full_name $cell]/D]
            if {$pin eq ""} {
                flat_fail "[get_full_name $cell] has no pin D"
            }
            set path [find_timing_paths -from [get_ports $reset] -to $pin -path_delay max]
            if {[llength $path] == 0} {
                flat_fail "$reset does not reach [get_full_name $pin]"
            }
            set arrival [get_property $path arrival]
            if {![string is double -strict $arrival]} {
                flat_fail "no arrival of $reset at [get_full_name $pin]"
            }
            lappend result [list $arrival [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $result]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Both sets change at the reset's assertion, and every arrival is at least
# zero, so they change less than the latest arrival apart. That must stay
# under one period of the receiving clock less the window, so that a
# handshake synchronizer an edge late still turns no later than the
# pointer's third stage.
set report [flat_env REPORT]
file mkdir [file dirname $report]
set file [open $report w]
set failed 0
foreach {reset clock handshakes pointers} $crossings {
    set period [get_property [get_clocks $clock] period]
    set bound [expr {$period - $window}]
    set handshake_arrivals [latest_arrival $reset $handshakes]
    set pointer_arrivals [latest_arrival $reset $pointers]
    foreach item [concat $handshake_arrivals $pointer_arrivals] {
        puts $file [format "%8.3f ns  %s" {*}$item]
    }
    lassign [lindex $handshake_arrivals end] handshake_latest handshake_pin
    lassign [lindex $pointer_arrivals end] pointer_latest pointer_pin
    set latest [expr {max($handshake_latest, $pointer_latest)}]
    set verdict [expr {$latest < $bound ? "within" : "exceeds"}]
    set line [format "reset crossing %-4s %s to %s: handshakes latest %.3f ns (%d pins), pointer latest %.3f ns (%d pins), %s %.3f ns" \
        $corner $reset $clock $handshake_latest [llength $handshake_arrivals] $pointer_latest \
        [llength $pointer_arrivals] $verdict $bound]
    puts $line
    puts $file $line
    if {$latest >= $bound} {
        set failed 1
    }
}
close $file

if {$failed} {
    puts "RESET CROSSING CHECK FAILED"
    exit 1
}
puts "RESET CROSSING CHECK PASSED"
