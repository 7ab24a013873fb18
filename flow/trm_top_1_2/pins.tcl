# ============================================================================
# pins.tcl
# Top ports at release 1.0's places
# ============================================================================

# The die and the ports' edges and order are those of release 1.0, whose
# routed top release 1.1 keeps. Every port is put where that layout has it,
# whatever the partitions' places, so the pin placer has nothing left to
# place. A port missing from the reference stops the run, because the
# placer would put it anywhere.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reference $::env(TOP_PORT_DEF)

# ----------------------------------------------------------------------------
# Ports of the reference layout
# ----------------------------------------------------------------------------
set file [open $reference]
set text [read $file]
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    utl::error FLW 32 "$reference has no distance units"
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
    utl::error FLW 33 "$reference has no die area"
}
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    utl::error FLW 34 "$reference has no PINS section"
}

set ports {}
set name ""
foreach line [split $section "\n"] {
    if {[regexp {^\s*- (\S+) \+ NET } $line -> pin]} {
        set name [expr {[regexp {\+ SPECIAL|USE (POWER|GROUND)} $line] ? "" : $pin}]
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        dict set ports $name layer $layer
        dict set ports $name size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
        dict set ports $name x $x
        dict set ports $name y $y
    }
}

# Both layouts must share the die, or the places would fall off its edges.
set die [$block getDieArea]
set die_here [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_there [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] { expr {round($value * $dbu / double($units))} }]
if {$die_here ne $die_there} {
    utl::error FLW 35 "die $die_here differs from $die_there of $reference"
}

# ----------------------------------------------------------------------------
# Netlist ports against the reference
# ----------------------------------------------------------------------------
set missing {}
set signals {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    if {![dict exists $ports $port x] || ![dict exists $ports $port layer]} {
        lappend missing $port
        continue
    }
    lappend signals $port
}
if {[llength $missing]} {
    utl::error FLW 31 "[llength $missing] ports of the netlist missing from $reference: $missing"
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
set sides {south 0 north 0 west 0 east 0}
foreach port $signals {
    set x [expr {[dict get $ports $port x] / double($units)}]
    set y [expr {[dict get $ports $port y] / double($units)}]
    set distance [dict create \
        west  [expr {$x - $die_x0 / double($units)}] \
        east  [expr {$die_x1 / double($units) - $x}] \
        south [expr {$y - $die_y0 / double($units)}] \
        north [expr {$die_y1 / double($units) - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    dict incr sides $side
    place_pin -pin_name $port -layer [dict get $ports $port layer] -location [list $x $y] \
        -pin_size [dict get $ports $port size] -force_to_die_boundary
}
puts "pins: [llength $signals] ports from $reference, by side $sides"
