# ============================================================================
# pins.tcl
# Top pins on the edge next to their logic
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trm_part"} { lappend partitions $inst }
}
if {[llength $partitions] != 4} {
    utl::error FLW 30 "found [llength $partitions] partitions, expected 4"
}

# Columns and rows of the array from the placed partitions
set xs [lmap inst $partitions { [$inst getBBox] xMin }]
set ys [lmap inst $partitions { [$inst getBBox] yMin }]
set west_x  [tcl::mathfunc::min {*}$xs]
set south_y [tcl::mathfunc::min {*}$ys]
foreach inst $partitions {
    set box [$inst getBBox]
    set column [expr {[$box xMin] == $west_x ? "west" : "east"}]
    set row    [expr {[$box yMin] == $south_y ? "south" : "north"}]
    dict set array $column $row $inst
}

proc centre_y {inst} {
    set box [$inst getBBox]
    microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ingress_x1 [microns [expr {$west_x - round($::env(ARRAY_HALO) * $dbu)}]]
set egress_x0  [expr {$core_x1 - $::env(EGRESS_WIDTH)}]

# ----------------------------------------------------------------------------
# West edge: stamp stream, core clock and reset
# ----------------------------------------------------------------------------
# The input register feeds both west partitions, so the stream enters
# between their centres.
set y0 [centre_y [dict get $array west south]]
set y1 [centre_y [dict get $array west north]]
set_io_pin_constraint -region left:$y0-$y1 \
    -pin_names [port_names {stamp_* clk_core rst_core_n}]

# ----------------------------------------------------------------------------
# East edge: pixel stream, display clock and reset
# ----------------------------------------------------------------------------
set y0 [centre_y [dict get $array east south]]
set y1 [centre_y [dict get $array east north]]
set_io_pin_constraint -region right:$y0-$y1 \
    -pin_names [port_names {pix_* clk_disp rst_disp_n}]

# ----------------------------------------------------------------------------
# South edge: partition chains, scan enable and test mode
# ----------------------------------------------------------------------------
# A south partition's chains leave straight below its test pins. A north
# partition's test pins face the north margin, so its chains come down
# through the strip on its own side and leave below that strip. Scan enable
# and test mode enter below the ingress strip, where their trees start.
set strip_ports [dict create west [port_names {scan_en test_mode}] east {}]
foreach column {west east} {
    foreach row {south north} {
        set inst [dict get $array $column $row]
        set ports {}
        set x0 {}
        set x1 {}
        foreach iterm [$inst getITerms] {
            if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
            set box [$iterm getBBox]
            lappend x0 [microns [$box xMin]]
            lappend x1 [microns [$box xMax]]
        }
        if {$row eq "north"} {
            dict lappend strip_ports $column {*}$ports
            continue
        }
        set x0 [expr {[tcl::mathfunc::min {*}$x0] - 10.0}]
        set x1 [expr {[tcl::mathfunc::max {*}$x1] + 10.0}]
        set_io_pin_constraint -region bottom:$x0-$x1 -pin_names $ports
        puts "chains of [$inst getName]: $ports at $x0-$x1"
    }
}
puts "below the strips: $strip_ports"

# ----------------------------------------------------------------------------
# South edge: memory test and the start of the top's core chain
# ----------------------------------------------------------------------------
set_io_pin_constraint -region bottom:$core_x0-$ingress_x1 \
    -pin_names [concat [port_names {bist_* scan_in[8]}] [dict get $strip_ports west]]

# ----------------------------------------------------------------------------
# South edge: end of the core chain and the display chain
# ----------------------------------------------------------------------------
# The core chain runs north through the ingress strip and south through the
# egress strip, so it ends below the egress strip.
set_io_pin_constraint -region bottom:$egress_x0-$core_x1 \
    -pin_names [concat [port_names {scan_out[8] scan_in[9] scan_out[9]}] [dict get $strip_ports east]]
