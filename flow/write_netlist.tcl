# ============================================================================
# write_netlist.tcl
# Logic netlist of a changed level
# ============================================================================

# Antenna, fill and decap cells are left out, as in the flow's own netlist.
read_db $::env(STAGE_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP} ||
            [regexp {_(fill|decap)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
