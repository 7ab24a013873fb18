# ============================================================================
# si.mk
# Glitch bounds of both levels at three corners
# ============================================================================

# Release 1.3's routed levels and their sign-off extractions by default. The
# layouts of a later release are given through these variables, for example
# GLITCH_TOP_DIR=build/trm_top_1_4 GLITCH_TOP_SPEF=build/signoff/rec_top14/parasitics/CORNER.spef.
# CORNER in a SPEF name stands for the corner's Liberty name.
GLITCH_CORNERS      ?= slow typ fast
GLITCH_PLATFORM     ?= $(KIT_DIR)/ihp-sg13g2
GLITCH_TECH_LEF     ?= $(GLITCH_PLATFORM)/lef/sg13g2_tech.lef
GLITCH_RULES        ?= $(GLITCH_PLATFORM)/IHP_rcx_patterns.rules
GLITCH_LIMIT        ?= 0.30
GLITCH_FREE_PORTS   ?= test_mode scan_en
GLITCH_FAULT_CORNER ?= slow

# Driving cells of the input ports, as both modes' SDCs of both levels set them
GLITCH_PORT_DRIVERS ?= clk_core=sg13g2_buf_8/X clk_disp=sg13g2_buf_8/X *=sg13g2_buf_2/X

# The levels and sign-off runs of release 1.4, 1.5 or 1.6 with TOP_RELEASE set,
# both on release 1.4's partition
ifneq ($(filter 1.4 1.5 1.6,$(TOP_RELEASE)),)
GLITCH_TOP_DIR      ?= $(BUILD)/trm_top$(TOP_SUFFIX)
GLITCH_TOP_SPEF     ?= $(BUILD)/signoff/trm_top$(TOP_SUFFIX)/parasitics/CORNER.spef
GLITCH_PART_VIEWS   ?= $(BUILD)/trm_part_1_4/views
GLITCH_PART_DIR     ?= $(BUILD)/trm_part_1_4
GLITCH_PART_SPEF    ?= $(BUILD)/signoff/trm_part_1_4/parasitics/CORNER.spef
endif
GLITCH_TOP_DIR      ?= $(BUILD)/trm_top_1_3
GLITCH_TOP_DEF      ?= $(GLITCH_TOP_DIR)/final/trm_top.def
GLITCH_TOP_V        ?= $(GLITCH_TOP_DIR)/final/trm_top.v
GLITCH_TOP_SPEF     ?= $(BUILD)/signoff/rec_top13/parasitics/CORNER.spef
GLITCH_TOP_SDC      ?= constraints/trm_top$(if $(filter 1.6,$(TOP_RELEASE)),_1_6,_1_3)_func.sdc
GLITCH_PART_VIEWS   ?= $(BUILD)/trm_part_1_3/views
GLITCH_TOP_OUT      ?= $(GLITCH_TOP_DIR)/glitch
GLITCH_TOP_FAULT    ?= $(GLITCH_TOP_DIR)/check_fault/glitch

GLITCH_PART_DIR     ?= $(BUILD)/trm_part_1_3
GLITCH_PART_DEF     ?= $(GLITCH_PART_DIR)/final/trm_part.def
GLITCH_PART_V       ?= $(GLITCH_PART_DIR)/final/trm_part.v
GLITCH_PART_SPEF    ?= $(BUILD)/signoff/trm_part_1_3/parasitics/CORNER.spef
GLITCH_PART_SDC     ?= constraints/trm_part_1_3_func.sdc
GLITCH_MACROS       ?= RM_IHPSG13_1P_1024x64_c2_bm_bist
GLITCH_PART_OUT     ?= $(GLITCH_PART_DIR)/glitch
GLITCH_PART_FAULT   ?= $(GLITCH_PART_DIR)/check_fault/glitch

# ============================================================================
# Corner sessions and checks
# ============================================================================
# Liberty names of each corner. The SRAM is characterized at -55 C where the
# cells are at -40 C.
glitch_cells  = $(patsubst $(1)=%,%,$(filter $(1)=%,slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C))
glitch_macros = $(patsubst $(1)=%,%,$(filter $(1)=%,slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m55C))

GLITCH_SLEWS_top    = PART_LIB=$(GLITCH_PART_VIEWS)/trm_part_@corner@.lib NETLIST_FILE=$(GLITCH_TOP_V) TOP=trm_top \
                      SPEF_FILE=$(GLITCH_TOP_SPEF) SDC_FILE=$(GLITCH_TOP_SDC)
GLITCH_SLEWS_part   = MACROS="$(GLITCH_MACROS)" NETLIST_FILE=$(GLITCH_PART_V) TOP=trm_part \
                      SPEF_FILE=$(GLITCH_PART_SPEF) SDC_FILE=$(GLITCH_PART_SDC)
GLITCH_INPUTS_top   = --lef $(GLITCH_PART_VIEWS)/trm_part.lef
GLITCH_INPUTS_part  =
glitch_libs_top     = --liberty $(GLITCH_PART_VIEWS)/trm_part_$(1).lib
glitch_libs_part    = $(foreach macro,$(GLITCH_MACROS),--liberty $(GLITCH_PLATFORM)/lib/$(macro)_$(call glitch_macros,$(1)).lib)
GLITCH_SPEF_top     = $(GLITCH_TOP_SPEF)
GLITCH_SPEF_part    = $(GLITCH_PART_SPEF)
GLITCH_DEF_top      = $(GLITCH_TOP_DEF)
GLITCH_DEF_part     = $(GLITCH_PART_DEF)
GLITCH_OUT_top      = $(GLITCH_TOP_OUT)
GLITCH_OUT_part     = $(GLITCH_PART_OUT)
GLITCH_FAULT_top    = $(GLITCH_TOP_FAULT)
GLITCH_FAULT_part   = $(GLITCH_PART_FAULT)

# $(call glitch_slews,LEVEL,CORNER,DIR): driver slews of one corner session
glitch_slews = env PLATFORM_DIR=$(GLITCH_PLATFORM) LEVEL=$(1) CORNER=$(2) $(GLITCH_SLEWS_$(1)) \
    FREE_PORTS="$(GLITCH_FREE_PORTS)" OUT=$(3)/slews_$(2).txt \
    $(PNR_SCRIPT_RUN) scripts/corner_slews.tcl > $(3)/slews_$(2).log 2>&1 \
    || { tail -5 $(3)/slews_$(2).log; exit 1; }; grep -h "^corner slews" $(3)/slews_$(2).log

# $(call glitch_check,LEVEL,CORNER,DIR[,SPEF,DEF]): the check's command
# without its report, on the level's own SPEF and DEF unless others are given
glitch_check = python3 scripts/glitch.py --level $(1) --corner $(2) $(GLITCH_INPUTS_$(1)) \
    --spef $(or $(4),$(subst CORNER,$(call glitch_cells,$(2)),$(GLITCH_SPEF_$(1)))) \
    --def $(or $(5),$(GLITCH_DEF_$(1))) --slews $(3)/slews_$(2).txt \
    --liberty $(GLITCH_PLATFORM)/lib/sg13g2_stdcell_$(call glitch_cells,$(2)).lib $(call glitch_libs_$(1),$(2)) \
    --tech-lef $(GLITCH_TECH_LEF) --rules $(GLITCH_RULES) --limit $(GLITCH_LIMIT) \
    $(foreach driver,$(GLITCH_PORT_DRIVERS),--port-driver '$(driver)')

# $(call glitch_corners,LEVEL): every corner, failing at the end if one failed
glitch_corners = failed=0; mkdir -p $(GLITCH_OUT_$(1)); \
    $(foreach corner,$(GLITCH_CORNERS), \
        ( $(call glitch_slews,$(1),$(corner),$(GLITCH_OUT_$(1))) ) || failed=1; \
        $(call glitch_check,$(1),$(corner),$(GLITCH_OUT_$(1))) --report $(GLITCH_OUT_$(1))/glitch_$(corner).rpt \
            > $(GLITCH_OUT_$(1))/glitch_$(corner).log 2>&1 || failed=1; \
        grep -hE "^(glitch|FAIL|GLITCH)" $(GLITCH_OUT_$(1))/glitch_$(corner).log; ) \
    exit $$failed

.PHONY: top-glitch part-glitch
top-glitch: kit
	@$(call glitch_corners,top)

part-glitch: kit
	@$(call glitch_corners,part)

# ============================================================================
# Bad inputs
# ============================================================================
# A copy of the extraction without coupling must fail. The passing victim
# nearest the limit passes alone, and fails in a SPEF copy with one of its
# capacitors raised. Another passing victim fails in a DEF copy with a lane
# of its worst aggressor laid beside it at twice the least spacing, where
# the coupling is folded into the fringe and the SPEF is left as it was.
# $(call glitch_faults,LEVEL,CORNER,DIR)
glitch_faults = mkdir -p $(3) && ( $(call glitch_slews,$(1),$(2),$(3)) ) && \
    awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' \
        $(subst CORNER,$(call glitch_cells,$(2)),$(GLITCH_SPEF_$(1))) > $(3)/uncoupled.spef && \
    scripts/expect_fail.sh "has no coupling capacitances" \
        $(call glitch_check,$(1),$(2),$(3),$(3)/uncoupled.spef) --report $(3)/uncoupled.rpt && \
    $(call glitch_check,$(1),$(2),$(3)) --report $(3)/plant.rpt --plant-spef $(3)/planted.spef $(3)/spef_victim.txt && \
    $(call glitch_check,$(1),$(2),$(3)) --report $(3)/spef_victim.rpt --net "$$(cat $(3)/spef_victim.txt)" && \
    scripts/expect_fail.sh "FAIL: $$(cat $(3)/spef_victim.txt) bound" \
        $(call glitch_check,$(1),$(2),$(3),$(3)/planted.spef) \
        --report $(3)/planted_spef.rpt --net "$$(cat $(3)/spef_victim.txt)" && \
    $(call glitch_check,$(1),$(2),$(3)) --report $(3)/plant.rpt --plant-def $(3)/planted.def $(3)/def_victim.txt && \
    $(call glitch_check,$(1),$(2),$(3)) --report $(3)/def_victim.rpt --net "$$(cat $(3)/def_victim.txt)" && \
    scripts/expect_fail.sh "FAIL: $$(cat $(3)/def_victim.txt) bound" \
        $(call glitch_check,$(1),$(2),$(3),,$(3)/planted.def) \
        --report $(3)/planted_def.rpt --net "$$(cat $(3)/def_victim.txt)"

.PHONY: top-glitch-fails part-glitch-fails
top-glitch-fails: kit
	@$(call glitch_faults,top,$(GLITCH_FAULT_CORNER),$(GLITCH_TOP_FAULT))

part-glitch-fails: kit
	@$(call glitch_faults,part,$(GLITCH_FAULT_CORNER),$(GLITCH_PART_FAULT))
