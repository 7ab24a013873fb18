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

# Ends that miss only flat
# The partition's view carries no crosstalk of its own wires, so an end of
# the top that the flat check reads under the margin is timed here with
# the top's cells and nets on its worst path slowed until its slack is the
# flat one. The repair then sizes that path as well.
#
# A derate on a cell takes the place of the factor by which the aim adds
# crosstalk to its delay, so a factor worked out from the slacks alone
# left such paths faster than before. The factor is searched instead,
# until the end's slack here is at most its flat one. A cell on the paths
# of several ends keeps the largest factor.
proc end_slack {end} {
    set worst ""
    foreach path [find_timing_paths -to $end -path_delay max] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc derate_path {cells nets factor} {
    global derated
    foreach cell $cells net $nets {
        set name [get_full_name $cell]
        set value [expr {[dict exists $derated $name] ? max([dict get $derated $name], $factor) : $factor}]
        set_timing_derate -late -cell_delay $value $cell
        set_timing_derate -late -net_delay $value $net
    }
}

set derated [dict create]
set flat_file [open $::env(FLAT_ENDPOINTS)]
while {[gets $flat_file line] >= 0} {
    lassign $line name flat_slack
    if {[string match u_part* $name]} {
        note [format "flat end %s at %.3f ns lies inside a partition and is left as it is" $name $flat_slack]
        continue
    }
    set end [get_ports -quiet $name]
    if {$end eq ""} { set end [get_pins -quiet $name] }
    if {$end eq ""} { error "flat end $name not found" }

    # An end in two path groups, as a display register behind both clocks,
    # has a path in each, and the worst one is taken.
    set path ""
    foreach candidate [find_timing_paths -to $end -path_delay max] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    if {$path eq ""} { error "flat end $name has no path" }
    set top_slack [get_property $path slack]
    set cells {}
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [string match u_part* [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "output"} {
            lappend cells [get_cells -of_objects $pin]
            lappend nets [get_nets -of_objects $pin]
        }
    }
    if {[llength $cells] == 0 || $top_slack <= $flat_slack} continue

    set low  1.0
    set high 3.0
    derate_path $cells $nets $high
    if {[end_slack $end] > $flat_slack} { error "flat end $name: a factor of $high leaves it above its flat slack" }
    for {set step 0} {$step < 16} {incr step} {
        set factor [expr {($low + $high) / 2}]
        derate_path $cells $nets $factor
        if {[end_slack $end] > $flat_slack} { set low $factor } else { set high $factor }
    }
    derate_path $cells $nets $high
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {![dict exists $derated $cell_name] || [dict get $derated $cell_name] < $high} {
            dict set derated $cell_name $high
        }
    }
    note [format "flat end %s: %.3f ns flat, %.3f ns here, %d cells slowed by %.3f to %.3f ns" \
        $name $flat_slack $top_slack [llength $cells] $high [end_slack $end]]
}
close $flat_file
note [format "with the flat ends: setup %.3f ns" [sta::worst_slack -max]]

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
# The margin covers the change of the sized nets' coupling once they are
# routed again, and the hold rounds after this stage.
set margin [expr {[info exists ::env(SETUP_ECO_MARGIN)] ? $::env(SETUP_ECO_MARGIN) : 0.05}]
repair_timing -setup -setup_margin $margin -sequence size -skip_last_gasp -verbose
if {[info exists ::env(TEST_ENABLE_SLEW)]} {
    source $::env(TEST_ENABLE_SLEW)
}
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
