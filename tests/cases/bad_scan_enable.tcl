# ============================================================================
# bad_scan_enable.tcl
# Cuts the shift enable from one partition scan flip-flop
# ============================================================================

# The pattern u_part3/*/SCE finds nothing, since get_pins matches one level
# of the hierarchy, so the partition's enables are picked from the whole list.
set cut ""
foreach pin [get_pins -hierarchical */SCE] {
    set name [get_full_name $pin]
    if {[string match u_part3/* $name] && [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set cut $pin
        break
    }
}
if {$cut eq ""} {
    puts "FLAT FAIL: no scan flip-flop enable in u_part3 to cut"
    exit 1
}
set_false_path -from [get_ports scan_en] -to $cut
puts "scan enable cut at [get_full_name $cut]"
