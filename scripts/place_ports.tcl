# ============================================================================
# place_ports.tcl
# Top port placement hook on a saved stage
# ============================================================================

read_db $::env(STAGE_ODB)
source $::env(PORT_SCRIPT)
