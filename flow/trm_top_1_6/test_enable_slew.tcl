# ============================================================================
# test_enable_slew.tcl
# Drivers of the test enable tree sized for transition
# ============================================================================

# The flow holds test_mode at 0, so its repairs never see the transitions
# of its tree, while the sign-off transition check times them in both
# modes. Each buffer of the tree whose worst load transition is over
# TEST_ENABLE_SLEW_TARGET at the slow corner, on the extraction read here,
# is sized up until it is under it or the largest buffer is reached.
set target [expr {double($::env(TEST_ENABLE_SLEW_TARGET))}]
set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
unset_case_analysis [get_ports test_mode]

proc worst_load_slew {inst} {
    set worst 0.0
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [$iterm getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Buffers of the tree
# ----------------------------------------------------------------------------
set buffers {}
set nets [list [[$block findBTerm test_mode] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] getName] ni $ladder} continue
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
    }
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------
foreach inst $buffers {
    set from [[$inst getMaster] getName]
    set slew [worst_load_slew $inst]
    while {$slew > $target} {
        set index [lsearch -exact $ladder [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $ladder] - 1} break
        replace_cell [$inst getName] [lindex $ladder [expr {$index + 1}]]
        set slew [worst_load_slew $inst]
    }
    set to [[$inst getMaster] getName]
    if {$to ne $from} {
        note [format "test enable %-16s %s to %s, worst load transition %.3f ns" [$inst getName] $from $to $slew]
    }
}
note [format "test enable tree: %d buffers, worst load transition %.3f ns" [llength $buffers] \
    [tcl::mathfunc::max 0.0 {*}[lmap inst $buffers { worst_load_slew $inst }]]]
set_case_analysis 0 [get_ports test_mode]
