# ============================================================================
# views.mk
# Hand-off views of both levels
# ============================================================================

PART_HANDOFF := $(if $(filter 1.4 1.5 1.6,$(TOP_RELEASE)),$(BUILD)/trm_part_1_4/handoff,$(if $(filter 1.3,$(TOP_RELEASE)),$(BUILD)/trm_part_1_3/handoff,$(BUILD)/trm_part/handoff))
TOP_HANDOFF  := $(TOP_BUILD)/handoff
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

.PHONY: views views-part views-top views-check views-check-fails

views: views-part views-top views-check views-check-fails

# ============================================================================
# Partition
# ============================================================================
# The release's views: release 1.1's, or release 1.3's with TOP_RELEASE=1.3.
# The folder takes the partition's view files as they are, so that the chip
# gets the same views that the top's sign-off reads.
PART_HANDOFF_SET := $(addprefix $(PART_HANDOFF)/,trm_part.gds trm_part.lef trm_part.v trm_part_pg.v \
                    $(foreach corner,$(VIEW_CORNERS),trm_part_$(corner).lib trm_part_$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),trm_part_$(mode).sdc))

HANDOFF_PART_VIEWS := $(addprefix $(CHECK_PART_VIEWS)/,trm_part.lef $(foreach corner,$(VIEW_CORNERS),trm_part_$(corner).lib) \
                      trm_part.gds trm_part.v trm_part_pg.v)

views-part: $(CHECK_PART_VIEWS_STAGE) $(CHECK_PART_SPEF_STAGE)
	$(STAGE) views-part $(PART_HANDOFF)/.stamp \
	    --in $(HANDOFF_PART_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(CHECK_PART_FINAL)/trm_part_$(corner).spef) \
	         $(foreach mode,$(VIEW_MODES),constraints/trm_part$(CHECK_SDC_RELEASE)_$(mode).sdc) \
	    --out $(PART_HANDOFF_SET) -- \
	    sh -c 'mkdir -p $(PART_HANDOFF) && \
	        cp $(HANDOFF_PART_VIEWS) $(PART_HANDOFF)/ && \
	        cp $(foreach corner,$(VIEW_CORNERS),$(CHECK_PART_FINAL)/trm_part_$(corner).spef) $(PART_HANDOFF)/ && \
	        for mode in $(VIEW_MODES); do \
	            cp constraints/trm_part$(CHECK_SDC_RELEASE)_$$mode.sdc $(PART_HANDOFF)/trm_part_$$mode.sdc || exit 1; done'

# ============================================================================
# Top
# ============================================================================
# One session a corner, each with its own SPEF and the release's partition
# view of the same corner. The slow session also writes the abstract and the
# netlist with supply pins. The GDS is the release's merge with its
# partition.
TOP_HANDOFF_SET := $(addprefix $(TOP_HANDOFF)/,trm_top.gds trm_top.lef trm_top.v trm_top_pg.v \
                   $(foreach corner,$(VIEW_CORNERS),trm_top_$(corner).lib trm_top_$(corner).spef) \
                   $(foreach mode,$(VIEW_MODES),trm_top_$(mode).sdc))
TOP_VIEW_LOGS   := $(TOP_HANDOFF)/logs
TOP_VIEW_RUN     = env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 STAGE_ODB=$(TOP_RESULTS)/6_final.odb \
                   VIEW_SDC=$(TOP_VIEW_LOGS)/trm_top_views.sdc

views-top: $(TOP_GDS_STAGE) top-spef $(CHECK_PART_VIEWS_STAGE)
	$(STAGE) views-top $(TOP_HANDOFF)/.stamp \
	    --in $(TOP_RESULTS)/6_final.odb $(TOP_GDS) $(TOP_FINAL)/trm_top.v \
	         $(foreach corner,$(VIEW_CORNERS),$(TOP_FINAL)/trm_top_$(corner).spef $(CHECK_PART_VIEWS)/trm_part_$(corner).lib) \
	         $(foreach mode,$(VIEW_MODES),$(TOP_SDC_BASE)_$(mode).sdc) flow/write_views.tcl $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(TOP_HANDOFF_SET) -- \
	    sh -c 'mkdir -p $(TOP_VIEW_LOGS) && \
	        $(call view_sdc,$(TOP_SDC_BASE)_func.sdc,$(TOP_VIEW_LOGS)/trm_top_views.sdc) && \
	        for corner in $(VIEW_CORNERS); do \
	            once=$$([ $$corner = slow ] && echo VIEW_LEF=$(TOP_HANDOFF)/trm_top.lef VIEW_PG_NETLIST=$(TOP_HANDOFF)/trm_top_pg.v); \
	            $(TOP_VIEW_RUN) VIEW_CORNER=$$corner STAGE_SPEF=$(TOP_FINAL)/trm_top_$$corner.spef \
	                VIEW_BLOCK_LIBS=$(CHECK_PART_VIEWS)/trm_part_$$corner.lib VIEW_LIB=$(TOP_HANDOFF)/trm_top_$$corner.lib $$once \
	                $(PNR_SCRIPT_RUN) flow/write_views.tcl > $(TOP_VIEW_LOGS)/$$corner.log 2>&1 \
	            || { tail -20 $(TOP_VIEW_LOGS)/$$corner.log; exit 1; }; \
	        done && \
	        cp $(TOP_GDS) $(TOP_FINAL)/trm_top.v $(TOP_HANDOFF)/ && \
	        cp $(foreach corner,$(VIEW_CORNERS),$(TOP_FINAL)/trm_top_$(corner).spef) $(TOP_HANDOFF)/ && \
	        for mode in $(VIEW_MODES); do \
	            cp $(TOP_SDC_BASE)_$$mode.sdc $(TOP_HANDOFF)/trm_top_$$mode.sdc || exit 1; done'

# ============================================================================
# Pins of the abstracts and timing models against the netlists
# ============================================================================
VIEW_CHECKS := $(BUILD)/checks/views

# $(call check_views,DESIGN,LEF,LIBS,NETLIST,BLOCK_LEFS,BLOCK_LIBS,LOG)
check_views = env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 CHECK_DESIGN=$(1) CHECK_LEF=$(strip $(2)) \
              CHECK_LIBS="$(strip $(3))" CHECK_NETLIST=$(strip $(4)) \
              CHECK_BLOCK_LEFS="$(strip $(5))" CHECK_BLOCK_LIBS="$(strip $(6))" \
              $(PNR_SCRIPT_RUN) scripts/check_views.tcl > $(strip $(7)) 2>&1 || { tail -8 $(strip $(7)); exit 1; }; \
              grep "^VIEW CHECK PASSED" $(strip $(7))

# $(call part_view_check,FOLDER,LOG) and $(call top_view_check,FOLDER,LOG)
part_view_check = $(call check_views,trm_part,$(1)/trm_part.lef,$(foreach corner,$(VIEW_CORNERS),$(1)/trm_part_$(corner).lib),\
                  $(PART_HANDOFF)/trm_part.v,,,$(2))
top_view_check  = $(call check_views,trm_top,$(1)/trm_top.lef,$(foreach corner,$(VIEW_CORNERS),$(1)/trm_top_$(corner).lib),\
                  $(TOP_HANDOFF)/trm_top.v,$(PART_HANDOFF)/trm_part.lef,$(PART_HANDOFF)/trm_part_typ.lib,$(2))

views-check: views-part views-top
	mkdir -p $(VIEW_CHECKS)
	@$(call part_view_check,$(PART_HANDOFF),$(VIEW_CHECKS)/trm_part.log)
	@$(call top_view_check,$(TOP_HANDOFF),$(VIEW_CHECKS)/trm_top.log)

# Copies with one pin renamed, in the top's LEF and in the partition's fast
# Liberty view, must fail.
VIEW_FAULTS := $(VIEW_CHECKS)/fault

views-check-fails: views-part views-top
	mkdir -p $(VIEW_FAULTS)
	cp $(filter %.lef %.lib,$(PART_HANDOFF_SET) $(TOP_HANDOFF_SET)) $(VIEW_FAULTS)/
	sed -i 's/^  \(PIN\|END\) pix_sof$$/  \1 pix_start/' $(VIEW_FAULTS)/trm_top.lef
	sed -i 's/pin("wake")/pin("wakeup")/' $(VIEW_FAULTS)/trm_part_fast.lib
	scripts/expect_fail.sh "trm_top.lef has 1 pins that the netlist has not: pix_start" \
	    sh -c '$(call top_view_check,$(VIEW_FAULTS),$(VIEW_FAULTS)/trm_top.log)'
	scripts/expect_fail.sh "trm_part_fast.lib has 1 pins that the netlist has not: wakeup" \
	    sh -c '$(call part_view_check,$(VIEW_FAULTS),$(VIEW_FAULTS)/trm_part.log)'
