# ============================================================================
# extract_nominal.tcl
# Nominal extraction of a routed database
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_db $::env(STAGE_ODB)

# cut resistances from the kit's technology LEF
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
        puts "extract: [$layer getName] has no resistance"
    }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets, $::env(OUT_SPEF)"
