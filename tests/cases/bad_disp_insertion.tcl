# ============================================================================
# bad_disp_insertion.tcl
# Slows every cell on the clk_disp port's net
# ============================================================================

set slowed {}
foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk_disp]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set_assigned_delay -cell -from $load -to $output 6.0
    }
    lappend slowed [get_full_name $cell]
}
if {[llength $slowed] == 0} {
    puts "FLAT FAIL: no cell on clk_disp to slow"
    exit 1
}
puts "slowed [join $slowed ", "] by 6 ns"
