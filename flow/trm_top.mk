# ============================================================================
# trm_top.mk
# Partition abstract and top-level layout targets
# ============================================================================

# ----------------------------------------------------------------------------
# Release of the top
# ----------------------------------------------------------------------------
# make top-layout builds release 1.0's top, which release 1.1 keeps, and
# make top-layout TOP_RELEASE=1.2 to 1.6 builds a later release's beside it.
# A release has its own hook folder, work area and build folder. Its folder
# holds the hooks that differ from the release it builds on (release 1.2
# for release 1.3, release 1.0 for release 1.2), and every other hook is
# read from there.
TOP_RELEASE   ?=
TOP_SUFFIX    := $(if $(TOP_RELEASE),_$(subst .,_,$(TOP_RELEASE)))
TOP_HOOK_DIR  := flow/trm_top$(TOP_SUFFIX)
ifeq ($(wildcard $(TOP_HOOK_DIR)/config.mk),)
$(error TOP_RELEASE=$(TOP_RELEASE) has no $(TOP_HOOK_DIR)/config.mk)
endif
TOP_BASE_DIRS := $(if $(filter 1.6,$(TOP_RELEASE)),flow/trm_top_1_5) $(if $(filter 1.4 1.5 1.6,$(TOP_RELEASE)),flow/trm_top_1_3) $(if $(filter 1.3 1.4 1.5 1.6,$(TOP_RELEASE)),flow/trm_top_1_2) \
                 flow/trm_top

# $(call top_hooks,NAMES..): the release's own copy of each hook, or the one it builds on
top_hooks = $(foreach hook,$(1),$(firstword $(wildcard $(TOP_HOOK_DIR)/$(hook) $(addsuffix /$(hook),$(TOP_BASE_DIRS))) flow/trm_top/$(hook)))

# Hooks that only release 1.3 has, which its placement and back end read
# beside the others
TOP_OWN_HOOKS := $(if $(filter 1.3 1.4 1.5 1.6,$(TOP_RELEASE)),$(filter-out %/eco.tcl,$(wildcard flow/trm_top_1_3/*.tcl)))

# Constraints: release 1.3 adds the transition limits, which releases 1.4
# and 1.5 keep. Release 1.6's state the crossings of its synchronizers.
TOP_SDC_BASE  := constraints/trm_top$(if $(filter 1.6,$(TOP_RELEASE)),_1_6,$(if $(filter 1.3 1.4 1.5,$(TOP_RELEASE)),_1_3))
TOP_SDC       := $(TOP_SDC_BASE)_func.sdc

# Releases 1.5 and 1.6 synthesize their own tops. Every earlier top starts
# from release 1.0's netlist.
ifeq ($(TOP_RELEASE),1.5)
TOP_NETLIST_DIR   := $(TOP15_SYNTH)
TOP_NETLIST_STAGE := synth-top-1.5
else ifeq ($(TOP_RELEASE),1.6)
TOP_NETLIST_DIR   := $(TOP16_SYNTH)
TOP_NETLIST_STAGE := synth-top-1.6
else
TOP_NETLIST_DIR   := $(TOP_SYNTH)
TOP_NETLIST_STAGE := synth-top
endif

# Release 1.1's layouts and sign-off read release 1.0's top, so their
# targets refuse another release. make signoff sets the release itself.
ifneq ($(TOP_RELEASE),)
TOP_1_0_GOALS := release-1.0 release-1.0-signoff check-release-1.0 check-release-1.0-fails release-1.0-checksums \
                 eco-top-layout eco-top-signoff check-release-1.1 check-release-1.1-fails release-1.1-checksums \
                 signoff top-early
ifneq ($(filter $(TOP_1_0_GOALS),$(MAKECMDGOALS)),)
$(error $(filter $(TOP_1_0_GOALS),$(MAKECMDGOALS)) must run without TOP_RELEASE)
endif
endif

ABSTRACT_DIR  := $(abspath $(BUILD)/trm_top/abstract)
TOP_BUILD     := $(BUILD)/trm_top$(TOP_SUFFIX)
TOP_WORK      := $(abspath $(BUILD)/trm_top$(TOP_SUFFIX)_flow)
TOP_RESULTS   := $(TOP_WORK)/results/ihp-sg13g2/trm_top/base
TOP_CONFIG    := $(TOP_HOOK_DIR)/config.mk
TOP_FLOW       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_WORK) \
                 PROJECT_ROOT=$(CURDIR) KIT_DIR=$(KIT_DIR) PART_VIEW_DIR=$(PART_VIEW_DIR) \
                 $(FLOW_TOOL_VARS)

# ============================================================================
# Partition abstract
# ============================================================================
# The views are taken from the placed partition. Each corner is timed in a
# session of its own, because with several corners loaded every view gets
# the slow corner's clock-to-output.
ABSTRACT_SOURCE := $(PART_RESULTS)/3_5_place_dp.odb
ABSTRACT_VIEWS  := $(ABSTRACT_DIR)/trm_part.lef \
                   $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/trm_part_$(corner).lib)
ABSTRACT_RUN     = PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 ABSTRACT_DIR=$(ABSTRACT_DIR) \
                   ABSTRACT_ODB=$(ABSTRACT_SOURCE) ABSTRACT_SDC=constraints/trm_part_func.sdc \
                   $(PNR_SCRIPT_RUN) flow/trm_top/part_abstract.tcl

.PHONY: part-abstract
part-abstract: kit part-place
	$(STAGE) part-abstract $(ABSTRACT_DIR)/.stamp \
	    --in $(ABSTRACT_SOURCE) constraints/trm_part_func.sdc flow/trm_top/part_abstract.tcl $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(ABSTRACT_VIEWS) -- \
	    sh -c 'mkdir -p $(ABSTRACT_DIR) && for corner in slow typ fast; do \
	        ABSTRACT_CORNER=$$corner $(ABSTRACT_RUN) > $(ABSTRACT_DIR)/$$corner.log 2>&1 \
	        || { tail -20 $(ABSTRACT_DIR)/$$corner.log; exit 1; }; done'

# ----------------------------------------------------------------------------
# Partition views of the top
# ----------------------------------------------------------------------------
# Release 1.0's top reads the routed partition's hand-off views, which are
# built first, release 1.2's reads release 1.1's and release 1.3's reads
# its own. Every stage below keys on their content, so new views (pins
# placed again, a new tree) start the top again from the first stage that
# reads them. TOP_VIEWS=1.1 lays release 1.3's top out on release 1.1's
# views, for work before release 1.3's partition is routed. TOP_ABSTRACT=1
# starts the top from the placed partition's abstract instead, before the
# partition is routed; its GDS step then has no partition GDS to merge.
ifeq ($(TOP_RELEASE)$(TOP_VIEWS),1.3)
PART_VIEW_DIR   := $(abspath $(BUILD)/trm_part_1_3/views)
PART_VIEW_STAGE := part13-views
else ifneq ($(filter 1.4 1.5 1.6,$(TOP_RELEASE)),)
PART_VIEW_DIR   := $(abspath $(BUILD)/trm_part_1_4/views)
PART_VIEW_STAGE := part14-views
else ifneq ($(TOP_RELEASE),)
PART_VIEW_DIR   := $(abspath $(ECO_VIEWS))
PART_VIEW_STAGE := eco-views
else ifneq ($(TOP_ABSTRACT),)
PART_VIEW_DIR   := $(ABSTRACT_DIR)
PART_VIEW_STAGE := part-abstract
else
PART_VIEW_DIR   := $(abspath $(PART_VIEWS))
PART_VIEW_STAGE := part-views
endif
TOP_PART_VIEWS  := $(PART_VIEW_DIR)/trm_part.lef \
                   $(foreach corner,slow typ fast,$(PART_VIEW_DIR)/trm_part_$(corner).lib)

# ============================================================================
# Top layout
# ============================================================================
TOP_HOOKS     := $(call top_hooks,partitions.tcl pdn.tcl fastroute.tcl) \
                 flow/trm_part/tracks.tcl flow/trm_part/scan_replace.tcl

# Release 1.2 puts every port where release 1.0's routed top has it, so
# that top is built first. Its build reads the partition's own views, which
# must exist when make starts.
TOP_PORT_REFERENCE := $(BUILD)/trm_top/final/trm_top.def
ifneq ($(TOP_RELEASE),)
TOP_PORT_DEF       := $(TOP_PORT_REFERENCE)
TOP_PORT_STAGE     := top-port-reference
endif

.PHONY: top-port-reference
top-port-reference: part-views
	$(MAKE) --no-print-directory top-layout TOP_RELEASE=

.PHONY: top-synth-db top-floorplan top-gpl top-place

top-synth-db: $(TOP_NETLIST_STAGE) $(PART_VIEW_STAGE)
	$(STAGE) top-synth-db $(TOP_WORK)/.stamp_synth \
	    --in $(TOP_NETLIST_DIR)/trm_top.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_PART_VIEWS) \
	    --out $(TOP_RESULTS)/1_synth.odb -- \
	    $(TOP_FLOW) do-yosys do-1_synth

top-floorplan: top-synth-db
	$(STAGE) top-floorplan $(TOP_WORK)/.stamp_floorplan \
	    --in $(TOP_RESULTS)/1_synth.odb $(TOP_CONFIG) $(TOP_HOOKS) $(TOP_PART_VIEWS) \
	    --out $(TOP_RESULTS)/2_floorplan.odb -- \
	    $(TOP_FLOW) do-floorplan

top-gpl: top-floorplan $(TOP_PORT_STAGE)
	$(STAGE) top-gpl $(TOP_WORK)/.stamp_gpl \
	    --in $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) $(call top_hooks,pins.tcl long_nets.tcl \
	         post_global_place.tcl scan_stitch.tcl repeaters.tcl) $(TOP_OWN_HOOKS) $(TOP_PART_VIEWS) $(TOP_PORT_DEF) \
	    --out $(TOP_RESULTS)/3_3_place_gp.odb -- \
	    $(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement ends with setup repair, because a net between the strips can be
# sized but not buffered on its way across the array.
top-place: top-gpl
	$(STAGE) top-place $(TOP_WORK)/.stamp_place \
	    --in $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_CONFIG) $(call top_hooks,long_nets.tcl) $(TOP_PART_VIEWS) \
	    --out $(TOP_RESULTS)/3_6_place_repair_timing.odb -- \
	    $(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing

# ============================================================================
# Placed top: timing, DEF, early sign-off and picture
# ============================================================================
TOP_STAGE     ?= 3_6_place_repair_timing
TOP_PLACED    := $(TOP_BUILD)/place
TOP_DEF       := $(TOP_PLACED)/trm_top_$(TOP_STAGE).def
TOP_IMAGE     := $(TOP_PLACED)/trm_top_$(TOP_STAGE).png
README_IMAGE  := doc/images/trm_top$(TOP_SUFFIX)_placed.png

.PHONY: top-timing top-def top-early top-image

# Slow corner, ideal clocks, wires estimated from placement
top-timing: top-place
	mkdir -p $(TOP_BUILD)/timing
	PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 STAGE_NAME=$(TOP_STAGE) STAGE_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb \
	STAGE_SDC=$(TOP_SDC) REPORT=$(TOP_BUILD)/timing/$(TOP_STAGE).rpt \
	PART_LIB=$(PART_VIEW_DIR)/trm_part_slow.lib \
	    $(PNR_SCRIPT_RUN) flow/trm_top/report_timing.tcl > $(TOP_BUILD)/timing/$(TOP_STAGE).log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/timing/$(TOP_STAGE).log; exit 1; }
	@grep -h "^stage" $(TOP_BUILD)/timing/$(TOP_STAGE).log

top-def: top-place
	$(STAGE) top-def $(TOP_PLACED)/.stamp_$(TOP_STAGE) \
	    --in $(TOP_RESULTS)/$(TOP_STAGE).odb flow/write_def.tcl \
	    --out $(TOP_DEF) -- \
	    sh -c 'mkdir -p $(TOP_PLACED) && STAGE_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb STAGE_DEF=$(TOP_DEF) \
	        $(PNR_SCRIPT_RUN) flow/write_def.tcl > $(TOP_PLACED)/write_def.log 2>&1'

top-early: top-def
	signoff run signoff/trm_top.toml --early $(TOP_DEF) --out $(BUILD)/trm_top/signoff_early

# The picture in the README is a reduced copy of the full one.
top-image: top-def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 PART_LEF=$(PART_VIEW_DIR)/trm_part.lef \
	STAGE_DEF=$(abspath $(TOP_DEF)) IMAGE=$(abspath $(TOP_IMAGE)) \
	    openroad -exit -no_init flow/trm_top/save_image.tcl > $(TOP_PLACED)/save_image.log 2>&1 \
	    || { tail -20 $(TOP_PLACED)/save_image.log; exit 1; }
	mkdir -p $(dir $(README_IMAGE))
	convert $(TOP_IMAGE) -resize 900x -colors 64 -strip $(README_IMAGE)

# ============================================================================
# Top back end: clock trees, routing, GDS
# ============================================================================
TOP_FINAL       := $(TOP_BUILD)/final

# The top's GDS with the partition's merged in, the stage that writes it and
# the sign-off configuration that judges it: release 1.1 merges release
# 1.0's top with the changed partition, and a later release merges its own.
ifneq ($(TOP_RELEASE),)
TOP_GDS           = $(TOP_FINAL)/trm_top.gds
TOP_GDS_STAGE    := top-layout
TOP_SIGNOFF_NAME := trm_top$(TOP_SUFFIX)
else
TOP_GDS           = $(ECO_TOP_FINAL)/trm_top.gds
TOP_GDS_STAGE    := eco-top-layout
TOP_SIGNOFF_NAME := trm_top_eco
endif
TOP_ROUTE_CORES ?= 4
TOP_BE_INPUTS    = $(TOP_CONFIG) $(call top_hooks,$(notdir $(filter-out flow/trm_top/eco.tcl,$(wildcard flow/trm_top/*.tcl)))) \
                   $(TOP_OWN_HOOKS) $(TOP_PART_VIEWS) \
                   $(KIT_DIR)/MANIFEST.sha256

.PHONY: top-cts top-grt top-route top-finish top-gds top-layout

# The trees start from the repaired placement, which the flow's own copy
# step would replace by the detailed placement before it.
top-cts: top-place
	$(STAGE) top-cts $(TOP_WORK)/.stamp_cts \
	    --in $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_SDC) $(TOP_BE_INPUTS) \
	    --out $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc -- \
	    sh -c 'cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb && \
	        $(TOP_FLOW) do-3_place.sdc do-4_1_cts do-4_cts'

top-grt: top-cts
	$(STAGE) top-grt $(TOP_WORK)/.stamp_grt \
	    --in $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_BE_INPUTS) \
	    --out $(TOP_RESULTS)/5_1_grt.odb -- \
	    $(TOP_FLOW) do-5_1_grt

top-route: top-grt
	$(STAGE) top-route $(TOP_WORK)/.stamp_route \
	    --in $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BE_INPUTS) \
	    --out $(TOP_RESULTS)/5_3_fillcell.odb -- \
	    $(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell

# The last timing misses are mended on the routed database, and the result
# takes the place of the flow's routed stage. The hold margin of 0.15 ns
# covers the flow's mean clock arrival, taken with both corners loaded,
# against sign-off's, taken one corner at a time.
TOP_ECO_RUN = env LAYOUT_SCAN_EN_FREE=1 PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 PART_VIEW_DIR=$(PART_VIEW_DIR) \
              ECO_IN=$(TOP_RESULTS)/5_3_fillcell.odb ECO_OUT=$(TOP_RESULTS)/5_route.odb \
              ECO_SDC=$(TOP_SDC) HOLD_MARGIN=0.15 ECO_REPORT=$(TOP_BUILD)/eco/eco.rpt

# Scripts of the crosstalk hold ECO of releases 1.4 to 1.6
TOP14_SCRIPTS := scripts/si_hold_rounds.sh flow/si_hold_eco.tcl flow/write_netlist.tcl flow/trm_top_1_3/fastroute.tcl \
                 tools/si_timing.tcl scripts/flat_load.tcl scripts/extract_def.tcl scripts/scale_spef.py flow/write_def.tcl

.PHONY: top-eco
ifeq ($(TOP_RELEASE),1.4)
# Release 1.4 starts from release 1.3's routed top, and its ECO gives a
# delay cell to each pin that fails hold at the fast corner with crosstalk,
# alone or flat with release 1.4's partition, on release 1.4's partition
# views. Every other cell of release 1.3 keeps its place.
TOP14_START   := $(BUILD)/trm_top_1_3_flow/results/ihp-sg13g2/trm_top/base
TOP14_PART    := $(BUILD)/trm_part_1_4/final

top-start-1.3:
	$(MAKE) --no-print-directory top-eco TOP_RELEASE=1.3

top-eco: top-start-1.3 part14-spef $(PART_VIEW_STAGE)
	$(STAGE) top-eco $(TOP_WORK)/.stamp_eco \
	    --in $(TOP14_START)/5_route.odb $(TOP14_START)/5_route.sdc $(TOP14_PART)/trm_part.v $(TOP14_PART)/trm_part_fast.spef \
	         $(PART_VIEW_DIR)/trm_part_fast.lib $(PART_VIEW_DIR)/trm_part_slow.lib $(PART_VIEW_DIR)/trm_part.lef \
	         constraints/trm_top_1_3_func.sdc constraints/trm_top_1_3_shift.sdc $(TOP14_SCRIPTS) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/rounds/cells.txt -- \
	    sh -c 'mkdir -p $(TOP_RESULTS) $(TOP_BUILD) && cp $(TOP14_START)/5_route.sdc $(TOP_RESULTS)/5_route.sdc && \
	        env PNR="$(PNR_EXE)" OPENROAD=$(OPENROAD) PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 LEVEL=top \
	            LEVEL_SDC=constraints/trm_top_1_3_MODE.sdc FLAT_SDC=constraints/trm_top_1_3_MODE.sdc \
	            PART_LIB=$(PART_VIEW_DIR)/trm_part_fast.lib OTHER_NETLIST=$(TOP14_PART)/trm_part.v \
	            OTHER_SPEF=$(TOP14_PART)/trm_part_fast.spef \
	            EXTRACT_LEFS="$(KIT_DIR)/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_DIR)/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PART_VIEW_DIR)/trm_part.lef" \
	            ECO_LIBS=$(PART_VIEW_DIR)/trm_part_slow.lib ECO_TOP_LAYER=TopMetal1 ECO_FASTROUTE=flow/trm_top_1_3/fastroute.tcl \
	            scripts/si_hold_rounds.sh $(TOP14_START)/5_route.odb $(TOP_BUILD)/rounds $(TOP_RESULTS)/5_route.odb'
else ifneq ($(filter 1.5 1.6,$(TOP_RELEASE)),)
# Releases 1.5 and 1.6 mend their routed tops as release 1.3 did, give long
# clock wires a repeater, size cells up for setup with crosstalk, and then
# give a delay cell to each pin that fails hold at the fast corner with
# crosstalk, alone or flat with release 1.4's partition, as release 1.4 did.
TOP15_PART := $(BUILD)/trm_part_1_4/final
TOP15_EGRESS_EDGE_METAL2 := $(shell awk '$$2 == "EGRESS_EDGE_METAL2" { print $$4 }' flow/trm_top_1_5/config.mk)
TOP16_INGRESS_METAL2     := $(shell awk '$$2 == "INGRESS_METAL2" { print $$4 }' $(TOP_CONFIG))
TOP15_SHARES             := EGRESS_EDGE_METAL2=$(TOP15_EGRESS_EDGE_METAL2)$(if $(TOP16_INGRESS_METAL2), INGRESS_METAL2=$(TOP16_INGRESS_METAL2))

.PHONY: top-eco-timing
top-eco-timing: top-route
	$(STAGE) top-eco-timing $(TOP_WORK)/.stamp_eco_timing \
	    --in $(TOP_RESULTS)/5_3_fillcell.odb $(call top_hooks,eco.tcl) $(TOP_BE_INPUTS) \
	    --out $(TOP_RESULTS)/5_route_timing.odb -- \
	    sh -c 'mkdir -p $(TOP_BUILD)/eco && \
	        $(TOP_ECO_RUN) ECO_OUT=$(TOP_RESULTS)/5_route_timing.odb $(TOP15_SHARES) \
	        $(PNR_SCRIPT_RUN) $(call top_hooks,eco.tcl) \
	        > $(TOP_BUILD)/eco/eco.log 2>&1 || { tail -20 $(TOP_BUILD)/eco/eco.log; exit 1; }'
	@grep -h "^eco" $(TOP_BUILD)/eco/eco.log

# A clock wire behind a buf_16 whose far end switches over 0.20 ns on the
# ECO's extraction gets a repeater.
.PHONY: top-eco-clock
top-eco-clock: top-eco-timing
	$(STAGE) top-eco-clock $(TOP_WORK)/.stamp_eco_clock \
	    --in $(TOP_RESULTS)/5_route_timing.odb flow/trm_top_1_5/clock_repeaters.tcl $(TOP_BE_INPUTS) \
	    --out $(TOP_RESULTS)/5_route_clock.odb -- \
	    sh -c 'mkdir -p $(TOP_BUILD)/eco && env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 PART_VIEW_DIR=$(PART_VIEW_DIR) \
	        ECO_IN=$(TOP_RESULTS)/5_route_timing.odb ECO_OUT=$(TOP_RESULTS)/5_route_clock.odb ECO_SDC=$(TOP_SDC) \
	        ECO_REPORT=$(TOP_BUILD)/eco/clock_repeaters.rpt CLOCK_SLEW_TARGET=0.20 $(TOP15_SHARES) \
	        $(PNR_SCRIPT_RUN) flow/trm_top_1_5/clock_repeaters.tcl > $(TOP_BUILD)/eco/clock_repeaters.log 2>&1 \
	        || { tail -20 $(TOP_BUILD)/eco/clock_repeaters.log; exit 1; }'
	@cat $(TOP_BUILD)/eco/clock_repeaters.rpt

# Cells on paths that fail setup with crosstalk at the slow corner, alone
# or flat with the partition, are sized up on the level's own extraction
# with its coupling, as the check reads it. The flat check's ends under
# the margin are listed first.
TOP15_SETUP_DIR := $(TOP_BUILD)/eco/crosstalk_setup

# Release 1.6 also sizes the test enable tree's buffers there, for the
# transition that sign-off reads with test_mode free.
TOP16_TEST_ENABLE := $(if $(filter 1.6,$(TOP_RELEASE)),flow/trm_top_1_6/test_enable_slew.tcl)
TOP16_TEST_ENV    := $(if $(TOP16_TEST_ENABLE),TEST_ENABLE_SLEW=$(TOP16_TEST_ENABLE) TEST_ENABLE_SLEW_TARGET=0.90)

# Ends within this margin of the limit, flat or alone, are sized to it.
# Release 1.6's first layout read -0.001 ns flat after the ECO's estimate
# of +0.058 ns at 0.05, so it takes 0.10.
TOP15_SETUP_MARGIN := $(if $(filter 1.6,$(TOP_RELEASE)),0.10,0.05)

# $(call crosstalk_setup_eco,IN,OUT,DIR,MARGIN): the stage's inputs, outputs
# and command, for a setup ECO with crosstalk from IN to OUT
define crosstalk_setup_eco
--in $(1) flow/trm_top_1_5/crosstalk_setup.tcl $(TOP16_TEST_ENABLE) flow/write_def.tcl scripts/extract_def.tcl \
         scripts/scale_spef.py flow/write_netlist.tcl tools/si_timing.tcl scripts/flat_load.tcl \
         $(TOP15_PART)/trm_part.v $(TOP15_PART)/trm_part_slow.spef $(TOP_BE_INPUTS) \
    --out $(2) -- \
    sh -c 'mkdir -p $(3) && \
        env STAGE_ODB=$(1) STAGE_DEF=$(3)/start.def \
            $(PNR_SCRIPT_RUN) flow/write_def.tcl > $(3)/def.log 2>&1 \
            || { tail -5 $(3)/def.log; exit 1; }; \
        env EXTRACT_LEFS="$(KIT_DIR)/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_DIR)/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PART_VIEW_DIR)/trm_part.lef" \
            STAGE_DEF=$(3)/start.def EXTRACT_RULES=$(KIT_DIR)/ihp-sg13g2/rcx_patterns.rules \
            OUT_SPEF=$(3)/start_nominal.spef $(OPENROAD) -exit -no_init -threads 4 scripts/extract_def.tcl \
            > $(3)/extract.log 2>&1 || { tail -5 $(3)/extract.log; exit 1; }; \
        python3 scripts/scale_spef.py --factor 1.12 $(3)/start_nominal.spef $(3)/start_slow.spef || exit 1; \
        env STAGE_ODB=$(1) OUT_NETLIST=$(3)/start.v \
            $(PNR_SCRIPT_RUN) flow/write_netlist.tcl > $(3)/netlist.log 2>&1 \
            || { tail -5 $(3)/netlist.log; exit 1; }; \
        env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 SI_LEVEL=flat SI_MODE=func SI_CORNER=slow REPORT=$(3)/flat.rpt \
            TOP_NETLIST=$(3)/start.v TOP_SPEF=$(3)/start_slow.spef \
            PART_NETLIST=$(TOP15_PART)/trm_part.v PART_SPEF=$(TOP15_PART)/trm_part_slow.spef FLAT_SDC=$(TOP_SDC) \
            SI_ENDPOINTS=$(3)/flat_ends.txt SI_ENDPOINT_MARGIN=$(4) \
            $(PNR_SCRIPT_RUN) tools/si_timing.tcl > $(3)/flat.log 2>&1; \
        grep -h "^si flat" $(3)/flat.log && test -f $(3)/flat_ends.txt \
            || { tail -5 $(3)/flat.log; exit 1; }; \
        env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 PART_VIEW_DIR=$(PART_VIEW_DIR) FLAT_ENDPOINTS=$(3)/flat_ends.txt \
            ECO_IN=$(1) ECO_SPEF=$(3)/start_slow.spef \
            ECO_OUT=$(2) ECO_SDC=$(TOP_SDC) ECO_REPORT=$(3)/eco.rpt \
            $(TOP15_SHARES) $(TOP16_TEST_ENV) SETUP_ECO_MARGIN=$(4) \
            $(PNR_SCRIPT_RUN) flow/trm_top_1_5/crosstalk_setup.tcl > $(3)/eco.log 2>&1 \
            || { tail -20 $(3)/eco.log; exit 1; }'
endef

.PHONY: top-eco-setup
top-eco-setup: top-eco-clock part14-spef
	$(STAGE) top-eco-setup $(TOP_WORK)/.stamp_eco_setup \
	    $(call crosstalk_setup_eco,$(TOP_RESULTS)/5_route_clock.odb,$(TOP_RESULTS)/5_route_setup.odb,$(TOP15_SETUP_DIR),$(TOP15_SETUP_MARGIN))
	@cat $(TOP15_SETUP_DIR)/eco.rpt

# Release 1.6's hold rounds move the routes of setup paths that the ECO
# above had just met, so a second pass of that ECO, at 0.05 ns, ends its
# back end on the routed database. Release 1.5's rounds end it.
TOP15_HOLD_ODB := $(TOP_RESULTS)/5_route$(if $(filter 1.6,$(TOP_RELEASE)),_hold).odb

top-eco: top-eco-setup part14-spef $(PART_VIEW_STAGE)
	$(STAGE) top-eco $(TOP_WORK)/.stamp_eco \
	    --in $(TOP_RESULTS)/5_route_setup.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP15_PART)/trm_part.v $(TOP15_PART)/trm_part_fast.spef \
	         $(PART_VIEW_DIR)/trm_part_fast.lib $(PART_VIEW_DIR)/trm_part_slow.lib $(PART_VIEW_DIR)/trm_part.lef \
	         $(TOP_SDC_BASE)_func.sdc $(TOP_SDC_BASE)_shift.sdc $(TOP14_SCRIPTS) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(TOP15_HOLD_ODB) $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/rounds/cells.txt -- \
	    sh -c 'mkdir -p $(TOP_RESULTS) $(TOP_BUILD) && cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc && \
	        env PNR="$(PNR_EXE)" OPENROAD=$(OPENROAD) PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 LEVEL=top \
	            LEVEL_SDC=$(TOP_SDC_BASE)_MODE.sdc FLAT_SDC=$(TOP_SDC_BASE)_MODE.sdc \
	            PART_LIB=$(PART_VIEW_DIR)/trm_part_fast.lib OTHER_NETLIST=$(TOP15_PART)/trm_part.v \
	            OTHER_SPEF=$(TOP15_PART)/trm_part_fast.spef \
	            EXTRACT_LEFS="$(KIT_DIR)/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_DIR)/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PART_VIEW_DIR)/trm_part.lef" \
	            ECO_LIBS=$(PART_VIEW_DIR)/trm_part_slow.lib ECO_TOP_LAYER=TopMetal1 ECO_FASTROUTE=flow/trm_top_1_3/fastroute.tcl \
	            $(TOP15_SHARES) \
	            scripts/si_hold_rounds.sh $(TOP_RESULTS)/5_route_setup.odb $(TOP_BUILD)/rounds $(TOP15_HOLD_ODB)'

ifeq ($(TOP_RELEASE),1.6)
TOP_FINISH_STAGE := top-eco-final

.PHONY: top-eco-final
top-eco-final: top-eco part14-spef
	$(STAGE) top-eco-final $(TOP_WORK)/.stamp_eco_final \
	    $(call crosstalk_setup_eco,$(TOP15_HOLD_ODB),$(TOP_RESULTS)/5_route.odb,$(TOP_BUILD)/eco/crosstalk_final,0.05)
	@cat $(TOP_BUILD)/eco/crosstalk_final/eco.rpt
endif
else
top-eco: top-route
	$(STAGE) top-eco $(TOP_WORK)/.stamp_eco \
	    --in $(TOP_RESULTS)/5_3_fillcell.odb $(call top_hooks,eco.tcl) $(TOP_BE_INPUTS) \
	    --out $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc -- \
	    sh -c 'mkdir -p $(TOP_BUILD)/eco && cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/5_route.sdc && \
	        $(TOP_ECO_RUN) $(PNR_SCRIPT_RUN) $(call top_hooks,eco.tcl) \
	        > $(TOP_BUILD)/eco/eco.log 2>&1 || { tail -20 $(TOP_BUILD)/eco/eco.log; exit 1; }'
	@grep -h "^eco" $(TOP_BUILD)/eco/eco.log
endif

top-finish: $(or $(TOP_FINISH_STAGE),top-eco)
	$(STAGE) top-finish $(TOP_WORK)/.stamp_finish \
	    --in $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_BE_INPUTS) \
	    --out $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v -- \
	    $(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The partition's GDS is merged in by KLayout, with the SRAMs inside it.
top-gds: top-finish
	$(STAGE) top-gds $(TOP_WORK)/.stamp_gds \
	    --in $(TOP_RESULTS)/6_final.def $(PART_VIEW_DIR)/trm_part.gds $(TOP_BE_INPUTS) \
	    --out $(TOP_RESULTS)/6_final.gds -- \
	    $(TOP_FLOW) do-gds

# Sign-off reads the routed layout from one stable folder. A file is copied
# only when its content changed, so that a running sign-off keeps reading.
top-layout: top-gds
	mkdir -p $(TOP_FINAL)
	for kind in def gds v; do \
	    cmp -s $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/trm_top.$$kind \
	    || cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/trm_top.$$kind; \
	done
	cmp -s $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/trm_top.spef || cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/trm_top.spef

# ============================================================================
# Checks of the top
# ============================================================================
# ----------------------------------------------------------------------------
# Registers in their strips
# ----------------------------------------------------------------------------
.PHONY: top-strips top-strips-fails
top-strips: top-def
	python3 scripts/check_strips.py --def $(TOP_DEF)

# A copy of the placed DEF with one east register moved into the ingress
# strip must fail.
top-strips-fails: top-def
	mkdir -p $(TOP_BUILD)/check_fault
	sed -E '0,/^( *- frame_done_east\S* sg13g2_sdfrbpq_1 .*\+ PLACED \( )[0-9]+ /s//\124000 /' \
	    $(TOP_DEF) > $(TOP_BUILD)/check_fault/moved_register.def
	scripts/expect_fail.sh "1 registers outside their strip" \
	    python3 scripts/check_strips.py --def $(TOP_BUILD)/check_fault/moved_register.def

# ----------------------------------------------------------------------------
# Channels between the partitions
# ----------------------------------------------------------------------------
TOP_CHANNELS = python3 scripts/check_channels.py --columns --macro trm_part --max-width 25 \
               --lef $(PART_VIEW_DIR)/trm_part.lef --lef $(KIT_DIR)/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: top-channels top-channels-fails
top-channels: top-layout
	$(TOP_CHANNELS) --def $(TOP_FINAL)/trm_top.def

# A copy of the routed DEF with u_part1 moved 2 um east and one inverter
# moved into the vertical channel must fail twice. The inverter goes to the
# middle of the channel between u_part0 and u_part1 as they stand, 500 um
# up, so that it follows the array of either release.
TOP_CHANNEL_X = awk -v width=$$(awk '$$1 == "SIZE" {print $$2; exit}' $(PART_VIEW_DIR)/trm_part.lef) \
                    '/UNITS DISTANCE MICRONS/ { dbu = $$4 } \
                     /^ *- u_part[01] trm_part / && match($$0, /\( -?[0-9]+ /) { x[$$2] = substr($$0, RSTART + 2, RLENGTH - 3) } \
                     END { printf "%d", (x["u_part0"] + width * dbu + x["u_part1"]) / 2 }'

top-channels-fails: top-layout
	mkdir -p $(TOP_BUILD)/check_fault
	awk -v dbu=$$(awk '/UNITS DISTANCE MICRONS/ {print $$4; exit}' $(TOP_FINAL)/trm_top.def) \
	    '/^ *- u_part1 trm_part / { part = 1 } \
	     part && match($$0, /\( -?[0-9]+ /) { x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( -?[0-9]+ /, "( " x + 2 * dbu " "); part = 0 } \
	     { print }' $(TOP_FINAL)/trm_top.def > $(TOP_BUILD)/check_fault/channels.def
	sed -i -E "0,/^( *- \S+ sg13g2_inv_1 .*\+ PLACED \( )-?[0-9]+ -?[0-9]+ \)/s//\1$$($(TOP_CHANNEL_X) $(TOP_FINAL)/trm_top.def) $$(awk '/UNITS DISTANCE MICRONS/ {print $$4 * 500; exit}' $(TOP_FINAL)/trm_top.def) )/" \
	    $(TOP_BUILD)/check_fault/channels.def
	scripts/expect_fail.sh "CHANNEL CHECK FAILED: 2 faults" $(TOP_CHANNELS) --def $(TOP_BUILD)/check_fault/channels.def

# ----------------------------------------------------------------------------
# Ports at release 1.0's places
# ----------------------------------------------------------------------------
PIN_ORDER = python3 scripts/check_pin_order.py --reference $(TOP_PORT_REFERENCE)

.PHONY: top-pin-order top-pin-order-fails top-ports-fails
top-pin-order: top-layout
	$(PIN_ORDER) --def $(TOP_FINAL)/trm_top.def

# A copy of the routed DEF with clk_core and rst_core_n swapped must fail.
top-pin-order-fails: top-layout
	mkdir -p $(TOP_BUILD)/check_fault
	awk -v first=clk_core -v second=rst_core_n \
	    '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && /^ *- / { name = $$2 } \
	     pins && / \+ (PLACED|FIXED) / { if (NR == FNR) { place[name] = $$0; next } \
	         if (name == first) $$0 = place[second]; else if (name == second) $$0 = place[first] } \
	     NR != FNR { print }' $(TOP_FINAL)/trm_top.def $(TOP_FINAL)/trm_top.def > $(TOP_BUILD)/check_fault/swapped_ports.def
	scripts/expect_fail.sh "PIN ORDER CHECK FAILED" $(PIN_ORDER) --def $(TOP_BUILD)/check_fault/swapped_ports.def

# Release 1.2's port hook on its floorplan, with a reference DEF that lacks
# the port bist_en, must fail. Release 1.0's ports are placed by the pin
# placer, so the target fails there.
PLACE_PORTS = env STAGE_ODB=$(TOP_RESULTS)/2_floorplan.odb PORT_SCRIPT=$(call top_hooks,pins.tcl) \
              $(PNR_SCRIPT_RUN) scripts/place_ports.tcl

top-ports-fails: top-floorplan $(TOP_PORT_STAGE)
	@[ -n "$(TOP_RELEASE)" ] || { echo "top-ports-fails: release 1.0 has no port hook, run it with TOP_RELEASE=1.2 or 1.3"; exit 1; }
	mkdir -p $(TOP_BUILD)/check_fault
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } pins && /^ *- / { drop = $$2 == "bist_en" } !(pins && drop)' \
	    $(TOP_PORT_REFERENCE) > $(TOP_BUILD)/check_fault/missing_port.def
	scripts/expect_fail.sh "missing from $(TOP_BUILD)/check_fault/missing_port.def: bist_en" \
	    env TOP_PORT_DEF=$(TOP_BUILD)/check_fault/missing_port.def $(PLACE_PORTS)

# ----------------------------------------------------------------------------
# Scan shift through all ten chains, partitions included
# ----------------------------------------------------------------------------
# Release 1.3's top is shifted with its own partition's netlist, and the
# others with release 1.1's, which release 1.0's top meets in release 1.1.
ifneq ($(filter $(TOP_RELEASE)$(TOP_VIEWS),1.3 1.4 1.5 1.6),)
TOP_BLOCK_VIEWS := $(PART_VIEW_DIR)
TOP_BLOCK_STAGE := $(PART_VIEW_STAGE)
else
TOP_BLOCK_VIEWS := $(ECO_VIEWS)
TOP_BLOCK_STAGE := eco-views
endif

TOP_SCAN_SHIFT = python3 scripts/scan_shift_top.py --top trm_top --block trm_part --block-chains 2 \
                 --block-netlist $(TOP_BLOCK_VIEWS)/trm_part.v \
                 --liberty $(PART_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
                 --macro-liberty $(PART_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                 $(foreach chain,0 1 2 3 4 5 6 7 8 9,--chain 'scan_in[$(chain)]:scan_out[$(chain)]') \
                 --clock clk_core --clock clk_disp --enable scan_en --enable test_mode \
                 --reset rst_core_n --reset rst_disp_n

.PHONY: top-scan top-scan-fails
top-scan: top-layout $(TOP_BLOCK_STAGE)
	$(TOP_SCAN_SHIFT) --netlist $(TOP_FINAL)/trm_top.v --work $(TOP_BUILD)/scan

# A netlist whose first scan flop has its scan enable tied low must fail.
top-scan-fails: top-layout $(TOP_BLOCK_STAGE)
	mkdir -p $(TOP_BUILD)/scan_fault
	sed "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" $(TOP_FINAL)/trm_top.v > $(TOP_BUILD)/scan_fault/trm_top.v
	scripts/expect_fail.sh "SCAN SHIFT FAILED" \
	    $(TOP_SCAN_SHIFT) --netlist $(TOP_BUILD)/scan_fault/trm_top.v --work $(TOP_BUILD)/scan_fault/work

# ----------------------------------------------------------------------------
# Picture of the routed top
# ----------------------------------------------------------------------------
.PHONY: top-picture
top-picture: $(TOP_GDS_STAGE)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/routed_image.py -rd layout=$(abspath $(TOP_GDS)) \
	    -rd properties=$(KIT_DIR)/ihp-sg13g2/sg13g2.lyp -rd image=$(abspath doc/images/trm_top$(TOP_SUFFIX).png)

# Released shapes in the routed top, whose netlist holds only the partitions
.PHONY: check-shapes-top
check-shapes-top: top-layout
	python3 scripts/check_shapes.py --block trm_part --netlist $(TOP_FINAL)/trm_top.v --def $(TOP_FINAL)/trm_top.def

# ----------------------------------------------------------------------------
# Global routing overflow
# ----------------------------------------------------------------------------
# Every global route of the global-routing stage, the first and those after
# each repair, must end inside the derated capacity. A copy of the stage's
# log whose first route ends one track over must fail.
TOP_GRT_LOG     := $(TOP_WORK)/logs/ihp-sg13g2/trm_top/base/5_1_grt.log
TOP_CONGESTION  := $(TOP_BUILD)/congestion

.PHONY: top-grt-overflow top-grt-overflow-fails top-congestion-picture
top-grt-overflow: top-grt
	$(GRT_OVERFLOW) $(TOP_GRT_LOG)

top-grt-overflow-fails: top-grt
	mkdir -p $(TOP_BUILD)/check_fault
	$(GRT_OVERFLOW) --plant $(TOP_GRT_LOG) $(TOP_BUILD)/check_fault/5_1_grt.log
	scripts/expect_fail.sh "GRT OVERFLOW CHECK FAILED" $(GRT_OVERFLOW) $(TOP_BUILD)/check_fault/5_1_grt.log

# Overflowing gcell edges of the first global route over the floorplan. The
# report is taken only if this run's route wrote it; a route inside
# capacity writes none and leaves the picture without marks.
top-congestion-picture: top-layout
	mkdir -p $(TOP_CONGESTION)
	$(GRT_OVERFLOW) --report $(TOP_GRT_LOG) congestion.rpt $(TOP_CONGESTION)/first_route.rpt
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/congestion_image.py \
	    -rd report=$(abspath $(TOP_CONGESTION)/first_route.rpt) \
	    -rd floorplan=$(abspath $(TOP_FINAL)/trm_top.def) -rd image=$(abspath doc/images/trm_top$(TOP_SUFFIX)_congestion.png)

# ============================================================================
# Sign-off of the routed top
# ============================================================================
# Release 1.0's top by itself, or a later release's top with its merged GDS
# and the partition's sign-off, which its levels check reads.
.PHONY: top-signoff
ifneq ($(TOP_RELEASE),)
top-signoff: top-layout $(PART_VIEW_STAGE)
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF_NAME).toml --out $(BUILD)/signoff/$(TOP_SIGNOFF_NAME)
else
top-signoff: top-layout
	$(SIGNOFF) run signoff/trm_top.toml --out $(BUILD)/signoff/trm_top
endif
