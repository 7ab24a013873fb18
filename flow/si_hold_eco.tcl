# ============================================================================
# si_hold_eco.tcl
# Delay cells for crosstalk-aware hold on a routed level
# ============================================================================

set platform $::env(PLATFORM_DIR)
set report   $::env(ECO_REPORT)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library $::env(ECO_LIBS) {
    read_liberty $library
}
read_db $::env(ECO_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc note {line} {
    global report
    puts "eco: $line"
    set file [open $report a]
    puts $file $line
    close $file
}
file delete $report

# ----------------------------------------------------------------------------
# Endpoints and their cells
# ----------------------------------------------------------------------------
# Each line of the endpoint files is a pin and its crosstalk-aware hold
# slack at the fast corner, one file a mode. A pin takes its worst slack.
set slacks [dict create]
foreach path $::env(ENDPOINTS) {
    set file [open $path]
    while {[gets $file line] >= 0} {
        lassign $line pin slack
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    close $file
}
if {[dict size $slacks] == 0} {
    error "no endpoints in $::env(ENDPOINTS)"
}

# The cell is the shortest delay cell whose gain covers the miss and
# 0.03 ns more. Under the early-edge crosstalk reading a delay cell gains
# far less than its table delay, because its own short output net is
# hastened too: a first round on release 1.3 gained 0.011, 0.048 and
# 0.152 ns on average with the three cells (0.12, 0.16 and 0.29 ns by the
# tables). A pin still short after a round takes a further cell ahead of
# it in the next.
proc delay_cell {slack} {
    set need [expr {0.03 - $slack}]
    if {$need <= 0.04} { return sg13g2_dlygate4sd2_1 }
    return sg13g2_dlygate4sd3_1
}

# ----------------------------------------------------------------------------
# Resizing and insertion
# ----------------------------------------------------------------------------
# Every start cell keeps its place; the new cells are legalized alone.
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers

# The top's global routing capacity is not kept in the database.
if {[info exists ::env(ECO_FASTROUTE)] && $::env(ECO_FASTROUTE) ne ""} {
    source $::env(ECO_FASTROUTE)
}
global_route -start_incremental

# A pin behind a hold cell gets that cell, or the hold cell ahead of it,
# resized to a longer delay cell in its place where the row has room,
# rather than a further cell in series. A delay cell behind two hold cells
# would add a level to the chain, against the limit of four levels of the
# Specification, section 7.2.
set delay_rank {
    sg13g2_buf_1 0 sg13g2_buf_2 0 sg13g2_buf_4 0
    sg13g2_dlygate4sd1_1 1 sg13g2_dlygate4sd2_1 2 sg13g2_dlygate4sd3_1 3
}

proc hold_driver {iterm} {
    hold_net_driver [$iterm getNet]
}

proc hold_net_driver {net} {
    global delay_rank
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(hold[0-9]+|si_hold_[0-9]+_[0-9]+)$} [$inst getName]]} { return "" }
    if {![dict exists $delay_rank [[$inst getMaster] getName]]} { return "" }
    return $inst
}

proc fits_in_place {inst master} {
    global block
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    if {$x1 > [[$block getCoreArea] xMax]} { return 0 }
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            return 0
        }
    }
    foreach blockage [$block getBlockages] {
        set other_box [$blockage getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            return 0
        }
    }
    return 1
}

# Hold cells ahead of each failing pin, nearest first
set chains [dict create]
foreach pin [dict keys $slacks] {
    set slash [string last / $pin]
    if {$slash < 0} {
        # an output port of the level
        set port [$block findBTerm $pin]
        if {$port eq "NULL"} { error "port $pin not found" }
        set nearest [hold_net_driver [$port getNet]]
    } else {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "instance of $pin not found" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { error "pin $pin not found" }
        set nearest [hold_driver $iterm]
    }
    set chain {}
    if {$nearest ne ""} {
        lappend chain $nearest
        set next [hold_driver [$nearest findITerm A]]
        if {$next ne ""} { lappend chain $next }
    }
    dict set chains $pin $chain
}

# Worst pins first; the longest delay cell that the pin needs and the row
# takes
set resized {}
foreach pin [lsort -command {apply {{a b} {
        expr {[dict get $::slacks $a] < [dict get $::slacks $b] ? -1 : 1}}}} [dict keys $slacks]] {
    set chain [dict get $chains $pin]
    if {$chain eq ""} continue
    if {[llength [lmap inst $chain { expr {[lsearch -exact $resized [$inst getName]] < 0 ? [continue] : $inst} }]]} continue
    set slack [dict get $slacks $pin]
    set wanted [expr {[delay_cell $slack] eq "sg13g2_dlygate4sd3_1" ? {3 2} : {2 3}}]
    set done 0
    foreach inst $chain {
        set master [[$inst getMaster] getName]
        foreach rank $wanted {
            if {$rank <= [dict get $delay_rank $master]} continue
            set target [lindex {"" sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} $rank]
            set target_master [[ord::get_db] findMaster $target]
            if {![fits_in_place $inst $target_master]} continue
            $inst swapMaster $target_master
            lappend resized [$inst getName]
            note [format "%-16s %-22s %8.4f  %-24s resized-from-%s" [$inst getName] $target $slack $pin [string map {sg13g2_ ""} $master]]
            set done 1
            break
        }
        if {$done} break
    }
    if {!$done} {
        note [format "# %s: no room to resize %s (%.4f ns)" $pin [lmap inst $chain {$inst getName}] $slack]
    }
}

# Pins behind a resized cell are left to the next round.
set resized_pins [dict create]
dict for {pin chain} $chains {
    foreach inst $chain {
        if {[lsearch -exact $resized [$inst getName]] >= 0} { dict set resized_pins $pin 1 }
    }
}

# Other pins get a delay cell of their own.
set added {}
set index 0
foreach pin [lsort [dict keys $slacks]] {
    if {[dict exists $resized_pins $pin]} continue
    set slack [dict get $slacks $pin]
    set cell [delay_cell $slack]
    set slash [string last / $pin]
    if {$slash < 0} { error "port $pin has no hold cell ahead of it with room to grow" }
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term_name [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "instance $inst_name of $pin not found" }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} { error "pin $pin not found" }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "$pin has no shape" }

    # A quarter of the way to the driver: at the pins, the cells crowded the
    # band under the SRAMs' pin rows, and the incremental global route ended
    # 43 tracks over there against 33. Halfway it ended 30 over, but a delay
    # cell's weak output then reached an SRAM input over a long wire in
    # 0.72 ns, against the macro's limit of 0.595 ns.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found driver_x driver_y
        if {$found} {
            set x [expr {$x + 0.25 * ($driver_x - $x)}]
            set y [expr {$y + 0.25 * ($driver_y - $y)}]
        }
    }

    incr index
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name si_hold_$::env(ECO_ROUND)_$index -net_name si_hold_net_$::env(ECO_ROUND)_$index]
    set name [get_full_name $buffer]
    lappend added $name
    note [format "%-16s %-22s %8.4f  %-24s %s" $name $cell $slack $pin [$net getName]]
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $start $name] 2]
    }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set touched [dict create]
foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "# [llength $added] delay cells, [llength $resized] hold cells resized, [dict size $touched] nets routed again"

global_route -end_incremental {*}[expr {[info exists ::env(ECO_CONGESTION)] ? [list -congestion_report_file $::env(ECO_CONGESTION)] : {}}]
set top_layer $::env(ECO_TOP_LAYER)
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1

# New wires can break the antenna rule again.
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
}

# Fill cells alone: the decap cells break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set moved 0
set removed 0
set other_masters 0
dict for {name entry} $start {
    if {[string match FILLER_* $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getLocation] ne [lindex $entry 0]} {
        incr moved
    } elseif {[[$inst getMaster] getName] ne [lindex $entry 1] && [lsearch -exact $resized $name] < 0} {
        incr other_masters
    }
}
note "# cells added [llength $added], resized [llength $resized], moved $moved, removed $removed,\
 other masters changed $other_masters (fill cells aside)"
if {$moved || $removed || $other_masters} { error "the ECO moved, removed or resized cells of the start beyond its list" }

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
