# ============================================================================
# trm_part_eco.tcl
# Stamp wait register added to the routed partition
# ============================================================================

set platform $::env(PLATFORM_DIR)
set sram     RM_IHPSG13_1P_1024x64_c2_bm_bist
set report   $::env(ECO_REPORT)

# ----------------------------------------------------------------------------
# Corners, database and constraints
# ----------------------------------------------------------------------------
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_IN)
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

proc summary {label} {
    global report
    set line [format "eco %-8s setup %.3f ns  hold %.3f ns  setup ends %d  hold ends %d" $label \
        [sta::worst_slack -max] [sta::worst_slack -min] \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
}

proc note {line} {
    global report
    puts "eco: $line"
    set file [open $report a]
    puts $file "eco: $line"
    close $file
}

proc pin_net {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "instance $inst_name not found" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$inst_name/$pin is unconnected" }
    return $net
}

file delete $report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
summary start

# Every cell of the start keeps its place. Filler cells aside, the new
# cells are placed in the gaps between them.
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------
# The stamp pop is the data input of the stamp credit register, and each
# queue's head valid is the output of its own register.
set stamp_pop   [pin_net {u_arbiter.credit_stamp$_DFF_PN0_} D]
set stamp_valid [pin_net {u_stamp_queue.head_valid$_DFF_PN0_} Q]
set read_valid  [pin_net {u_read_queue.head_valid$_DFF_PN0_} Q]
set maint_valid [pin_net {u_maint_queue.head_valid$_DFF_PN0_} Q]

set gate_cell [$block findInst u_clock_gate.u_cell]
if {$gate_cell eq "NULL"} { error "clock gate u_clock_gate.u_cell not found" }

# Whether a cell's combinational fan-out reaches the partition's clock gate
proc reaches_clock_gate {inst} {
    global gate_cell
    set seen [dict create [$inst getName] 1]
    set work [list $inst]
    while {[llength $work]} {
        set cell [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {$next eq $gate_cell} { return 1 }
                if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} continue
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend work $next
            }
        }
    }
    return 0
}

# The arbiter's loads of a head valid. The scan chain and the busy term of
# the clock enable keep the register's own output.
proc arbiter_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { error "[$inst getName] takes [$net getName] at a data pin" }
        if {[reaches_clock_gate $inst]} continue
        lappend loads $iterm
    }
    if {![llength $loads]} { error "no arbiter load found on [$net getName]" }
    return $loads
}

set read_loads  [arbiter_loads $read_valid]
set maint_loads [arbiter_loads $maint_valid]

# The stamp head valid has one arbiter load, the gate that ANDs it with the
# slot rule, so its output is the inverse of stamp_eligible.
set stamp_loads [arbiter_loads $stamp_valid]
if {[llength $stamp_loads] != 1} { error "[llength $stamp_loads] arbiter loads on the stamp head valid" }
set eligible_gate [[lindex $stamp_loads 0] getInst]
if {![string match sg13g2_nand2_* [[$eligible_gate getMaster] getName]]} {
    error "the stamp head valid's arbiter load [$eligible_gate getName] is no 2-input NAND"
}
set stamp_ineligible [[$eligible_gate findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Stamp wait register and the held head valids
# ----------------------------------------------------------------------------
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set nor_master  [$db findMaster sg13g2_nor2b_1]

set waited      [odb::dbNet_create $block u_arbiter.stamp_waited]
set waited_next [odb::dbNet_create $block u_arbiter.stamp_waited_next]
set turn        [odb::dbNet_create $block u_arbiter.stamp_turn]
set read_held   [odb::dbNet_create $block u_arbiter.read_valid_held]
set maint_held  [odb::dbNet_create $block u_arbiter.maint_valid_held]

# stamp_waited <= stamp_valid && !stamp_pop
set next_gate [odb::dbInst_create $block $nor_master u_arbiter.stamp_waited_next_gate]
[$next_gate findITerm A]   connect $stamp_pop
[$next_gate findITerm B_N] connect $stamp_valid
[$next_gate findITerm Y]   connect $waited_next

set flop [odb::dbInst_create $block $flop_master {u_arbiter.stamp_waited$_DFF_PN0_}]
[$flop findITerm D] connect $waited_next
[$flop findITerm Q] connect $waited

# stamp_turn = stamp_waited && stamp_eligible
set turn_gate [odb::dbInst_create $block $nor_master u_arbiter.stamp_turn_gate]
[$turn_gate findITerm A]   connect $stamp_ineligible
[$turn_gate findITerm B_N] connect $waited
[$turn_gate findITerm Y]   connect $turn

# read_valid && !stamp_turn, and the same for maintenance
set read_gate [odb::dbInst_create $block $nor_master u_arbiter.read_valid_held_gate]
[$read_gate findITerm A]   connect $turn
[$read_gate findITerm B_N] connect $read_valid
[$read_gate findITerm Y]   connect $read_held
foreach iterm $read_loads {
    $iterm disconnect
    $iterm connect $read_held
}

set maint_gate [odb::dbInst_create $block $nor_master u_arbiter.maint_valid_held_gate]
[$maint_gate findITerm A]   connect $turn
[$maint_gate findITerm B_N] connect $maint_valid
[$maint_gate findITerm Y]   connect $maint_held
foreach iterm $maint_loads {
    $iterm disconnect
    $iterm connect $maint_held
}
note "[llength $read_loads] readout and [llength $maint_loads] maintenance loads held by stamp_turn"

# ----------------------------------------------------------------------------
# Reset, scan and clock of the new register
# ----------------------------------------------------------------------------
# Reset and scan enable come from the stamp credit register's own nets, and
# the register follows it in its scan chain.
set credit [$block findInst {u_arbiter.credit_stamp$_DFF_PN0_}]
[$flop findITerm RESET_B] connect [pin_net {u_arbiter.credit_stamp$_DFF_PN0_} RESET_B]
[$flop findITerm SCE]     connect [pin_net {u_arbiter.credit_stamp$_DFF_PN0_} SCE]

set credit_q  [pin_net {u_arbiter.credit_stamp$_DFF_PN0_} Q]
set successor {}
foreach iterm [$credit_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend successor $iterm }
}
if {[llength $successor] != 1} { error "the stamp credit register has [llength $successor] scan successors" }
set successor [lindex $successor 0]
[$flop findITerm SCD] connect $credit_q
$successor disconnect
$successor connect $waited
note "scan chain: u_arbiter.credit_stamp, u_arbiter.stamp_waited, [[$successor getInst] getName]"

# Cells are placed at the mean of the pins they join, then legalised.
proc place_near {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} continue
            set location [$cell getLocation]
            incr sum_x [lindex $location 0]
            incr sum_y [lindex $location 1]
            incr count
        }
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}

place_near $flop
place_near $next_gate
place_near $turn_gate
place_near $read_gate
place_near $maint_gate

# The leaf of the same gated clock nearest to the register, among those
# with a free place under the fanout limit of 8
set flop_x [lindex [$flop getLocation] 0]
set flop_y [lindex [$flop getLocation] 1]
set best_leaf NULL
set best_distance 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_leaf_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks 0
    set same_clock 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match u_arbiter.* [[$iterm getInst] getName]]} { set same_clock 1 }
    }
    if {!$same_clock || $sinks >= 8} continue
    set location [[$driver getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $flop_x) + abs([lindex $location 1] - $flop_y)}]
    if {$best_leaf eq "NULL" || $distance < $best_distance} {
        set best_leaf $net
        set best_distance $distance
    }
}
if {$best_leaf eq "NULL"} { error "no clock leaf of the arbiter has a free place" }
[$flop findITerm CLK] connect $best_leaf
note "clock leaf [$best_leaf getName], driver [expr {$best_distance / 1000.0}] um from the register"

global_connect

# ----------------------------------------------------------------------------
# Legalisation of the new cells alone
# ----------------------------------------------------------------------------
set new_insts [list $flop $next_gate $turn_gate $read_gate $maint_gate]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $start_insts $name] 2]
    }
}
foreach inst $new_insts {
    note "[$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}

# ----------------------------------------------------------------------------
# Timing of the changed logic, then repair
# ----------------------------------------------------------------------------
# Every net whose pins changed or moved is routed again.
proc touched_nets {} {
    global block start_insts
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_insts $name] &&
            [lrange [dict get $start_insts $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    return $touched
}

# The start cells keep their sizes, so repair can only add buffers. It
# runs only for a miss and without the flow's margins, because the start's
# own paths passed with extracted wires. With margins it buffered the
# feedthrough inputs again, paths that the ECO does not touch.
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { $inst setDoNotTouch 1 }
}

estimate_parasitics -placement
summary placed
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -verbose
}
if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0 -verbose
}
summary repaired
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [dict exists $start_insts [$inst getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $start_insts $name] 2]
    }
    $inst setDoNotTouch 0
}
check_placement -verbose

set touched [touched_nets]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# New wires can break the antenna rule again.
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}

# Fill cells alone: the decap cells break the kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set added 0
set removed 0
set moved 0
dict for {name entry} $start_insts {
    set inst [$block findInst $name]
    if {[string match FILLER_* $name]} continue
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getLocation] ne [lindex $entry 0]} {
        incr moved
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && ![string match FILLER_* [$inst getName]]} { incr added }
}
note "cells added $added, removed $removed, moved $moved (filler cells aside)"
if {$removed || $moved} { error "the ECO moved or removed cells of the start" }

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
summary routed

write_db $::env(ECO_OUT)
