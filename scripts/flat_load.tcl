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

proc spef_name {names token} {
    if {[string index $token 0] eq "*" && [regexp {^\*(\d+)(.*)$} $token -> index rest]} {
        if {![dict exists $names $index]} {
            flat_fail "SPEF name *$index is not in the name map"
        }
        return [dict get $names $index]$rest
    }
    return $token
}

proc bare_name {name} {
    string map {\\ ""} $name
}

# Returns the D_NETs of a SPEF named in nets or holding a port in ports, each
# as {net port conn cap res}, with names resolved and keyed by unescaped net
# name or port.
proc spef_nets {path nets ports} {
    set names  [dict create]
    set found  [dict create]
    set inside 0
    set file [open $path r]
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[regexp {^\*([CR]_UNIT) (.*)$} $line -> kind unit] && [string trim $unit] ni {"1 PF" "1 OHM"}} {
                flat_fail "$path has *$kind $unit, where 1 PF and 1 OHM are written"
            }
            if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
                dict set names $index $name
            } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
                set net [spef_name $names $net]
                set inside 1
                set lines {}
            }
            continue
        }
        if {[string trim $line] ne "*END"} {
            lappend lines $line
            continue
        }

        set inside 0
        set port ""
        foreach entry $lines {
            if {[string match "\\*P *" $entry]} {
                set port [bare_name [lindex $entry 1]]
            }
        }
        set key [expr {[dict exists $nets [bare_name $net]] ? [bare_name $net] : $port}]
        if {![dict exists $nets $key] && ![dict exists $ports $key]} {
            continue
        }
        set block [dict create conn {} cap {} res {}]
        set section ""
        foreach entry $lines {
            set entry [string trim $entry]
            if {$entry in {*CONN *CAP *RES}} {
                set section [string tolower [string range $entry 1 end]]
                continue
            }
            if {$entry eq ""} {
                continue
            }
            set fields [lmap field [regexp -all -inline {\S+} $entry] { spef_name $names $field }]
            set shape [dict get {"" 0 conn 3 cap 3 res 4} $section]
            if {$section eq "" || [llength $fields] < $shape || ($section eq "cap" && [llength $fields] > 4) \
                    || ($section eq "res" && [llength $fields] != 4)} {
                flat_fail "$path: line '$entry' of net $net not understood"
            }
            dict lappend block $section $fields
        }
        dict set found $key [list $net $port [dict get $block conn] [dict get $block cap] [dict get $block res]]
    }
    close $file
    if {$inside} {
        flat_fail "$path ends inside net $net"
    }
    return $found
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

# Crosstalk sessions keep the coupling capacitances, which are otherwise
# taken as ground.
set coupling [expr {[info exists ::env(FLAT_COUPLING)] && $::env(FLAT_COUPLING) eq "1"}]
set keep [expr {$coupling ? "-keep_capacitive_coupling" : ""}]
read_spef {*}$keep $top_spef
foreach instance $partitions {
    read_spef {*}$keep -path $instance $part_spef
}

# ----------------------------------------------------------------------------
# Nets across the partition boundary
# ----------------------------------------------------------------------------
# Linked flat, the timer ends a net's wire at the partition pin, where each
# SPEF stops, so loads beyond the pin see the driver's slew and no wire delay
# (0.12 ns in place of 0.35 ns at u_part1's clock gate in release 1.2, slow).
# Every top net on a partition pin is therefore joined to the partition's
# port net there, written as one net under its driver's net and read again.
# Couplings are taken as ground, as the timer takes them anyway.
set boundary [dict create]
set boundary_nets [dict create]
set boundary_ports [dict create]
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set port [get_property $pin name]
        dict lappend boundary [get_full_name $net] [list $instance $port]
        dict set boundary_nets [get_full_name $net] $net
        dict set boundary_ports $port 1
    }
}
if {[dict size $boundary] == 0} {
    flat_fail "no top net reaches a partition pin"
}
set top_nets  [spef_nets $top_spef $boundary {}]
set port_nets [spef_nets $part_spef {} $boundary_ports]

set joined [file join [file dirname [flat_env REPORT]] $mode.$corner.boundary.spef]
file mkdir [file dirname $joined]
set file [open $joined w]
puts $file "*SPEF \"ieee 1481-1999\"\n*DESIGN \"trm_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $file "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $file "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"

set constant 0
set unused   0
set inward   0
set outward  0
foreach net [dict keys $boundary] {
    set crossing [dict get $boundary $net]
    set pins [get_pins -quiet -of_objects [dict get $boundary_nets $net] -filter "is_hierarchical == 0"]

    # Tie cells and partition outputs that the top leaves unused have no
    # wire in the top's SPEF
    if {![dict exists $top_nets $net]} {
        if {[lsearch -regexp [lmap pin $pins { get_full_name $pin }] {/L_(HI|LO)$}] >= 0} {
            incr constant
            continue
        }
        if {[llength $pins] == 0 && [llength $crossing] == 1} {
            incr unused
            continue
        }
        flat_fail "$top_spef has no net $net, which reaches [join [lindex $crossing 0] /]"
    }
    lassign [dict get $top_nets $net] top_name - conn cap res
    set conn [lmap entry $conn { linsert $entry 0 top }]

    # Partition side, named from the top
    foreach pair $crossing {
        lassign $pair instance port
        if {![dict exists $port_nets $port]} {
            if {[llength [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "is_hierarchical == 0"]] == 0} {
                continue
            }
            flat_fail "$part_spef has no net on port $port"
        }
        lassign [dict get $port_nets $port] inner_name - inner_conn inner_cap inner_res
        foreach entry $inner_conn {
            if {[lindex $entry 0] eq "*I"} {
                lappend conn [list $instance/$inner_name {*}[lreplace $entry 1 1 $instance/[lindex $entry 1]]]
            }
        }
        foreach entry $inner_cap {
            lappend cap [lmap node $entry {
                expr {[bare_name $node] eq $port ? "$instance:$port" :
                      [string is double -strict $node] ? $node : "$instance/$node"}
            }]
        }
        foreach entry $inner_res {
            lassign $entry index from to value
            lappend res [list $index {*}[lmap node [list $from $to] {
                expr {[bare_name $node] eq $port ? "$instance:$port" : "$instance/$node"}
            }] $value]
        }
    }

    # Partition pins and pins missing from the netlist (antenna diodes)
    # become internal nodes, because the timer joins no wire at them.
    set inner {}
    set kept  {}
    foreach entry $conn {
        set node [bare_name [lindex $entry 2]]
        if {[lindex $entry 1] eq "*I" && ([lsearch -exact $crossing [split $node :]] >= 0 ||
                [get_pins -quiet [string map {: / \[ \\\[ \] \\\]} $node]] eq "")} {
            lappend inner $node
        } else {
            lappend kept $entry
        }
    }

    # The driver's own net names the joined net
    set name ""
    foreach entry $kept {
        lassign $entry level kind node direction
        if {($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I")} {
            set name [expr {$level eq "top" ? $top_name : $level}]
            break
        }
    }
    if {$name eq ""} {
        flat_fail "no driver of $net in the SPEFs"
    }
    if {$name eq $top_name} {
        incr inward
    } else {
        incr outward
    }

    set last 0
    foreach entry [concat $cap $res] {
        foreach node [lrange $entry 1 end-1] {
            if {[string first $name: $node] == 0 && [regexp {:(\d+)$} $node -> id]} {
                set last [expr {max($last, $id)}]
            }
        }
    }
    set nodes [dict create]
    foreach node [concat [lmap pair $crossing { join $pair : }] $inner] {
        if {![dict exists $nodes $node]} {
            dict set nodes $node $name:[incr last]
        }
    }
    set kept [lmap entry $kept { lrange $entry 1 end }]

    set members [dict create]
    foreach entry $res {
        foreach node [lrange $entry 1 2] {
            dict set members [bare_name $node] 1
        }
    }
    foreach entry $kept {
        dict set members [bare_name [lindex $entry 1]] 1
    }
    set grounds [dict create]
    set couplings {}
    foreach entry $cap {
        set value [lindex $entry end]
        set owners [lmap node [lrange $entry 1 end-1] {
            expr {[dict exists $members [bare_name $node]] ? $node : [continue]}
        }]
        if {[llength $owners] == 0} {
            flat_fail "capacitor [join $entry] is on no node of $net"
        }
        if {$coupling && [llength $entry] == 4 && [llength $owners] == 1} {
            set node [lindex $owners 0]
            set other [lindex [lrange $entry 1 2] [expr {[lindex $entry 1] eq $node}]]
            set node [expr {[dict exists $nodes [bare_name $node]] ? [dict get $nodes [bare_name $node]] : $node}]
            lappend couplings [list $node $other $value]
            continue
        }
        foreach node $owners {
            set node [expr {[dict exists $nodes [bare_name $node]] ? [dict get $nodes [bare_name $node]] : $node}]
            dict set grounds $node [expr {([dict exists $grounds $node] ? [dict get $grounds $node] : 0.0) + $value}]
        }
    }

    puts $file [format "*D_NET %s %.6g\n*CONN" $name [tcl::mathop::+ 0.0 {*}[dict values $grounds] {*}[lmap entry $couplings { lindex $entry 2 }]]]
    foreach entry $kept {
        puts $file [join $entry " "]
    }
    puts $file "*CAP"
    set count 0
    foreach {node value} $grounds {
        puts $file [format "%d %s %.6g" [incr count] $node $value]
    }
    foreach entry $couplings {
        puts $file [format "%d %s %s %.6g" [incr count] {*}$entry]
    }
    puts $file "*RES"
    set count 0
    foreach entry $res {
        set ends [lmap node [lrange $entry 1 2] {
            expr {[dict exists $nodes [bare_name $node]] ? [dict get $nodes [bare_name $node]] : $node}
        }]
        puts $file "[incr count] [join $ends " "] [lindex $entry 3]"
    }
    puts $file "*END\n"
}
close $file
read_spef {*}$keep $joined
puts "parasitics: $inward nets into partitions and $outward out of them joined at the boundary, $constant tied, $unused unused"

# The SDC places port budgets at the mean clock arrival once the tree is
# built, so the parasitics must be read before it.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every net with a driver must carry parasitics from one of the files. Tie
# cells and ports that drive no load are constants or unused, and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> count listing partial partial_listing]} {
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

# A wire broken in its SPEF gives the loads beyond the break the driver's slew
if {$partial > 0} {
    puts [join [lrange [split [string trim $partial_listing] "\n"] 0 19] "\n"]
    flat_fail "$partial drivers with parasitics in part"
}
puts "parasitics: $count drivers unannotated (tie cells, unloaded ports and drivers), $partial partly"
puts [format "flat %s %s: top %s, partition %s (%s), %d cells" $mode $corner \
    [file tail $top_netlist] [file tail $part_netlist] [file tail $part_spef] \
    [llength [get_cells -hierarchical *]]]

if {[info exists ::env(FAULT_SCRIPT)] && $::env(FAULT_SCRIPT) ne ""} {
    source [flat_file FAULT_SCRIPT]
}
