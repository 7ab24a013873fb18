# ============================================================================
# pdn.tcl
# Top power grid on TopMetal2, joining the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# TopMetal2 straps cross the whole die and are the block's supply pins.
# They are 10 um wide with 20 um between neighbours, four times the
# spacing that the kit's TM2.bR rule asks of lines over 5 um wide. The
# strips' rails reach them through TopMetal1 stripes.
#
# At an offset of 30 um the south margin holds a VSS strap only, and the
# margin's TopMetal1 stubs of VDD, which the south partitions cut short,
# would have no strap above them; the grid builder would then add one of
# its own. A VDD strap at 9 to 19 um is therefore drawn here,
# 9.78 um below the VSS strap. The north margin holds one strap of each
# net already.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid top -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_stripe  -grid top -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 30.0
add_pdn_stripe  -grid top -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 10.22 -number_of_straps 1 -nets VDD
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# A partition's supply pins are its TopMetal1 stripes, which the straps
# above join where they cross.
define_pdn_grid -name partition -macro -cells trm_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
