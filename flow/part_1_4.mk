# ============================================================================
# part_1_4.mk
# Release 1.4 partition: crosstalk-aware hold ECO
# ============================================================================

# Release 1.3's routed partition with delay cells at the pins that fail
# hold at the fast corner with crosstalk, alone or flat in release 1.3's
# top. Every cell of release 1.3 keeps its place.
P14_DIR      := $(BUILD)/trm_part_1_4
P14_RESULTS  := $(P13_WORK)/results/ihp-sg13g2/trm_part/si14
P14_FINAL    := $(P14_DIR)/final
P14_VIEWS    := $(P14_DIR)/views
P14_FLOW      = $(P13_FLOW) FLOW_VARIANT=si14
P14_TOP      := $(BUILD)/trm_top_1_3/final
P14_SCRIPTS  := scripts/si_hold_rounds.sh flow/si_hold_eco.tcl flow/write_netlist.tcl \
                tools/si_timing.tcl scripts/flat_load.tcl scripts/extract_def.tcl scripts/scale_spef.py flow/write_def.tcl

.PHONY: part14-top-inputs part14-route part14-layout part14-spef part14-views part14-signoff part14-picture part14-cells

part14-top-inputs:
	$(MAKE) --no-print-directory top-spef TOP_RELEASE=1.3

part14-route: part13-layout part14-top-inputs
	$(STAGE) part14-route $(P14_DIR)/.stamp_route \
	    --in $(P13_RESULTS)/6_final.odb $(P13_RESULTS)/5_route.sdc $(P14_TOP)/trm_top.v $(P14_TOP)/trm_top_fast.spef \
	         constraints/trm_part_1_3_func.sdc constraints/trm_part_1_3_shift.sdc \
	         constraints/trm_top_1_3_func.sdc constraints/trm_top_1_3_shift.sdc $(P14_SCRIPTS) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(P14_RESULTS)/5_route.odb $(P14_RESULTS)/5_route.sdc $(P14_DIR)/rounds/cells.txt -- \
	    sh -c 'mkdir -p $(P14_RESULTS) && cp $(P13_RESULTS)/5_route.sdc $(P14_RESULTS)/5_route.sdc && \
	        env PNR="$(PNR_EXE)" OPENROAD=$(OPENROAD) PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 LEVEL=part \
	            LEVEL_SDC=constraints/trm_part_1_3_MODE.sdc FLAT_SDC=constraints/trm_top_1_3_MODE.sdc \
	            OTHER_NETLIST=$(P14_TOP)/trm_top.v OTHER_SPEF=$(P14_TOP)/trm_top_fast.spef EXTRACT_LEFS="$(PART_LEFS)" \
	            ECO_LIBS=$(KIT_DIR)/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib ECO_TOP_LAYER=Metal5 \
	            scripts/si_hold_rounds.sh $(P13_RESULTS)/6_final.odb $(P14_DIR)/rounds $(P14_RESULTS)/5_route.odb'

part14-layout: part14-route
	$(STAGE) part14-finish $(P14_DIR)/.stamp_finish \
	    --in $(P14_RESULTS)/5_route.odb $(P14_RESULTS)/5_route.sdc $(P13_INPUTS) \
	    --out $(P14_RESULTS)/6_final.odb $(P14_RESULTS)/6_final.def $(P14_RESULTS)/6_final.v $(P14_RESULTS)/6_final.gds -- \
	    $(P14_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(P14_FINAL)
	for kind in def gds v; do \
	    cmp -s $(P14_RESULTS)/6_final.$$kind $(P14_FINAL)/trm_part.$$kind \
	    || cp $(P14_RESULTS)/6_final.$$kind $(P14_FINAL)/trm_part.$$kind; \
	done

part14-spef: part14-layout
	$(STAGE) part14-spef $(P14_FINAL)/.stamp_spef \
	    --in $(P14_FINAL)/trm_part.def $(RCX_SPEF_INPUTS) \
	    --out $(foreach corner,slow typ fast,$(P14_FINAL)/trm_part_$(corner).spef) -- \
	    $(call corner_spefs_rcx,$(P14_FINAL)/trm_part.def,$(PART_LEFS),$(P14_FINAL),trm_part)

P14_VIEW_SET := $(P14_VIEWS)/trm_part.lef $(foreach corner,slow typ fast,$(P14_VIEWS)/trm_part_$(corner).lib) \
                $(P14_VIEWS)/trm_part.gds $(P14_VIEWS)/trm_part.v $(P14_VIEWS)/trm_part_pg.v
P14_VIEW_RUN  = env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 STAGE_ODB=$(P14_RESULTS)/6_final.odb \
                VIEW_SDC=$(P14_DIR)/view_logs/trm_part_views.sdc

part14-views: part14-layout part14-spef
	$(STAGE) part14-views $(P14_DIR)/.stamp_views \
	    --in $(P14_RESULTS)/6_final.odb $(foreach corner,slow typ fast,$(P14_FINAL)/trm_part_$(corner).spef) \
	         $(P14_FINAL)/trm_part.gds $(P14_FINAL)/trm_part.v $(P13_SDC) flow/write_views.tcl \
	         $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(P14_VIEW_SET) -- \
	    sh -c 'rm -rf $(P14_VIEWS) && mkdir -p $(P14_VIEWS) $(P14_DIR)/view_logs && \
	        $(call view_sdc,$(P13_SDC),$(P14_DIR)/view_logs/trm_part_views.sdc) && \
	        for corner in slow typ fast; do \
	            once=$$([ $$corner = slow ] && echo VIEW_LEF=$(P14_VIEWS)/trm_part.lef VIEW_PG_NETLIST=$(P14_VIEWS)/trm_part_pg.v); \
	            $(P14_VIEW_RUN) VIEW_CORNER=$$corner STAGE_SPEF=$(P14_FINAL)/trm_part_$$corner.spef \
	                VIEW_LIB=$(P14_VIEWS)/trm_part_$$corner.lib $$once \
	                $(PNR_SCRIPT_RUN) flow/write_views.tcl > $(P14_DIR)/view_logs/$$corner.log 2>&1 \
	            || { tail -20 $(P14_DIR)/view_logs/$$corner.log; exit 1; }; \
	        done && \
	        cp $(P14_FINAL)/trm_part.gds $(P14_FINAL)/trm_part.v $(P14_VIEWS)/'

part14-signoff: part13-synth part14-layout
	$(SIGNOFF) run signoff/trm_part_1_4.toml --out $(BUILD)/signoff/trm_part_1_4

part14-picture: part14-layout
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/routed_image.py -rd layout=$(abspath $(P14_FINAL)/trm_part.gds) \
	    -rd properties=$(KIT_DIR)/ihp-sg13g2/sg13g2.lyp -rd image=$(abspath doc/images/trm_part_1_4.png)

# ============================================================================
# Checks of the changed partition
# ============================================================================
# Release 1.3's checks of the routed partition, on release 1.4's layout.
# The floorplan, placement and channel checks of release 1.3 stand, since
# every cell of release 1.3 keeps its place.
P14_FAULTS := $(P14_DIR)/check_fault

.PHONY: part14-scan part14-scan-fails part14-insertion part14-shapes part14-pin-pairs part14-depth part14-classes

part14-scan: part14-layout
	$(SCAN_SHIFT) --netlist $(P14_FINAL)/trm_part.v --work $(P14_DIR)/scan

# A netlist whose first scan flop has its scan enable tied low must fail.
part14-scan-fails: part14-layout
	mkdir -p $(P14_FAULTS)
	sed "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" $(P14_FINAL)/trm_part.v > $(P14_FAULTS)/scan_enable_low.v
	scripts/expect_fail.sh "SCAN SHIFT FAILED" \
	    $(SCAN_SHIFT) --netlist $(P14_FAULTS)/scan_enable_low.v --work $(P14_FAULTS)/scan

p14_insertion = env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 CORNER=$(1) LIMIT_NS=$(2) CLOCK=clk_core \
                STAGE_ODB=$(P14_RESULTS)/6_final.odb STAGE_SDC=$(P13_SDC) \
                STAGE_SPEF=$(P14_FINAL)/trm_part_$(1).spef REPORT=$(P14_DIR)/clock/insertion_$(1).rpt \
                $(PNR_SCRIPT_RUN) scripts/clock_insertion.tcl

part14-insertion: part14-spef
	mkdir -p $(P14_DIR)/clock
	$(call p14_insertion,slow,$(PART_INSERTION_NS)) | grep -E "^(slow|FAIL|CLOCK)"
	$(call p14_insertion,typ,$(PART_INSERTION_NS)) | grep -E "^(typ|FAIL|CLOCK)"
	$(call p14_insertion,fast,$(PART_INSERTION_NS)) | grep -E "^(fast|FAIL|CLOCK)"

part14-shapes: part14-layout
	$(CHECK_CHANNELS) --def $(P14_FINAL)/trm_part.def
	python3 scripts/check_shapes.py --expect 4 --netlist $(P14_FINAL)/trm_part.v --def $(P14_FINAL)/trm_part.def

part14-pin-pairs: part14-views
	$(CHECK_PIN_PAIRS) --lef $(P14_VIEWS)/trm_part.lef

# The hold ECO's cells are hold cells too.
part14-depth: part14-layout
	$(BUFFER_DEPTH) --hold-prefix hold --hold-prefix si_hold_ --netlist $(P14_FINAL)/trm_part.v

# Cells by class beside release 1.3's, the delay cells of the hold ECO in a
# class of their own
part14-classes: part14-layout
	python3 scripts/cell_classes.py --name "release 1.3" --def $(P13_FINAL)/trm_part.def \
	    --name "release 1.4" --def $(P14_FINAL)/trm_part.def

# ============================================================================
# Congestion of release 1.3's partition
# ============================================================================
# The first global route of release 1.3's partition, whose routes release
# 1.4 keeps, drawn over its layout.
P13_GRT_LOG := $(P13_WORK)/logs/ihp-sg13g2/trm_part/base/5_1_grt.log

.PHONY: part13-congestion-picture
part13-congestion-picture: part13-layout
	mkdir -p $(P13_DIR)/congestion
	$(GRT_OVERFLOW) --report $(P13_GRT_LOG) congestion.rpt $(P13_DIR)/congestion/first_route.rpt
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/congestion_image.py \
	    -rd report=$(abspath $(P13_DIR)/congestion/first_route.rpt) \
	    -rd floorplan=$(abspath $(P13_FINAL)/trm_part.def) -rd image=$(abspath doc/images/trm_part_1_3_congestion.png)

# ============================================================================
# Table of the hold ECO's cells
# ============================================================================
# Every cell that release 1.4 adds, with the pin that needed it and its
# crosstalk-aware hold slack at the fast corner before the cell.
HOLD_CELL_TABLE := runs/release_1_4_hold_cells.txt

.PHONY: si-hold-table
si-hold-table: part14-route
	$(MAKE) --no-print-directory top-eco TOP_RELEASE=1.4
	{ echo "# Generated by make si-hold-table from the rounds of scripts/si_hold_rounds.sh."; \
	  echo "# level cell master slack_ns pin net (or the master that a resized hold cell had)"; \
	  awk '{ print "trm_part", $$0 }' $(P14_DIR)/rounds/cells.txt; \
	  awk '{ print "trm_top", $$0 }' $(BUILD)/trm_top_1_4/rounds/cells.txt; } > $(HOLD_CELL_TABLE)
	@wc -l < $(HOLD_CELL_TABLE)
