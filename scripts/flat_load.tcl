# ============================================================================
# flat_load.tcl
# Links both levels flat with their parasitics
# ============================================================================

proc flat_fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

proc flat_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flat_fail "$name is not set"
    }
    return $::env($name)
}

proc flat_file {name} {
    set path [flat_env $name]
    if {![file isfile $path]} {
        flat_fail "$name: $path not found"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Corner and libraries
# ----------------------------------------------------------------------------
set platform [flat_env PLATFORM_DIR]
set corner   [flat_env FLAT_CORNER]
set mode     [flat_env FLAT_MODE]
set corners  {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} \
              fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $corners $corner]} {
    flat_fail "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_corner macro_corner
foreach library [list $platform/lib/sg13g2_stdcell_$cell_corner.lib \
                      $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$macro_corner.lib] {
    if {![file isfile $library]} {
        flat_fail "$library not found"
    }
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
set top_netlist  [flat_file TOP_NETLIST]
set part_netlist [flat_file PART_NETLIST]
set top_spef     [flat_file TOP_SPEF]
set part_spef    [flat_file PART_SPEF]
set sdc          [flat_file FLAT_SDC]
set partitions   {u_part0 u_part1 u_part2 u_part3}

read_verilog $part_netlist
read_verilog $top_netlist
link_design trm_top

foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "trm_part"} {
        flat_fail "$instance is not a trm_part instance of the top netlist"
    }
}

read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $part_spef
}

# The SDC places port budgets at the mean clock arrival once the tree is
# built, so the parasitics must be read before it.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every net with a driver must carry parasitics from one of the files. Tie
# cells and ports that drive no load are constants or unused, and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> count listing partial]} {
    flat_fail "parasitic annotation report not understood"
}
set unannotated {}
foreach driver [split [string trim $listing] "\n"] {
    set driver [string trim $driver]
    if {$driver eq "" || [regexp {/L_(HI|LO)$} $driver]} {
        continue
    }
    set port [get_ports -quiet $driver]
    if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        continue
    }

    # A driver whose net has no load has no wire to extract
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
            puts "flat: $driver drives no load"
            continue
        }
    }
    lappend unannotated $driver
}
if {[llength $unannotated] > 0} {
    puts [join [lrange $unannotated 0 19] "\n"]
    flat_fail "[llength $unannotated] drivers without parasitics"
}
puts "parasitics: $count drivers unannotated (tie cells, unloaded ports and drivers), $partial partly"
puts [format "flat %s %s: top %s, partition %s (%s), %d cells" $mode $corner \
    [file tail $top_netlist] [file tail $part_netlist] [file tail $part_spef] \
    [llength [get_cells -hierarchical *]]]

if {[info exists ::env(FAULT_SCRIPT)] && $::env(FAULT_SCRIPT) ne ""} {
    source [flat_file FAULT_SCRIPT]
}
