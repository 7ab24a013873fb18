# ============================================================================
# config.mk
# Flow settings of release 1.5's top level trm_top
# ============================================================================

# Release 1.5 lays its own netlist out with release 1.3's settings, on
# release 1.2's floorplan and release 1.4's partition views.
PROJECT_ROOT      ?= $(CURDIR)
PART_VIEW_DIR     ?= $(PROJECT_ROOT)/build/trm_part_1_4/views
include $(PROJECT_ROOT)/flow/trm_top_1_3/config.mk

export SYNTH_NETLIST_FILES  = $(PROJECT_ROOT)/build/trm_top_1_5/synth/trm_top.v

# Metal2 share of the egress strip's first gcell column, where the first
# global route ended one track over at the strip's 0.66
export EGRESS_EDGE_METAL2   = 0.50
