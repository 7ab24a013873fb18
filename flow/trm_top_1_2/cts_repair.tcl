# ============================================================================
# cts_repair.tcl
# Top setup repair against the built clock trees
# ============================================================================

# The port budgets count from the mean arrival at the registers, which
# exists only once the trees are built, so the SDC is read again first.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# East partitions clocked from the ingress side
# ----------------------------------------------------------------------------
# The tree clocks the east partitions from the egress strip, behind the
# 3.3 mm trunk across the array and a further 1.8 mm to their pins. Those
# wires hardly speed up at the fast corner while the buffers that balance
# the west partitions do, so the east partitions ended up to 0.9 ns late
# there and every path from a west partition to its east neighbour missed
# hold, where no buffer can stand. Each east partition now has a buffer of
# its own at the ingress strip's edge, beside the horizontal channel, one
# level above the west partitions' leaf buffers, so that its 2 mm of wire
# over the channels is made up by the level it skips.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set west_leaf [driver_of [[[$block findInst u_part0] findITerm clk_core] getNet]]
set branch    [[[driver_of [[$west_leaf findITerm A] getNet]] findITerm A] getNet]
set channel_y [expr {([[[$block findInst u_part0] getBBox] yMin] + [[[$block findInst u_part2] getBBox] yMax]) / 2}]
set ingress_x [expr {[[[$block findInst u_part0] getBBox] xMin] - round($::env(ARRAY_HALO) * $dbu)}]

# The tree builder mixes buffers and inverters, so the two levels between
# the branch and a west partition's pin may invert the clock once. The east
# drivers then invert too, or the east partitions would take the other edge.
set inverting 0
foreach cell [list [driver_of [[$west_leaf findITerm A] getNet]] $west_leaf] {
    if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} { set inverting [expr {!$inverting}] }
}
set master [[ord::get_db] findMaster [expr {$inverting ? "sg13g2_inv_16" : "sg13g2_buf_16"}]]
set output [expr {$inverting ? "Y" : "X"}]

foreach {part offset} {u_part1 120.0 u_part3 -120.0} {
    set buffer [odb::dbInst_create $block $master ${part}_clock_driver]
    set net    [odb::dbNet_create $block ${part}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm $output] connect $net
    $buffer setLocation [expr {$ingress_x - [$master getWidth]}] [expr {$channel_y + round($offset * $dbu)}]
    $buffer setPlacementStatus PLACED

    set pin [[$block findInst $part] findITerm clk_core]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    puts "east partitions: $part clocked from [$branch getName] by [$buffer getName] ([$master getName])"
}

# The branch's driver was sized by the tree builder for its own subtree and
# may be a 1x cell. With the two east drivers and their wire it then switched
# in 0.35 ns and clocked an east partition 0.57 ns after its west neighbour
# at the fast corner, which broke hold on the responses across the vertical
# channel. A driver under 8x takes the 8x cell of its own kind, which keeps
# its polarity.
set branch_driver [driver_of $branch]
set branch_master [[$branch_driver getMaster] getName]
if {[regexp {^(sg13g2_(buf|inv))_([0-9]+)$} $branch_master -> family kind strength]} {
    if {$strength < 8} {
        $branch_driver swapMaster [[ord::get_db] findMaster ${family}_8]
        puts "east partitions: [$branch_driver getName] $branch_master -> ${family}_8"
    }
} else {
    error "east partitions: branch driver [$branch_driver getName] is a $branch_master"
}

# ----------------------------------------------------------------------------
# Clock buffers without load
# ----------------------------------------------------------------------------
# The tree builder leaves a level-4 buffer of clk_core at the south margin
# with no sink below it, and the east partitions' old leaf buffers lose
# theirs above. Each clock buffer that drives nothing goes, and so does its
# driver once that drives nothing either.
set unloaded 1
while {$unloaded > 0} {
    set unloaded 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} { continue }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} { continue }
        set driver [[lindex $iterms 0] getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} { continue }
        puts "clock buffers: [$driver getName] ([[$driver getMaster] getName]) drives nothing and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr unloaded
    }
}
global_connect

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. trm_top long_nets.tcl]
estimate_parasitics -placement

# Setup alone is repaired here. The placement estimate prices the long
# clock nets into the east partitions and the egress strip on the lower
# layers, which makes their ends up to 0.5 ns late at the fast corner,
# and hold repair then pads paths between partitions that no buffer can
# reach. Hold is repaired after global routing, on the routes' layers.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Repair may take out the buffer that placement put behind an input port,
# as it did behind rst_core_n. Every input that reaches a cell other than a
# buffer gets one again, beside its pin, and no later repair may remove it.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer \
        -net_name port_buffer_net -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr port_buffers
}
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "cts_repair: $port_buffers input ports buffered again"

# A port's own buffer may have been placed beside its logic, far from the
# pin, which left a buf_1 driving 1.2 mm to bist_fail[4]. Each buffer that
# serves a port alone goes next to its pin, and repair sizes the wire
# behind it.
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set distance [expr {abs([$pin xMin] - [$box xMin]) + abs([$pin yMin] - [$box yMin])}]
    if {$distance < 50 * $dbu} continue
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "cts_repair: $moved port buffers moved to their pins"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
