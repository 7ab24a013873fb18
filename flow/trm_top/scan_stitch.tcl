# ============================================================================
# scan_stitch.tcl
# Top scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(20.0 * $dbu)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# Every register of a domain is reset from its synchronizer, so a chain
# through the synchronizer would reset the domain with the data it shifts.
# Its two flops go back to plain ones and keep releasing the reset while
# the chains shift.
set plain [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set restored 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {![string match {u_*_reset_sync.*} [$inst getName]]} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] ni {SCD SCE}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $plain $name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    incr restored
}
if {$restored != 4} {
    utl::error FLW 44 "found $restored reset synchronizer flops, expected 4"
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The tree is not built yet, so a clock pin's net is driven by a port, a
# clock gate or a buffer, whose own input is traced in turn.
proc clock_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
        utl::error FLW 40 "scan flop [$inst getName] has no clock port behind its clock pin"
    }
    dict lappend domains $source $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage must not end a chain, or its output would
# leave through scan_out as well as into the second stage. The inner
# stages of longer synchronizers are named in SCAN_INNER_STAGES, as glob
# patterns, where a release has them.
proc first_stage {inst} {
    if {[string match *sync.stage1* [$inst getName]]} { return 1 }
    if {[info exists ::env(SCAN_INNER_STAGES)]} {
        foreach pattern $::env(SCAN_INNER_STAGES) {
            if {[string match $pattern [$inst getName]]} { return 1 }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are taken in bands of 20 um, alternating east and west. A chain runs
# north through its western half and back south through its eastern half,
# so that both ends lie at the scan pins on the south edge. The core chain's
# halves are the two strips, which it crosses once.
proc band_order {insts band northward} {
    set keyed [lmap inst $insts { list [expr {[lindex [center $inst] 1] / $band}] {*}[center $inst] $inst }]
    set keyed [lsort -integer -index 0 [expr {$northward ? "-increasing" : "-decreasing"}] $keyed]
    set result {}
    set eastward 1
    set index 0
    while {$index < [llength $keyed]} {
        set row [lindex $keyed $index 0]
        set run {}
        while {$index < [llength $keyed] && [lindex $keyed $index 0] == $row} {
            lappend run [lindex $keyed $index]
            incr index
        }
        foreach item [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $run] {
            lappend result [lindex $item 3]
        }
        set eastward [expr {!$eastward}]
    }
    return $result
}

# Within each half the flops of one clock net follow each other, so that
# neighbours on the chain share a branch of the tree and little skew. The
# nets are taken in the order of their centres along the half.
proc half_order {insts band northward} {
    set nets {}
    foreach inst $insts {
        dict lappend nets [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {name members} $nets {
        set ys [lmap inst $members { lindex [center $inst] 1 }]
        lappend keyed [list [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
    }
    set result {}
    foreach item [lsort -real -index 0 [expr {$northward ? "-increasing" : "-decreasing"}] $keyed] {
        lappend result {*}[band_order [lindex $item 1] $band $northward]
    }
    return $result
}

proc chain_order {insts band split_x} {
    set west {}
    set east {}
    foreach inst $insts {
        if {[lindex [center $inst] 0] < $split_x} { lappend west $inst } else { lappend east $inst }
    }
    concat [half_order $west $band 1] [half_order $east $band 0]
}

proc median_x {insts} {
    set xs [lsort -integer [lmap inst $insts { lindex [center $inst] 0 }]]
    lindex $xs [expr {[llength $xs] / 2}]
}

# The partitions' west column starts the array, which divides the strips.
set array_x ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trm_part"} continue
    set x [[$inst getBBox] xMin]
    if {$array_x eq "" || $x < $array_x} { set array_x $x }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_buffer {block master name location} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

set stitched 0
foreach chain $::env(SCAN_CHAINS) {
    lassign [split $chain :] domain scan_in scan_out
    if {![dict exists $domains $domain]} {
        utl::error FLW 41 "no scan flop on $domain for $scan_in"
    }
    set flops [dict get $domains $domain]
    set split_x [expr {$domain eq "clk_core" ? $array_x : [median_x $flops]}]
    set order [chain_order $flops $band $split_x]
    regexp {\[(\d+)\]} $scan_in -> index

    # The nearest flop that is no first stage moves to the end.
    set last [llength $order]
    while {$last > 0 && [first_stage [lindex $order [expr {$last - 1}]]]} { incr last -1 }
    if {$last < [llength $order]} {
        set flop [lindex $order [expr {$last - 1}]]
        set order [concat [lreplace $order [expr {$last - 1}] [expr {$last - 1}]] [list $flop]]
    }

    # Input buffer between scan_in and the first flop
    set in_net [[$block findBTerm $scan_in] getNet]
    set buffer [port_buffer $block $buffer_master scan_in${index}_buffer [[lindex $order 0] getLocation]]
    set head [odb::dbNet_create $block scan_in${index}_chain]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $head

    set previous $head
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # The port leaves its constant for a net of its own from an output
    # buffer. The tie cell and any buffer behind it go once they drive
    # nothing else.
    set port [$block findBTerm $scan_out]
    set net [$port getNet]
    $port disconnect
    set out_net [odb::dbNet_create $block scan_out${index}_port]
    $port connect $out_net
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf* $master]} {
            utl::error FLW 42 "$scan_out is driven by [$driver getName] ($master), not a constant"
        }
        set input [expr {[$driver findITerm A] eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    set buffer [port_buffer $block $buffer_master scan_out${index}_buffer [[lindex $order end] getLocation]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net

    # Manhattan length between neighbours, for the log
    set points [concat [list [[$block findBTerm $scan_in] getBBox]] [lmap flop $order { $flop getBBox }] \
        [list [$port getBBox]]]
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set a [lindex $points [expr {$i - 1}]]
        set b [lindex $points $i]
        set length [expr {$length + abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
    }
    puts [format "scan_stitch: chain %s %s %s -> %s, %d flops, first %s, last %s, %.0f um between neighbours" \
        $index $domain $scan_in $scan_out [llength $order] [[lindex $order 0] getName] \
        [[lindex $order end] getName] [expr {$length / $dbu}]]
    incr stitched [llength $order]
    dict unset domains $domain
}

if {[dict size $domains]} {
    utl::error FLW 43 "scan flops on [dict keys $domains] belong to no chain"
}
puts "scan_stitch: $stitched flops on [llength $::env(SCAN_CHAINS)] chains"

# The new buffers take the rails of the other cells.
global_connect
