# ============================================================================
# cut_disp_clock.tcl
# Cuts the clk_disp tree at its first buffer
# ============================================================================

set cut ""
foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk_disp]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match sg13g2_buf* [get_property $cell ref_name]]} {
        set cut $cell
        break
    }
}
if {$cut eq ""} {
    puts "FLAT FAIL: no buffer on clk_disp to cut"
    exit 1
}
set_disable_timing $cut
puts "clk_disp cut at [get_full_name $cut]"
