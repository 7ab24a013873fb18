# ============================================================================
# corner_slews.tcl
# Fastest driver edge of each net at one corner
# ============================================================================

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CORNER SLEWS FAILED: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "CORNER SLEWS FAILED: $path not found"
        exit 1
    }
    return $path
}

set platform [need PLATFORM_DIR]
set corner   [need CORNER]
set level    [need LEVEL]

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The SRAM is characterized at -55 C where the cells are at -40 C.
if {![dict exists {slow 1 typ 1 fast 1} $corner]} {
    puts "CORNER SLEWS FAILED: unknown corner $corner"
    exit 1
}
set cells  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty [need_file $platform/lib/sg13g2_stdcell_$cells.lib]
switch -- $level {
    part {
        foreach macro [need MACROS] {
            read_liberty [need_file $platform/lib/${macro}_$macros.lib]
        }
    }
    top {
        read_liberty [need_file [string map [list @corner@ $corner] [need PART_LIB]]]
    }
    default {
        puts "CORNER SLEWS FAILED: unknown level $level"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
read_verilog [need_file [need NETLIST_FILE]]
link_design  [need TOP]
read_spef    [need_file [string map [list @corner@ $corner CORNER $cells] [need SPEF_FILE]]]

set ::clock_tree_built 1
read_sdc [need_file [need SDC_FILE]]
set_propagated_clock [all_clocks]

# The test ports switch in shift, so their nets are aggressors in both
# modes. Their case analysis is lifted to give them edges.
foreach port [get_ports -quiet [need FREE_PORTS]] {
    unset_case_analysis $port
}

# ----------------------------------------------------------------------------
# Driver slews
# ----------------------------------------------------------------------------
# Each net takes the fastest of its drivers' four edges (rise and fall, early
# and late), because a fast aggressor edge is the one that couples most.
set out [need OUT]
file mkdir [file dirname $out]
set file [open $out w]
set timed 0
foreach net [get_nets *] {
    set fastest ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && $value > 0 && ($fastest eq "" || $value < $fastest)} {
                set fastest $value
            }
        }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            set value [get_property $port $property]
            if {[string is double -strict $value] && $value > 0 && ($fastest eq "" || $value < $fastest)} {
                set fastest $value
            }
        }
    }
    if {$fastest ne ""} {
        puts $file [format "%s %.5f" [get_full_name $net] $fastest]
        incr timed
    }
}
close $file
puts "corner slews: $level $corner, $timed nets timed into $out"
if {$timed == 0} {
    puts "CORNER SLEWS FAILED: no net has a driver slew"
    exit 1
}
