# ============================================================================
# config.mk
# Flow settings of release 1.4's top level trm_top
# ============================================================================

# Release 1.4 finishes release 1.3's routed top after its hold ECO, on
# release 1.4's partition views, with release 1.3's settings.
PROJECT_ROOT      ?= $(CURDIR)
PART_VIEW_DIR     ?= $(PROJECT_ROOT)/build/trm_part_1_4/views
include $(PROJECT_ROOT)/flow/trm_top_1_3/config.mk
