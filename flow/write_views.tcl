# ============================================================================
# write_views.tcl
# Abstract, timing and netlist views of a routed block
# ============================================================================

# One corner a session: with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)

# Libraries of this corner alone
set cells  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$memory.lib
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
    foreach lib $::env(VIEW_BLOCK_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(STAGE_ODB)
set design [[ord::get_db_block] getName]

# The SDC has no driving cells, since the model would count the clock
# port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)
puts "views: $design $corner, [file tail $::env(STAGE_SPEF)], $::env(VIEW_LIB)"

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: $design abstract, $::env(VIEW_LEF)"
}

# Netlist with supply pins
# Antenna, fill and decap cells are left out, as in the flow's own netlist,
# so that both netlists hold the same instances.
if {[info exists ::env(VIEW_PG_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap term [$master getMTerms] {
                expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}
            }]
            if {$signals eq {} || [$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_PG_NETLIST)
    puts "views: $design netlist with supply pins, $::env(VIEW_PG_NETLIST)"
}
