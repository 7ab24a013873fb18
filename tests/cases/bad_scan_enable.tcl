# ============================================================================
# bad_scan_enable.tcl
# Cuts the shift enable from one partition scan flip-flop
# ============================================================================

set pin [lindex [get_pins -hierarchical u_part3/*/SCE] 0]
set_false_path -from [get_ports scan_en] -to $pin
puts "scan enable cut at [get_full_name $pin]"
