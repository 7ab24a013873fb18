# ============================================================================
# config.mk
# Flow settings of release 1.6's top level trm_top
# ============================================================================

# Release 1.6 lays its own netlist out with release 1.5's settings.
PROJECT_ROOT      ?= $(CURDIR)
include $(PROJECT_ROOT)/flow/trm_top_1_5/config.mk

export SYNTH_NETLIST_FILES  = $(PROJECT_ROOT)/build/trm_top_1_6/synth/trm_top.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/trm_top_1_6_func.sdc

# Metal2 share of the ingress strip, 0.33 before: the route after timing
# repair ended one track over there
export INGRESS_METAL2       = 0.30

# The pointer synchronizers' second stages feed a third, so no scan chain
# may end on them.
export SCAN_INNER_STAGES    = *g_write_sync*u_sync.q* *g_read_sync*u_sync.q*
