# ============================================================================
# flow.mk
# Kit, synthesis, layout and check targets of both levels
# ============================================================================

KIT_DIR     := $(abspath build/kit)
BUILD       := build
STAGE       := scripts/stage.sh
comma       := ,
space       := $(subst ,, )

PART_RTL    := $(sort $(wildcard rtl/trm_part*.sv)) rtl/trm_sram.sv rtl/trm_clock_gate.sv rtl/trm_sync.sv
TOP_RTL     := $(sort $(wildcard rtl/*.sv))

# ============================================================================
# Technology
# ============================================================================
.PHONY: kit kit-fails versions
versions:
	@$(TOOL_VERSIONS)

kit:
	scripts/make_kit.sh $(KIT_DIR)

# A copy of the kit with a withdrawn view put back must fail its check.
kit-fails: kit
	rm -rf $(BUILD)/scratch/kit_fault && mkdir -p $(BUILD)/scratch/kit_fault
	cp -r $(KIT_DIR)/ihp-sg13g2 $(KIT_DIR)/sg13g2_sram $(KIT_DIR)/MANIFEST.sha256 $(BUILD)/scratch/kit_fault/
	cp $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef $(BUILD)/scratch/kit_fault/ihp-sg13g2/lef/
	scripts/expect_fail.sh "withdrawn views left in the kit" scripts/make_kit.sh --check $(BUILD)/scratch/kit_fault

# ============================================================================
# Synthesis
# ============================================================================
# Release 1.0's RTL, which eco.mk makes in the build folder. The top's RTL
# is the same in release 1.1, and the ECO's partition reference is
# synthesized from rtl/ by eco-synth.
PART_SYNTH  := $(BUILD)/trm_part/synth
TOP_SYNTH   := $(BUILD)/trm_top/synth
TOP15_SYNTH := $(BUILD)/trm_top_1_5/synth
TOP16_SYNTH := $(BUILD)/trm_top_1_6/synth

.PHONY: synth synth-part synth-top
synth: synth-part synth-top

synth-part: kit release-1.0-src
	$(STAGE) synth-part $(PART_SYNTH)/.stamp \
	    --in $(REL10_PART_RTL) constraints/trm_part_func.sdc $(SYNTH_SCRIPT) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(PART_SYNTH)/trm_part.v -- \
	    sh -c 'mkdir -p $(PART_SYNTH) && $(SYNTH_RUN) trm_part $(PART_SYNTH) constraints/trm_part_func.sdc rst_core_n "" $(REL10_PART_RTL) > $(PART_SYNTH)/synth.log 2>&1 || { tail -20 $(PART_SYNTH)/synth.log; exit 1; }'
	@$(SYNTH_SUMMARY) $(PART_SYNTH)/synth.log

# The partition is a hardened block at the top, so synthesis keeps it as an
# instance with its ports alone.
synth-top: kit release-1.0-src
	$(STAGE) synth-top $(TOP_SYNTH)/.stamp \
	    --in $(REL10_TOP_RTL) constraints/trm_top_func.sdc $(SYNTH_SCRIPT) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(TOP_SYNTH)/trm_top.v -- \
	    sh -c 'mkdir -p $(TOP_SYNTH) && $(SYNTH_RUN) trm_top $(TOP_SYNTH) constraints/trm_top_func.sdc "rst_core_n rst_disp_n" trm_part $(REL10_TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }'
	@$(SYNTH_SUMMARY) $(TOP_SYNTH)/synth.log || true

# The tops of releases 1.5 and 1.6, each from its own RTL with the same
# script and settings
REL15_TOP_RTL  = $(addprefix $(REL15_SRC)/,$(TOP_RTL))

.PHONY: synth-top-1.5 synth-top-1.6
synth-top-1.5: kit release-1.5-src
	$(STAGE) synth-top-1.5 $(TOP15_SYNTH)/.stamp \
	    --in $(REL15_TOP_RTL) constraints/trm_top_func.sdc $(SYNTH_SCRIPT) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(TOP15_SYNTH)/trm_top.v -- \
	    sh -c 'mkdir -p $(TOP15_SYNTH) && $(SYNTH_RUN) trm_top $(TOP15_SYNTH) constraints/trm_top_func.sdc "rst_core_n rst_disp_n" trm_part $(REL15_TOP_RTL) > $(TOP15_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP15_SYNTH)/synth.log; exit 1; }'
	@$(SYNTH_SUMMARY) $(TOP15_SYNTH)/synth.log || true

synth-top-1.6: kit
	$(STAGE) synth-top-1.6 $(TOP16_SYNTH)/.stamp \
	    --in $(TOP_RTL) constraints/trm_top_func.sdc $(SYNTH_SCRIPT) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(TOP16_SYNTH)/trm_top.v -- \
	    sh -c 'mkdir -p $(TOP16_SYNTH) && $(SYNTH_RUN) trm_top $(TOP16_SYNTH) constraints/trm_top_func.sdc "rst_core_n rst_disp_n" trm_part $(TOP_RTL) > $(TOP16_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP16_SYNTH)/synth.log; exit 1; }'
	@$(SYNTH_SUMMARY) $(TOP16_SYNTH)/synth.log || true

# ============================================================================
# Partition layout
# ============================================================================
PART_WORK    := $(abspath $(BUILD)/trm_part/orfs)
PART_RESULTS := $(PART_WORK)/results/ihp-sg13g2/trm_part/base
PART_CONFIG  := flow/trm_part/config.mk
PART_HOOKS   := $(wildcard flow/trm_part/*.tcl)
PART_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath $(PART_CONFIG)) WORK_HOME=$(PART_WORK) \
                PROJECT_ROOT=$(CURDIR) KIT_DIR=$(KIT_DIR) $(FLOW_TOOL_VARS)
PART_DEF     := $(BUILD)/trm_part/place

.PHONY: part-synth-db part-floorplan part-gpl part-place

part-synth-db: synth-part
	$(STAGE) part-synth-db $(PART_WORK)/.stamp_synth \
	    --in $(PART_SYNTH)/trm_part.v constraints/trm_part_func.sdc $(PART_CONFIG) \
	    --out $(PART_RESULTS)/1_synth.odb -- \
	    $(PART_FLOW) do-yosys do-1_synth

part-floorplan: part-synth-db
	$(STAGE) part-floorplan $(PART_WORK)/.stamp_floorplan \
	    --in $(PART_RESULTS)/1_synth.odb $(PART_RESULTS)/1_synth.sdc $(PART_CONFIG) $(PART_HOOKS) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(PART_RESULTS)/2_floorplan.odb -- \
	    $(PART_FLOW) do-floorplan

part-gpl: part-floorplan
	$(STAGE) part-gpl $(PART_WORK)/.stamp_gpl \
	    --in $(PART_RESULTS)/2_floorplan.odb $(PART_RESULTS)/2_floorplan.sdc $(PART_CONFIG) $(PART_HOOKS) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(PART_RESULTS)/3_3_place_gp.odb -- \
	    $(PART_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

part-place: part-gpl
	$(STAGE) part-place $(PART_WORK)/.stamp_place \
	    --in $(PART_RESULTS)/3_3_place_gp.odb $(PART_RESULTS)/2_floorplan.sdc $(PART_CONFIG) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(PART_RESULTS)/3_5_place_dp.odb -- \
	    $(PART_FLOW) do-3_4_place_resized do-3_5_place_dp

# ----------------------------------------------------------------------------
# Partition views: DEF of each saved stage and a picture
# ----------------------------------------------------------------------------
PART_LEFS   := $(KIT_DIR)/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_DIR)/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(KIT_DIR)/ihp-sg13g2/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

$(PART_DEF)/%.def: FORCE
	@mkdir -p $(PART_DEF)
	@$(STAGE) def-$* $(PART_DEF)/.stamp_$* --in $(PART_RESULTS)/$*.odb --out $@ -- \
	    env STAGE_ODB=$(PART_RESULTS)/$*.odb STAGE_DEF=$@ $(PNR_SCRIPT_RUN) flow/write_def.tcl > $(PART_DEF)/$*.log 2>&1

.PHONY: FORCE part-defs part-image
FORCE:

part-defs: part-gpl $(PART_DEF)/2_floorplan.def $(PART_DEF)/3_3_place_gp.def

part-image: part-defs
	klayout -zz -r flow/layout_image.py -rd layout=$(realpath $(PART_DEF))/3_3_place_gp.def \
	    -rd lefs=$(subst $(space),$(comma),$(realpath $(PART_LEFS))) -rd image=$(realpath $(PART_DEF))/3_3_place_gp.png

# ----------------------------------------------------------------------------
# Placed timing at the slow corner: make part-timing STAGE_NAME=3_5_place_dp
# ----------------------------------------------------------------------------
STAGE_NAME ?= 3_5_place_dp
.PHONY: part-timing
part-timing: part-place
	mkdir -p $(BUILD)/trm_part/timing
	PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 STAGE_NAME=$(STAGE_NAME) STAGE_ODB=$(PART_RESULTS)/$(STAGE_NAME).odb \
	STAGE_SDC=constraints/trm_part_func.sdc REPORT=$(BUILD)/trm_part/timing/$(STAGE_NAME).rpt \
	    $(PNR_SCRIPT_RUN) flow/report_timing.tcl > $(BUILD)/trm_part/timing/$(STAGE_NAME).log 2>&1 \
	    || { tail -20 $(BUILD)/trm_part/timing/$(STAGE_NAME).log; exit 1; }
	@grep -h "^stage" $(BUILD)/trm_part/timing/$(STAGE_NAME).log

# ============================================================================
# Checks of the placed partition
# ============================================================================
# $(call check_placed,SDC,FAULT_SCRIPT)
check_placed = env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 CELLS_LEGAL=0 STAGE_ODB=$(PART_RESULTS)/3_3_place_gp.odb \
               SDC_FILES=$(1) FAULT_SCRIPT=$(2) $(PNR_SCRIPT_RUN) scripts/check_placed.tcl

.PHONY: check-placed check-placed-fails
check-placed: part-gpl
	$(call check_placed,constraints/trm_part_func.sdc)
	$(call check_placed,constraints/trm_part_shift.sdc)

# Each fault of tests/cases must fail the check with its own message.
check-placed-fails: part-gpl
	scripts/expect_fail.sh "get_ports bist_flag* matches nothing" \
	    $(call check_placed,tests/cases/unmatched_constraint.sdc)
	scripts/expect_fail.sh "4 unconstrained endpoints" \
	    $(call check_placed,tests/cases/unconstrained_endpoint.sdc)
	scripts/expect_fail.sh "macros u_bank0.u_sram.u_macro and u_bank2.u_sram.u_macro overlap" \
	    $(call check_placed,constraints/trm_part_func.sdc,tests/cases/moved_macro.tcl)
	scripts/expect_fail.sh "u_bank1.u_sram.u_macro/VDDARRAY! is unconnected" \
	    $(call check_placed,constraints/trm_part_func.sdc,tests/cases/cut_supply.tcl)

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config $(PART_CONFIG) \
                  --fastroute flow/trm_part/fastroute.tcl --signal-layers Metal1-Metal5 \
                  $(addprefix --lef ,$(PART_LEFS)) --start-def $(PART_DEF)/2_floorplan.def

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: part-defs
	$(CHECK_FLOORPLAN) --placed-def $(PART_DEF)/3_3_place_gp.def

# A copy of the placed DEF with bank 1 turned R0 must fail.
check-floorplan-fails: part-defs
	sed -E 's/^( *- u_bank1\.u_sram\.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist .*\)) FS ;/\1 N ;/' \
	    $(PART_DEF)/3_3_place_gp.def > $(PART_DEF)/flipped_bank.def
	scripts/expect_fail.sh "bank 1 is R0, planned MX" \
	    $(CHECK_FLOORPLAN) --placed-def $(PART_DEF)/flipped_bank.def

.PHONY: check-shapes check-shapes-fails
check-shapes: synth part-defs
	python3 scripts/check_shapes.py --expect 4 --netlist $(PART_SYNTH)/trm_part.v --def $(PART_DEF)/3_3_place_gp.def
	python3 scripts/check_shapes.py --block trm_part --netlist $(TOP_SYNTH)/trm_top.v

# The second copy names the instance with a dollar sign, as synthesis names
# registers.
check-shapes-fails:
	scripts/expect_fail.sh "u_macro is a RM_IHPSG13_1P_2048x64_c2_bm_bist" \
	    python3 scripts/check_shapes.py --netlist tests/cases/withdrawn_shape.v
	mkdir -p $(BUILD)/checks/shapes
	sed 's/ u_macro (/ u_macro$$0 (/' tests/cases/withdrawn_shape.v > $(BUILD)/checks/shapes/withdrawn_dollar.v
	grep -q 'u_macro[$$]0 (' $(BUILD)/checks/shapes/withdrawn_dollar.v
	scripts/expect_fail.sh 'u_macro$$0 is a RM_IHPSG13_1P_2048x64_c2_bm_bist' \
	    python3 scripts/check_shapes.py --netlist $(BUILD)/checks/shapes/withdrawn_dollar.v

# ============================================================================
# Equivalence of the placed partition and its RTL
# ============================================================================
PART_EQUIV := $(BUILD)/trm_part/equiv

.PHONY: equiv-part
equiv-part: part-gpl
	$(EQUIV_PREPARE) $(PART_EQUIV) $(PART_RESULTS)/3_3_place_gp.odb $(PART_SYNTH)/stages trm_part $(REL10_PART_RTL)
	$(EQUIV_RUN) $(PART_EQUIV)

# ============================================================================
# Early sign-off of both levels
# ============================================================================
.PHONY: early-part early-top early-eco early-1.3 early-1.5 early-1.6
early-part: part-defs
	signoff run signoff/trm_part.toml --early $(PART_DEF)/3_3_place_gp.def --out $(BUILD)/signoff/early_trm_part

early-top: synth-top
	signoff run signoff/trm_top.toml --early $(TOP_SYNTH)/trm_top.v --out $(BUILD)/signoff/early_trm_top

# Release 1.1's partition is routed only by make signoff, so its early run
# takes the synthesized netlist of its RTL.
early-eco: eco-synth synth-top
	signoff run signoff/trm_part_eco.toml --early $(ECO_DIR)/synth/trm_part.v --out $(BUILD)/signoff/early_trm_part_eco
	signoff run signoff/trm_top_eco.toml --early $(TOP_SYNTH)/trm_top.v --out $(BUILD)/signoff/early_trm_top_eco

# Release 1.3's levels from their synthesized netlists
early-1.3: part13-synth synth-top release-1.4-src
	signoff run signoff/trm_part_1_3.toml --early $(BUILD)/trm_part_1_3/synth/trm_part.v --out $(BUILD)/signoff/early_trm_part_1_3
	signoff run signoff/trm_top_1_3.toml --early $(TOP_SYNTH)/trm_top.v --out $(BUILD)/signoff/early_trm_top_1_3

# The tops of releases 1.5 and 1.6 from their own synthesized netlists
early-1.5: synth-top-1.5
	signoff run signoff/trm_top_1_5.toml --early $(TOP15_SYNTH)/trm_top.v --out $(BUILD)/signoff/early_trm_top_1_5

early-1.6: synth-top-1.6
	signoff run signoff/trm_top_1_6.toml --early $(TOP16_SYNTH)/trm_top.v --out $(BUILD)/signoff/early_trm_top_1_6

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci-flow ci-flow-fails
ci-flow: part-gpl part-defs check-placed check-floorplan check-shapes

ci-flow-fails: kit-fails check-placed-fails check-floorplan-fails check-shapes-fails equiv-part-fails

# A copy of the job whose netlist has one NAND turned NOR must fail.
.PHONY: equiv-part-fails
equiv-part-fails: equiv-part
	rm -rf $(PART_EQUIV)_fault && cp -r $(PART_EQUIV) $(PART_EQUIV)_fault && rm -rf $(PART_EQUIV)_fault/out
	sed -i '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(PART_EQUIV)_fault/in/net.v
	scripts/expect_fail.sh "EQUIVALENCE FAILED: not equivalent" $(EQUIV_RUN) $(PART_EQUIV)_fault

# ============================================================================
# Partition back end: clock tree, routing, GDS
# ============================================================================
PART_FINAL       := $(BUILD)/trm_part/final

# Release 1.1's partition (eco/eco.mk) and the top that merges it. The
# checks of the routed levels below read these.
ECO_DIR          := $(BUILD)/trm_part_eco
ECO_FINAL        := $(ECO_DIR)/final
ECO_VIEWS        := $(ECO_DIR)/views
ECO_RESULTS      := $(PART_WORK)/results/ihp-sg13g2/trm_part/eco
ECO_TOP_FINAL    := $(BUILD)/trm_top_eco/final
PART_ROUTE_CORES ?= 4
PART_BE_INPUTS    = $(PART_CONFIG) $(PART_HOOKS) $(KIT_DIR)/MANIFEST.sha256

.PHONY: part-cts part-grt part-route part-finish part-gds part-layout

part-cts: part-place
	$(STAGE) part-cts $(PART_WORK)/.stamp_cts \
	    --in $(PART_RESULTS)/3_5_place_dp.odb $(PART_RESULTS)/2_floorplan.sdc constraints/trm_part_func.sdc $(PART_BE_INPUTS) \
	    --out $(PART_RESULTS)/4_cts.odb $(PART_RESULTS)/4_cts.sdc -- \
	    $(PART_FLOW) do-3_place do-3_place.sdc do-4_1_cts do-4_cts

part-grt: part-cts
	$(STAGE) part-grt $(PART_WORK)/.stamp_grt \
	    --in $(PART_RESULTS)/4_cts.odb $(PART_RESULTS)/4_cts.sdc $(PART_BE_INPUTS) \
	    --out $(PART_RESULTS)/5_1_grt.odb -- \
	    $(PART_FLOW) do-5_1_grt

part-route: part-grt
	$(STAGE) part-route $(PART_WORK)/.stamp_route \
	    --in $(PART_RESULTS)/5_1_grt.odb $(PART_RESULTS)/5_1_grt.sdc $(PART_BE_INPUTS) \
	    --out $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route.sdc -- \
	    $(PART_FLOW) NUM_CORES=$(PART_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

part-finish: part-route
	$(STAGE) part-finish $(PART_WORK)/.stamp_finish \
	    --in $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route.sdc $(PART_BE_INPUTS) \
	    --out $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.v -- \
	    $(PART_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

part-gds: part-finish
	$(STAGE) part-gds $(PART_WORK)/.stamp_gds \
	    --in $(PART_RESULTS)/6_final.def $(PART_BE_INPUTS) \
	    --out $(PART_RESULTS)/6_final.gds -- \
	    $(PART_FLOW) do-gds

# Sign-off reads the routed layout from one stable folder. A file is copied
# only when its content changed, so that a running sign-off keeps reading.
part-layout: part-gds
	mkdir -p $(PART_FINAL)
	for kind in def gds v; do \
	    cmp -s $(PART_RESULTS)/6_final.$$kind $(PART_FINAL)/trm_part.$$kind \
	    || cp $(PART_RESULTS)/6_final.$$kind $(PART_FINAL)/trm_part.$$kind; \
	done

# ----------------------------------------------------------------------------
# Partition hand-off views
# ----------------------------------------------------------------------------
# The top's layout and sign-off read these: LEF, a Liberty view per corner,
# GDS and netlist. Each Liberty view is timed with its own corner's SPEF.
PART_VIEWS    := $(BUILD)/trm_part/views
PART_LIBS     := $(KIT_DIR)/ihp-sg13g2/lib
PART_VIEW_RUN  = env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 STAGE_ODB=$(PART_RESULTS)/6_final.odb \
                 VIEW_SDC=$(PART_VIEWS)/trm_part_views.sdc
PART_VIEW_SET := $(PART_VIEWS)/trm_part.lef $(foreach corner,slow typ fast,$(PART_VIEWS)/trm_part_$(corner).lib) \
                 $(PART_VIEWS)/trm_part.gds $(PART_VIEWS)/trm_part.v $(PART_VIEWS)/trm_part_pg.v

# $(call view_sdc,SDC,OUT): the SDC without its set_driving_cell lines
view_sdc = sed "/^set_driving_cell/d" $(1) > $(2) && \
           if grep -n "^[^\#]*set_driving_cell" $(2); then echo "$(2): set_driving_cell left"; exit 1; fi

.PHONY: part-views
part-views: part-layout part-spef
	$(STAGE) part-views $(PART_VIEWS)/.stamp \
	    --in $(PART_RESULTS)/6_final.odb $(foreach corner,slow typ fast,$(PART_FINAL)/trm_part_$(corner).spef) \
	         $(PART_FINAL)/trm_part.gds $(PART_FINAL)/trm_part.v constraints/trm_part_func.sdc flow/write_views.tcl \
	         $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(PART_VIEW_SET) -- \
	    sh -c 'mkdir -p $(PART_VIEWS) && \
	        $(call view_sdc,constraints/trm_part_func.sdc,$(PART_VIEWS)/trm_part_views.sdc) && \
	        for corner in slow typ fast; do \
	            once=$$([ $$corner = slow ] && echo VIEW_LEF=$(PART_VIEWS)/trm_part.lef VIEW_PG_NETLIST=$(PART_VIEWS)/trm_part_pg.v); \
	            $(PART_VIEW_RUN) VIEW_CORNER=$$corner STAGE_SPEF=$(PART_FINAL)/trm_part_$$corner.spef \
	                VIEW_LIB=$(PART_VIEWS)/trm_part_$$corner.lib $$once \
	                $(PNR_SCRIPT_RUN) flow/write_views.tcl > $(PART_VIEWS)/$$corner.log 2>&1 \
	            || { tail -20 $(PART_VIEWS)/$$corner.log; exit 1; }; \
	        done && \
	        cp $(PART_FINAL)/trm_part.gds $(PART_FINAL)/trm_part.v $(PART_VIEWS)/'

# ----------------------------------------------------------------------------
# Scan shift through both chains of release 1.1's final netlist
# ----------------------------------------------------------------------------
SCAN_SHIFT = python3 scripts/scan_shift.py --top trm_part \
             --liberty $(PART_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
             --macro-liberty $(PART_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
             --chain 'scan_in[0]:scan_out[0]' --chain 'scan_in[1]:scan_out[1]' \
             --clock clk_core --enable scan_en --enable test_mode --reset rst_core_n

.PHONY: part-scan part-scan-fails
part-scan: eco-layout
	$(SCAN_SHIFT) --netlist $(ECO_FINAL)/trm_part.v --work $(ECO_DIR)/scan

# A netlist whose first scan flop has its scan enable tied low must fail.
part-scan-fails: eco-layout
	mkdir -p $(ECO_DIR)/scan_fault
	sed "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" $(ECO_FINAL)/trm_part.v > $(ECO_DIR)/scan_fault/trm_part.v
	scripts/expect_fail.sh "SCAN SHIFT FAILED" \
	    $(SCAN_SHIFT) --netlist $(ECO_DIR)/scan_fault/trm_part.v --work $(ECO_DIR)/scan_fault/work

# ----------------------------------------------------------------------------
# Clock insertion delay at every corner
# ----------------------------------------------------------------------------
# The partition's share of the specification's 5.1 ns; the top's tree from
# its port to the partition's clk_core pin keeps the rest.
PART_INSERTION_NS ?= 2.5
part_insertion = env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 CORNER=$(1) LIMIT_NS=$(2) CLOCK=clk_core \
                 STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_SDC=constraints/trm_part_func.sdc \
                 STAGE_SPEF=$(ECO_RESULTS)/6_final.spef REPORT=$(ECO_DIR)/clock/insertion_$(1).rpt \
                 $(PNR_SCRIPT_RUN) scripts/clock_insertion.tcl

.PHONY: part-insertion part-insertion-fails
part-insertion: eco-layout
	mkdir -p $(ECO_DIR)/clock
	$(call part_insertion,slow,$(PART_INSERTION_NS)) | grep -E "^(slow|FAIL|CLOCK)"
	$(call part_insertion,typ,$(PART_INSERTION_NS)) | grep -E "^(typ|FAIL|CLOCK)"
	$(call part_insertion,fast,$(PART_INSERTION_NS)) | grep -E "^(fast|FAIL|CLOCK)"

# A limit below the tree's own delay must fail.
part-insertion-fails: eco-layout
	mkdir -p $(ECO_DIR)/clock
	scripts/expect_fail.sh "exceeds 0.5 ns" $(call part_insertion,slow,0.5)

# ============================================================================
# Checks of the routed partition
# ============================================================================
CHECK_CHANNELS = python3 scripts/check_channels.py $(addprefix --lef ,$(PART_LEFS))

.PHONY: check-part-routed check-part-routed-fails
check-part-routed: eco-layout part-defs
	$(CHECK_CHANNELS) --def $(ECO_FINAL)/trm_part.def
	python3 scripts/check_shapes.py --expect 4 --netlist $(ECO_SYNTH)/trm_part.v
	python3 scripts/check_shapes.py --expect 4 --netlist $(ECO_FINAL)/trm_part.v --def $(ECO_FINAL)/trm_part.def
	$(CHECK_FLOORPLAN) --placed-def $(PART_DEF)/3_3_place_gp.def

# A cell moved into the channel between banks 1 and 3 must fail, and so must
# a utilization target that the floorplan does not give.
check-part-routed-fails: eco-layout part-defs
	mkdir -p $(BUILD)/trm_part/check_fault
	sed -E '0,/^( *- \S+ sg13g2_inv_1 .*\+ PLACED \( )-?[0-9]+ -?[0-9]+ \)/s//\1800000 100000 )/' \
	    $(ECO_FINAL)/trm_part.def > $(BUILD)/trm_part/check_fault/cell_in_channel.def
	scripts/expect_fail.sh "cells in the channel" \
	    $(CHECK_CHANNELS) --def $(BUILD)/trm_part/check_fault/cell_in_channel.def
	sed 's/^export UTILIZATION_TARGET .*/export UTILIZATION_TARGET   = 60/' $(PART_CONFIG) > $(BUILD)/trm_part/check_fault/config.mk
	scripts/expect_fail.sh "is not 60" \
	    python3 scripts/check_floorplan.py --config $(BUILD)/trm_part/check_fault/config.mk \
	    --fastroute flow/trm_part/fastroute.tcl --signal-layers Metal1-Metal5 \
	    $(addprefix --lef ,$(PART_LEFS)) --start-def $(PART_DEF)/2_floorplan.def --placed-def $(PART_DEF)/3_3_place_gp.def

# ----------------------------------------------------------------------------
# Pins that meet across the top's vertical channel
# ----------------------------------------------------------------------------
CHECK_PIN_PAIRS = python3 scripts/check_pin_pairs.py --top rtl/trm_top.sv \
                  --neighbours u_part0:u_part1 --neighbours u_part2:u_part3

.PHONY: check-pin-pairs check-pin-pairs-fails
check-pin-pairs: eco-views
	$(CHECK_PIN_PAIRS) --lef $(ECO_VIEWS)/trm_part.lef

# An abstract with req_maint_data[5] moved up by two tracks must fail.
check-pin-pairs-fails: eco-views
	mkdir -p $(BUILD)/trm_part/check_fault
	awk '/PIN req_maint_data\[5\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.84; $$5 += 0.84; pin = 0 } { print }' \
	    $(ECO_VIEWS)/trm_part.lef > $(BUILD)/trm_part/check_fault/moved_pin.lef
	scripts/expect_fail.sh "is 0.840 um off fwd_maint_data[5]" \
	    $(CHECK_PIN_PAIRS) --lef $(BUILD)/trm_part/check_fault/moved_pin.lef

# ============================================================================
# Picture and sign-off of the routed partition
# ============================================================================
.PHONY: part-picture part-signoff
part-picture: eco-layout
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/routed_image.py -rd layout=$(abspath $(ECO_FINAL)/trm_part.gds) \
	    -rd properties=$(KIT_DIR)/ihp-sg13g2/sg13g2.lyp -rd image=$(abspath doc/images/trm_part.png)

part-signoff: part-layout
	$(SIGNOFF) run signoff/trm_part.toml --out $(BUILD)/signoff/trm_part
