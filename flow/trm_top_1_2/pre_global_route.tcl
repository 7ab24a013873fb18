# ============================================================================
# pre_global_route.tcl
# Routing capacity, long net layers, partition nets and diodes
# ============================================================================

source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] .. trm_top long_nets.tcl]

# ----------------------------------------------------------------------------
# Nets between partitions
# ----------------------------------------------------------------------------
# A net from one partition to its neighbour crosses the vertical channel,
# where no cell can stand. Hold repair would pad it through a strip 1.6 mm
# away, so such nets are left as they are, and their hold rests on the
# clock tree.
set block [ord::get_db_block]
set between 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set cells [lsearch -all -inline -not [lmap iterm $iterms { [[$iterm getInst] getMaster] isBlock }] 1]
    if {[llength $cells]} continue
    $net setDoNotTouch 1
    incr between
}
puts "pre_global_route: $between nets between partitions left untouched"

source [file join [file dirname [info script]] .. trm_top partition_diodes.tcl]
