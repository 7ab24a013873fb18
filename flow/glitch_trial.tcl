# ============================================================================
# glitch_trial.tcl
# Glitch fixes tried on a copy of a routed level
# ============================================================================

set platform $::env(PLATFORM_DIR)
set kind     $::env(TRIAL_KIND)
set step     $::env(TRIAL_STEP)
set report   $::env(TRIAL_REPORT)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library $::env(TRIAL_LIBS) {
    read_liberty $library
}
read_db $::env(TRIAL_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc note {line} {
    global report
    puts "trial: $line"
    set file [open $report a]
    puts $file $line
    close $file
}

proc microns {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

# Cells of the start, fill cells aside
set start [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

proc check_start {} {
    global block start
    set moved 0
    set removed 0
    dict for {name entry} $start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
        } elseif {[$inst getLocation] ne [lindex $entry 0]} {
            incr moved
        }
    }
    if {$moved || $removed} {
        error "$moved cells of the start moved and $removed were removed"
    }
}

if {$step eq "edit"} {
    file delete $report

    # ------------------------------------------------------------------------
    # Victims
    # ------------------------------------------------------------------------
    # Net and worst aggressor, worst first
    set victims {}
    set aggressor [dict create]
    set file [open $::env(TRIAL_VICTIMS)]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 2} { error "$::env(TRIAL_VICTIMS): unparsed line '$line'" }
        lassign $line name worst
        if {[$block findNet $name] eq "NULL"} { error "victim $name is no net of the design" }
        lappend victims $name
        dict set aggressor $name $worst
    }
    close $file
    if {![llength $victims]} { error "no victims in $::env(TRIAL_VICTIMS)" }

    remove_fillers

    # ------------------------------------------------------------------------
    # Free sites
    # ------------------------------------------------------------------------
    # Rows, cells, blockages and fences
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
    }
    set occupied [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list $region [$region getRegionType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # A cell fits where a row holds its whole width, no other cell or
    # blockage overlaps it, it stays inside its own region and out of every
    # other fence.
    proc fits {inst width} {
        global rows occupied blocked fences
        lassign [$inst getLocation] x0 y0
        set x1 [expr {$x0 + $width}]
        set y1 [expr {$y0 + [[$inst getMaster] getHeight]}]
        set held 0
        foreach row $rows {
            lassign $row row_y row_x0 row_x1
            if {$row_y == $y0 && $row_x0 <= $x0 && $x1 <= $row_x1} { set held 1 }
        }
        if {!$held} { return 0 }
        if {[dict exists $occupied $y0]} {
            foreach cell [dict get $occupied $y0] {
                lassign $cell cell_x0 cell_x1 name
                if {$name ne [$inst getName] && $cell_x0 < $x1 && $x0 < $cell_x1} { return 0 }
            }
        }
        foreach box $blocked {
            lassign $box left bottom right top
            if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} { return 0 }
        }
        set own [$inst getRegion]
        foreach fence $fences {
            lassign $fence region type left bottom right top
            set inside [expr {$left <= $x0 && $x1 <= $right && $bottom <= $y0 && $y1 <= $top}]
            set overlap [expr {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top}]
            if {$region eq $own && !$inside} { return 0 }
            if {$region ne $own && $type eq "EXCLUSIVE" && $overlap} { return 0 }
        }
        return 1
    }

    # The top's global routing capacity is not kept in the database.
    source $::env(TRIAL_FASTROUTE)
    global_route -start_incremental

    set touched [dict create]
    set acted {}
    set added {}
    set lane_of [dict create]

    # ------------------------------------------------------------------------
    # Stronger drivers
    # ------------------------------------------------------------------------
    # Each victim's driver takes the strongest cell of its own function that
    # fits at its own origin, among the functions of TRIAL_FAMILIES. The
    # length repeaters are dont_touch, which is lifted for the swap alone.
    if {$kind in {drivers both}} {
        set sizes [dict create]
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[regexp {^sg13g2_(.+)_([0-9]+)$} [$master getName] -> function size]} {
                    dict lappend sizes $function $size
                }
            }
        }
        set families $::env(TRIAL_FAMILIES)
        if {$families eq ""} { error "TRIAL_FAMILIES names no function" }
        set counts [dict create resized 0 room 0 strongest 0 other 0 port 0]
        foreach name $victims {
            set net [$block findNet $name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                dict incr counts port
                note [format "%-36s %-32s %s" $name - "driven by a port"]
                continue
            }
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(.+)_([0-9]+)$} $cell -> function size] || ![regexp "^($families)\$" $function]} {
                dict incr counts other
                note [format "%-36s %-32s %s" $name [$inst getName] "$cell, not of a function resized"]
                continue
            }
            set larger [lsort -integer -decreasing [lmap candidate [dict get $sizes $function] {
                expr {$candidate > $size ? $candidate : [continue]}
            }]]
            if {![llength $larger]} {
                dict incr counts strongest
                continue
            }
            # Strongest that fits
            set chosen ""
            foreach candidate $larger {
                set master [[ord::get_db] findMaster sg13g2_${function}_$candidate]
                if {[fits $inst [$master getWidth]]} {
                    set chosen $master
                    break
                }
            }
            if {$chosen eq ""} {
                dict incr counts room
                note [format "%-36s %-32s %s" $name [$inst getName] "$cell, no room"]
                continue
            }
            # Swap in place
            set location [$inst getLocation]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {![$inst swapMaster $chosen]} { error "[$inst getName] did not take [$chosen getName]" }
            $inst setDoNotTouch $kept
            $inst setLocation {*}$location
            set box [$inst getBBox]
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]

            # Input and output nets
            foreach iterm [$inst getITerms] {
                set pin_net [$iterm getNet]
                if {$pin_net ne "NULL" && [$pin_net getSigType] in {SIGNAL CLOCK}} {
                    dict set touched [$pin_net getName] $pin_net
                }
            }
            dict incr counts resized
            lappend acted $name
            note [format "%-36s %-32s %s" $name [$inst getName] "$cell to [$chosen getName]"]
        }
        note "# drivers: [dict get $counts resized] resized, [dict get $counts room] without room,\
            [dict get $counts strongest] already the strongest of their function, [dict get $counts other] other cells,\
            [dict get $counts port] driven by ports"
    }

    # ------------------------------------------------------------------------
    # Wider spacing
    # ------------------------------------------------------------------------
    # Victims of the classes in TRIAL_SPACED (label=pattern) take a rule of
    # TRIAL_SPACING times each layer's least spacing at the width they have,
    # and lose their wires. No cell changes.
    if {$kind eq "spacing"} {
        set factor $::env(TRIAL_SPACING)
        set rule glitch_spacing_${factor}x
        create_ndr -name $rule -spacing *$factor
        set classes [dict create]
        set spaced [dict create]
        foreach entry $::env(TRIAL_SPACED) {
            lassign [split $entry =] label pattern
            dict set classes $label $pattern
            dict set spaced $label 0
        }
        if {![dict size $classes]} { error "TRIAL_SPACED names no class of nets" }
        set left 0
        foreach name $victims {
            set class ""
            dict for {label pattern} $classes {
                if {[string match $pattern $name]} {
                    set class $label
                    break
                }
            }
            if {$class eq ""} {
                incr left
                continue
            }
            set net [$block findNet $name]
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            assign_ndr -ndr $rule -net [$net getName]
            $net setDoNotTouch $kept
            if {[$net getNonDefaultRule] eq "NULL"} { error "$name did not take the rule $rule" }
            dict set touched [$net getName] $net
            dict incr spaced $class
            lappend acted $name
            note [format "%-36s %-32s %s" $name $class "$factor times the least spacing"]
        }
        set parts [lmap {label count} $spaced { string cat $count " " $label }]
        note "# spacing: [llength $acted] nets at $factor times the least spacing ([join $parts {, }]),\
            $left other victims as they were"
    }

    # ------------------------------------------------------------------------
    # Staggered repeaters
    # ------------------------------------------------------------------------
    if {$kind in {repeaters both}} {
        set segment   [expr {round($::env(TRIAL_SEGMENT) * $dbu)}]
        set least     [expr {round($::env(TRIAL_MIN_LENGTH) * $dbu)}]
        set reach     [expr {round($::env(TRIAL_REACH) * $dbu)}]
        set end_space [expr {$segment / 8}]
        set repeater  $::env(TRIAL_REPEATER)

        # Straight wires of a net as layer and end points
        proc wire_segments {net} {
            set segments {}
            set decoder [odb::dbWireDecoder]
            $decoder begin [$net getWire]
            set previous {}
            while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set layer [[$decoder getLayer] getName]
                    set previous {}
                } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                    set point [lrange [$decoder getPoint] 0 1]
                    if {[llength $previous] && $point ne $previous} {
                        lappend segments [list $layer {*}$previous {*}$point]
                    }
                    set previous $point
                } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                    set layer [[$decoder getLayer] getName]
                }
            }
            return $segments
        }

        # A repeater can stand where the wire passes within reach of a row
        # and outside the channels and partitions.
        proc near_rows {x y} {
            global rows blocked reach
            foreach box $blocked {
                lassign $box left bottom right top
                if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} { return 0 }
            }
            foreach row $rows {
                lassign $row row_y row_x0 row_x1 row_y1
                if {$x >= $row_x0 - $reach && $x <= $row_x1 + $reach &&
                    $y >= $row_y - $reach && $y <= $row_y1 + $reach} { return 1 }
            }
            return 0
        }

        # Long victims form the lanes, clock nets aside, since repeaters
        # would unbalance the partitions' clock distribution. Each lane runs
        # along the axis that holds most of its wire.
        set lanes [dict create]
        set skipped [dict create clock 0 port 0 short 0]
        foreach name $victims {
            set net [$block findNet $name]
            if {[$net getSigType] eq "CLOCK"} {
                dict incr skipped clock
                continue
            }
            if {[$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]]} {
                dict incr skipped port
                continue
            }
            if {[[$net getWire] getLength] < $least} {
                dict incr skipped short
                continue
            }
            # Main axis
            set segments [wire_segments $net]
            set along [dict create 0 0 1 0]
            foreach wire $segments {
                lassign $wire layer x0 y0 x1 y1
                dict incr along [expr {$y0 == $y1 ? 0 : 1}] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set axis [expr {[dict get $along 0] >= [dict get $along 1] ? 0 : 1}]
            dict set lanes $name [dict create axis $axis segments $segments length [[$net getWire] getLength]]
        }

        # A lane takes the phase opposite to its worst aggressor's where that
        # is a lane too, so that neighbouring repeaters stand half a segment
        # apart. The glitch check adds every aggressor at its own worst edge,
        # so it gives the offset no credit.
        set phase [dict create]
        set clashes 0
        foreach name [dict keys $lanes] {
            if {[dict exists $phase $name]} continue
            dict set phase $name 0
            set queue [list $name]
            while {[llength $queue]} {
                set queue [lassign $queue current]
                set neighbours {}
                if {[dict exists $lanes [dict get $aggressor $current]]} {
                    lappend neighbours [dict get $aggressor $current]
                }
                dict for {other worst} $aggressor {
                    if {$worst eq $current && [dict exists $lanes $other]} { lappend neighbours $other }
                }
                foreach other $neighbours {
                    set opposite [expr {1 - [dict get $phase $current]}]
                    if {![dict exists $phase $other]} {
                        dict set phase $other $opposite
                        lappend queue $other
                    } elseif {[dict get $phase $other] != $opposite} {
                        incr clashes
                    }
                }
            }
        }

        # Cuts stand on a grid of one segment from the die's origin, shifted
        # by half a segment in the second phase, and none nearer than an
        # eighth of a segment to the driver or a lane's far end. The
        # repeaters are placed from the far end back, so that each drives
        # the loads beyond it and the next repeater.
        set count 0
        set unplaced 0
        set repeated 0
        dict for {name lane} $lanes {
            # Driver and loads along the axis
            set net [$block findNet $name]
            set axis [dict get $lane axis]
            lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
            set origin [expr {$axis == 0 ? $driver_x : $driver_y}]
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [expr {$axis == 0 ? $x : $y}] \
                    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set shift [expr {[dict get $phase $name] * $segment / 2}]
            set cells_before $count
            foreach side {1 -1} {
                # Cuts on this side of the driver
                set far 0
                foreach load $loads {
                    set distance [expr {$side * ([lindex $load 0] - $origin)}]
                    if {$distance > $far} { set far $distance }
                }
                if {$far < $segment} continue
                set cuts {}
                set first [expr {int(floor(double($origin - $shift) / $segment))}]
                for {set index [expr {$first - $side * 2}]} {1} {incr index $side} {
                    set position [expr {$index * $segment + $shift}]
                    set distance [expr {$side * ($position - $origin)}]
                    if {$distance > $far - $end_space} break
                    if {$distance >= $end_space} { lappend cuts $position }
                }
                foreach position [lreverse $cuts] {
                    # Wire across the cut
                    set across ""
                    foreach wire [dict get $lane segments] {
                        lassign $wire layer x0 y0 x1 y1
                        if {$axis == 0 && $y0 == $y1 && min($x0, $x1) <= $position && $position <= max($x0, $x1)} {
                            set across $y0
                        } elseif {$axis == 1 && $x0 == $x1 && min($y0, $y1) <= $position && $position <= max($y0, $y1)} {
                            set across $x0
                        }
                    }
                    set x [expr {$axis == 0 ? $position : $across}]
                    set y [expr {$axis == 0 ? $across : $position}]
                    if {$across eq "" || ![near_rows $x $y]} {
                        incr unplaced
                        continue
                    }
                    # Loads beyond the cut
                    set pins {}
                    set nearer {}
                    foreach load $loads {
                        if {$side * ([lindex $load 0] - $position) > 0} {
                            lappend pins [lindex $load 1]
                        } else {
                            lappend nearer $load
                        }
                    }
                    # Repeater, dont_touch lifted for the edit
                    incr count
                    set kept [$net isDoNotTouch]
                    set held {}
                    foreach pin $pins {
                        set load [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
                        if {[$load isDoNotTouch]} {
                            lappend held $load
                            $load setDoNotTouch 0
                        }
                    }
                    $net setDoNotTouch 0
                    set buffer [insert_buffer -buffer_cell $repeater \
                        -load_pins [get_pins [lmap pin $pins { string map {[ \\[ ] \\]} $pin }]] \
                        -location [list [microns $x] [microns $y]] \
                        -buffer_name glitch_repeater_${count}_ -net_name glitch_repeater_net_${count}_]
                    $net setDoNotTouch $kept
                    foreach load $held { $load setDoNotTouch 1 }
                    # New nets of the lane
                    set inst [$block findInst [get_full_name $buffer]]
                    lappend added [$inst getName]
                    foreach iterm [$inst getITerms] {
                        set pin_net [$iterm getNet]
                        if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
                            dict set touched [$pin_net getName] $pin_net
                            $pin_net setDoNotTouch $kept
                            if {[$iterm isOutputSignal]} { dict set lane_of [$pin_net getName] $name }
                        }
                    }
                    $inst setDoNotTouch $kept
                    set loads [linsert $nearer end [list $position "[$inst getName]/A"]]
                }
            }
            if {$count > $cells_before} {
                incr repeated
                lappend acted $name
                note [format "%-36s %-32s %s" $name "phase [dict get $phase $name]" \
                    "[expr {$count - $cells_before}] repeaters, [microns [dict get $lane length]] um"]
            }
        }
        note "# repeaters: [dict size $lanes] lanes, $repeated repeated, $count $repeater added,\
            $unplaced cuts without a row in reach, $clashes phase clashes, left out\
            [dict get $skipped clock] clock nets, [dict get $skipped port] nets at ports\
            and [dict get $skipped short] shorter victims"
    }

    # ------------------------------------------------------------------------
    # Legalization of the new cells
    # ------------------------------------------------------------------------
    # Only the new cells move.
    if {[llength $added]} {
        foreach inst [$block getInsts] {
            if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        set placed [dict create]
        foreach name $added {
            set inst [$block findInst $name]
            dict set placed $name [$inst getLocation]
        }
        detailed_placement
        dict for {name entry} $start {
            [$block findInst $name] setPlacementStatus [lindex $entry 1]
        }
        # Displacement
        set largest 0.0
        set total 0.0
        dict for {name location} $placed {
            lassign $location x0 y0
            lassign [[$block findInst $name] getLocation] x1 y1
            set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
            set total [expr {$total + $distance}]
            set largest [expr {max($largest, $distance)}]
        }
        note [format "# legalization: %d cells, displacement %.1f um at most, %.1f um on average" \
            [llength $added] $largest [expr {$total / [llength $added]}]]
    }
    check_start

    # ------------------------------------------------------------------------
    # Global route of the changed nets
    # ------------------------------------------------------------------------
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    note "# [dict size $touched] nets routed again"
    global_route -end_incremental

    # Victims and changed nets, for timing
    set file [open $::env(TRIAL_NETS) w]
    puts $file [join [lsort -unique [concat $victims [dict keys $touched]]] \n]
    close $file
    set file [open $::env(TRIAL_CHANGED) w]
    puts $file [join [lsort [dict keys $touched]] \n]
    close $file

    # New nets and their lanes
    set file [open $::env(TRIAL_LANES) w]
    dict for {net name} $lane_of {
        puts $file "$net $name"
    }
    close $file

    # Victims that the trial changed
    if {[info exists ::env(TRIAL_ACTED)]} {
        set file [open $::env(TRIAL_ACTED) w]
        foreach name $acted {
            puts $file $name
        }
        close $file
    }
    write_db $::env(TRIAL_OUT)
} elseif {$step eq "reference"} {
    # ------------------------------------------------------------------------
    # Global route of the unchanged level
    # ------------------------------------------------------------------------
    # The edit step's session on the start, with the nets that a trial
    # changed routed again as they are. Its overflow is the one the trial is
    # measured against, because an incremental route counts only around the
    # nets that it routes.
    remove_fillers
    source $::env(TRIAL_FASTROUTE)
    global_route -start_incremental
    set file [open $::env(TRIAL_CHANGED)]
    set count 0
    while {[gets $file name] >= 0} {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    close $file
    puts "trial: $count nets of the start routed again"
    global_route -end_incremental
} elseif {$step eq "route"} {
    # ------------------------------------------------------------------------
    # Detailed route, antennas and fill
    # ------------------------------------------------------------------------
    # Routed from the edit step's guides
    set top_layer $::env(TRIAL_TOP_LAYER)
    set drc $::env(TRIAL_DRC)
    file delete $drc
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1 -output_drc $drc

    # New wires can break the antenna rule again.
    if {[check_antennas]} {
        repair_antennas sg13g2_antennanp
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1 -output_drc $drc
    }
    # Violations left
    set violations 0
    if {[file exists $drc]} {
        set file [open $drc]
        set violations [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    note "# detailed route: $violations violations"

    # Fill cells only, because the decap cells break the kit's Metal1 spacing rule.
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    check_placement -verbose
    check_start

    write_db $::env(TRIAL_OUT)
    write_def $::env(TRIAL_DEF)
} else {
    error "unknown step $step"
}
