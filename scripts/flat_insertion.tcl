# ============================================================================
# flat_insertion.tcl
# Insertion of both clocks through both levels, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set limit [flat_env LIMIT_NS]
if {![string is double -strict $limit] || $limit <= 0} {
    flat_fail "LIMIT_NS '$limit' is not a delay in ns"
}
set clocks {clk_core clk_disp}
set macros_per_partition [expr {[info exists ::env(MACROS_PER_PARTITION)] ? $::env(MACROS_PER_PARTITION) : 4}]

foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        flat_fail "$clock is not defined in $sdc"
    }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] register
}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach name {A_CLK A_BIST_CLK} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin eq ""} {
            flat_fail "[get_full_name $cell] has no pin $name"
        }
        dict set sinks [get_full_name $pin] macro
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The late arrival of the rising edge, with the SDC's derates, is taken as
# the insertion delay. It is read per clock from report_arrival, because
# the pin's arrival_max_rise is the latest over every clock on the pin.
proc rising_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set arrival ""
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} [string trim $line] -> edge_clock early late] && $edge_clock eq $clock} {
            set arrival $late
        }
    }
    if {![string is double -strict $arrival] || $arrival > 1e6} {
        flat_fail "[get_full_name $pin] has no rising arrival of $clock"
    }
    return $arrival
}

set groups    [dict create]
set counts    [dict create]
set unclocked {}
set shared    0
foreach {name kind} $sinks {
    set pin [get_pins $name]
    set pin_clocks [lmap item [get_property $pin clocks] { get_name $item }]
    set level top
    regexp {^(u_part\d+)/} $name -> level
    if {$level ne "top" && [lsearch -exact $pin_clocks clk_core] < 0} {
        flat_fail "$name has no arrival of clk_core"
    }

    set measured 0
    foreach clock $clocks {
        if {[lsearch -exact $pin_clocks $clock] < 0} {
            continue
        }
        set group [expr {$level eq "top" ? "top $kind" : "partition $kind"}]
        dict lappend groups [list $clock $group] [list [rising_arrival $pin $clock] $name]
        dict incr counts "$clock $level $kind"
        incr measured
    }
    if {$measured == 0} {
        lappend unclocked $name
    } elseif {$measured > 1} {
        incr shared
    }
}

# A register or macro on neither clock would escape the limit
if {[llength $unclocked] > 0} {
    puts [join [lrange [lsort $unclocked] 0 19] "\n"]
    flat_fail "[llength $unclocked] clock pins carry neither [join $clocks " nor "], first [lindex [lsort $unclocked] 0]"
}

foreach instance $partitions {
    set registers [expr {[dict exists $counts "clk_core $instance register"] ? [dict get $counts "clk_core $instance register"] : 0}]
    set pins [expr {[dict exists $counts "clk_core $instance macro"] ? [dict get $counts "clk_core $instance macro"] : 0}]
    if {$registers == 0 || $pins != 2 * $macros_per_partition} {
        flat_fail "$instance has $registers register and $pins macro clock pins on clk_core"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [flat_env REPORT]
file mkdir [file dirname $report]
set file [open $report w]
set line [format "insertion %-4s %d register and macro clock pins, %d on both clocks" $corner [dict size $sinks] $shared]
puts $line
puts $file $line

set failures {}
set summary  {}
foreach clock $clocks {
    set keys [lsort [lsearch -all -inline -exact -index 0 [dict keys $groups] $clock]]
    if {[llength $keys] == 0} {
        close $file
        flat_fail "$clock reaches no register or macro clock pin"
    }
    set all_items {}
    foreach key $keys {
        set group [lindex $key 1]
        set items [lsort -real -index 0 [dict get $groups $key]]
        set values [lmap item $items { lindex $item 0 }]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "insertion %-4s %-8s %-18s %6d pins  min %6.3f  mean %6.3f  max %6.3f ns  %s" \
            $corner $clock $group [llength $values] [lindex $values 0] $mean [lindex $values end] [lindex $items end 1]]
        puts $line
        puts $file $line
        lappend all_items {*}$items
    }

    set all_items [lsort -real -index 0 $all_items]
    set best [lindex $all_items 0 0]
    lassign [lindex $all_items end] worst worst_pin
    set verdict [expr {$worst > $limit ? "exceeds" : "within"}]
    set line [format "insertion %-4s %-8s worst %6.3f ns  best %6.3f ns  %6d pins  %s %.3f ns  %s" \
        $corner $clock $worst $best [llength $all_items] $verdict $limit $worst_pin]
    puts $line
    puts $file $line
    if {$worst > $limit} {
        lappend failures [format "%s insertion %.3f ns at %s exceeds %.3f ns (%s)" $clock $worst $corner $limit $worst_pin]
    }
    lappend summary [format "%s %.3f ns" $clock $worst]
}
close $file

if {[llength $failures] > 0} {
    flat_fail [join $failures ", "]
}
puts [format "CLOCK INSERTION PASS: %s, %s within %.3f ns" $corner [join $summary ", "] $limit]
