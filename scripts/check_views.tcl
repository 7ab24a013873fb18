# ============================================================================
# check_views.tcl
# Pins of a block's LEF and Liberty against its netlist
# ============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(CHECK_DESIGN)
set faults   {}

proc fault {text} {
    lappend ::faults $text
    puts "views check: $text"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
foreach lef [concat $::env(CHECK_BLOCK_LEFS) [list $::env(CHECK_LEF)]] {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "no macro $design in $::env(CHECK_LEF)"
}
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies "[$term getName] [string tolower [$term getSigType]]"
    } else {
        dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
}
if {[lsort $supplies] ne {{VDD power} {VSS ground}}} {
    fault "LEF supply pins are [lsort $supplies], not VDD and VSS"
}

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
foreach lib $::env(CHECK_BLOCK_LIBS) {
    read_liberty $lib
}
set lib_pins {}
foreach lib $::env(CHECK_LIBS) {
    set known [lmap library [get_libs *] { get_name $library }]
    read_liberty $lib
    set library [lmap library [get_libs *] { expr {[get_name $library] in $known ? [continue] : [get_name $library]} }]
    if {[llength $library] != 1 || [llength [get_lib_cells -quiet $library/$design]] != 1} {
        error "no cell $design in $lib"
    }
    set pins {}
    foreach pin [get_lib_pins $library/$design/*] {
        if {[get_property $pin direction] ni {power ground}} {
            dict set pins [get_name $pin] [get_property $pin direction]
        }
    }
    dict set lib_pins [file tail $lib] $pins
}

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
read_verilog $::env(CHECK_NETLIST)
link_design $design
set netlist_pins {}
foreach port [get_ports *] {
    dict set netlist_pins [get_full_name $port] [get_property $port direction]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc compare {name pins reference} {
    set missing {}
    set turned  {}
    dict for {pin direction} $reference {
        if {![dict exists $pins $pin]} {
            lappend missing $pin
        } elseif {[dict get $pins $pin] ne $direction} {
            lappend turned "$pin [dict get $pins $pin]"
        }
    }
    set extra [lmap pin [dict keys $pins] { expr {[dict exists $reference $pin] ? [continue] : $pin} }]
    if {[llength $missing]} {
        fault "$name lacks [llength $missing] netlist ports: [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        fault "$name has [llength $extra] pins that the netlist has not: [lrange $extra 0 4]"
    }
    if {[llength $turned]} {
        fault "$name has [llength $turned] pins in another direction than the netlist: [lrange $turned 0 4]"
    }
}

compare [file tail $::env(CHECK_LEF)] $lef_pins $netlist_pins
dict for {lib pins} $lib_pins {
    compare $lib $pins $netlist_pins
}

if {[llength $faults]} {
    puts "VIEW CHECK FAILED: $design, [llength $faults] faults"
    exit 1
}
puts "VIEW CHECK PASSED: $design, [dict size $netlist_pins] ports agree in the LEF, [dict size $lib_pins] Liberty views and the netlist"
