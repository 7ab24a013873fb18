# ============================================================================
# eco.mk
# Release 1.1: stamp wait ECO on release 1.0's partition
# ============================================================================

# rtl/ holds the partition of release 1.1 and the top of release 1.6.
# Release 1.0's RTL is rtl/ with the patches of eco/ reversed, in the build
# folder, and the targets of flow.mk and trm_top.mk rebuild release 1.0's
# databases from it with its scripts.
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
REL10_SRC       := $(BUILD)/release_1_0/src
REL10_PART_RTL  := $(addprefix $(REL10_SRC)/,$(PART_RTL))
REL10_TOP_RTL   := $(addprefix $(REL10_SRC)/,$(TOP_RTL))
ECO_SYNTH       := $(ECO_DIR)/synth
ECO_FLOW         = $(PART_FLOW) FLOW_VARIANT=eco
ECO_REPORT      := $(ECO_DIR)/eco.rpt

.PHONY: release-1.0 release-1.0-src release-1.0-signoff eco-synth eco-route eco-layout eco-spef eco-views \
        eco-signoff eco-top-layout eco-top-signoff

# ============================================================================
# Release 1.0
# ============================================================================
# Both levels to GDS from the committed scripts, with the partition's views;
# these databases are the ECO's start.
release-1.0: part-views top-layout

# The patches are reversed last to first.
.PHONY: release-1.4-src
release-1.0-src:
	$(STAGE) release-1.0-src $(REL10_SRC)/.stamp --in $(TOP_RTL) $(ECO_PATCHES) --out $(REL10_TOP_RTL) -- \
	    sh -c 'rm -rf $(REL10_SRC) && mkdir -p $(REL10_SRC) && cp -r rtl $(REL10_SRC)/ && \
	        for patch in $(shell printf "%s\n" $(ECO_PATCHES) | sort -r); do \
	            patch -s -R -d $(REL10_SRC) -p1 < $$patch || exit 1; done'

# Release 1.4's RTL, which releases 1.3 and 1.4 are signed off against, is
# rtl/ without the changes of the top in releases 1.6 and 1.5, and release
# 1.5's is rtl/ without release 1.6's.
REL14_SRC     := $(BUILD)/release_1_4/src
REL15_SRC     := $(BUILD)/release_1_5/src
REL15_PATCHES := eco/trm_top_fifo_crossing.patch
REL16_PATCHES := eco/trm_top_link_reset.patch

.PHONY: release-1.5-src
release-1.4-src:
	$(STAGE) release-1.4-src $(REL14_SRC)/.stamp --in $(TOP_RTL) $(REL16_PATCHES) $(REL15_PATCHES) \
	    --out $(addprefix $(REL14_SRC)/,$(TOP_RTL)) -- \
	    sh -c 'rm -rf $(REL14_SRC) && mkdir -p $(REL14_SRC) && cp -r rtl $(REL14_SRC)/ && \
	        for patch in $(REL16_PATCHES) $(REL15_PATCHES); do patch -s -R -d $(REL14_SRC) -p1 < $$patch || exit 1; done'

release-1.5-src:
	$(STAGE) release-1.5-src $(REL15_SRC)/.stamp --in $(TOP_RTL) $(REL16_PATCHES) --out $(addprefix $(REL15_SRC)/,$(TOP_RTL)) -- \
	    sh -c 'rm -rf $(REL15_SRC) && mkdir -p $(REL15_SRC) && cp -r rtl $(REL15_SRC)/ && \
	        for patch in $(REL16_PATCHES); do patch -s -R -d $(REL15_SRC) -p1 < $$patch || exit 1; done'

# The rebuilt layouts and netlists must equal release 1.0's, whose checksums
# were taken in its release run. A copy of the top's DEF with one cell moved
# must fail.
RELEASE_1_0_SUMS := eco/release_1_0.sha256

.PHONY: check-release-1.0 check-release-1.0-fails release-1.0-checksums
check-release-1.0: release-1.0
	grep -v '^#' $(RELEASE_1_0_SUMS) | (cd $(BUILD) && sha256sum --strict -c -)

check-release-1.0-fails: release-1.0
	rm -rf $(BUILD)/checks/release_1_0_fault && mkdir -p $(BUILD)/checks/release_1_0_fault/trm_top/final
	sed -E '0,/^( *- \S+ sg13g2_inv_1 .*\+ PLACED \( )(-?[0-9]+) /s//\10 /' \
	    $(TOP_FINAL)/trm_top.def > $(BUILD)/checks/release_1_0_fault/trm_top/final/trm_top.def
	scripts/expect_fail.sh "trm_top/final/trm_top.def: FAILED" \
	    sh -c "grep 'trm_top.def' $(RELEASE_1_0_SUMS) | (cd $(BUILD)/checks/release_1_0_fault && sha256sum --strict -c -)"

release-1.0-checksums:
	cd $(BUILD) && sha256sum trm_part/final/trm_part.def trm_part/final/trm_part.v trm_part/views/trm_part.lef \
	    trm_top/final/trm_top.def trm_top/final/trm_top.v

release-1.0-signoff: release-1.0
	$(SIGNOFF) run signoff/trm_part.toml --out $(BUILD)/signoff/trm_part
	$(SIGNOFF) run signoff/trm_top.toml --out $(BUILD)/signoff/trm_top

# ============================================================================
# RTL and synthesis of release 1.1
# ============================================================================
# The reference netlist of the equivalence check after the change
eco-synth: kit
	$(STAGE) eco-synth $(ECO_SYNTH)/.stamp \
	    --in $(PART_RTL) constraints/trm_part_func.sdc $(SYNTH_SCRIPT) $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(ECO_SYNTH)/trm_part.v -- \
	    sh -c 'mkdir -p $(ECO_SYNTH) && $(SYNTH_RUN) trm_part $(ECO_SYNTH) constraints/trm_part_func.sdc rst_core_n "" $(PART_RTL) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }'
	@$(SYNTH_SUMMARY) $(ECO_SYNTH)/synth.log

# ============================================================================
# ECO on the routed partition
# ============================================================================
# The script changes release 1.0's final database, and the flow's own final
# steps write its DEF, netlist and GDS as the variant eco.
ECO_RUN = env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 ECO_IN=$(PART_RESULTS)/6_final.odb \
          ECO_OUT=$(ECO_RESULTS)/5_route.odb ECO_SDC=constraints/trm_part_func.sdc ECO_REPORT=$(ECO_REPORT)

eco-route: part-layout eco-synth
	$(STAGE) eco-route $(ECO_DIR)/.stamp_route \
	    --in $(PART_RESULTS)/6_final.odb constraints/trm_part_func.sdc eco/trm_part_eco.tcl $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc -- \
	    sh -c 'mkdir -p $(ECO_RESULTS) && cp $(PART_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	        $(ECO_RUN) $(PNR_SCRIPT_RUN) eco/trm_part_eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	        || { tail -30 $(ECO_DIR)/eco.log; exit 1; }'
	@cat $(ECO_REPORT)

eco-layout: eco-route
	$(STAGE) eco-finish $(ECO_DIR)/.stamp_finish \
	    --in $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(PART_BE_INPUTS) \
	    --out $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds -- \
	    $(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_FINAL)
	for kind in def gds v; do \
	    cmp -s $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/trm_part.$$kind \
	    || cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/trm_part.$$kind; \
	done

eco-spef: eco-layout
	$(STAGE) eco-spef $(ECO_FINAL)/.stamp_spef \
	    --in $(ECO_RESULTS)/6_final.odb $(CORNER_SPEF_INPUTS) \
	    --out $(foreach corner,slow typ fast,$(ECO_FINAL)/trm_part_$(corner).spef) -- \
	    $(call corner_spefs,$(ECO_RESULTS)/6_final.odb,$(ECO_FINAL),trm_part)

# The top's sign-off reads these views of the changed partition, written as
# part-views writes release 1.0's.
ECO_VIEW_SET := $(ECO_VIEWS)/trm_part.lef $(foreach corner,slow typ fast,$(ECO_VIEWS)/trm_part_$(corner).lib) \
                $(ECO_VIEWS)/trm_part.gds $(ECO_VIEWS)/trm_part.v $(ECO_VIEWS)/trm_part_pg.v
ECO_VIEW_RUN  = env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 STAGE_ODB=$(ECO_RESULTS)/6_final.odb \
                VIEW_SDC=$(ECO_VIEWS)/trm_part_views.sdc

eco-views: eco-layout eco-spef
	$(STAGE) eco-views $(ECO_VIEWS)/.stamp \
	    --in $(ECO_RESULTS)/6_final.odb $(foreach corner,slow typ fast,$(ECO_FINAL)/trm_part_$(corner).spef) \
	         $(ECO_FINAL)/trm_part.gds $(ECO_FINAL)/trm_part.v constraints/trm_part_func.sdc flow/write_views.tcl \
	         $(KIT_DIR)/MANIFEST.sha256 \
	    --out $(ECO_VIEW_SET) -- \
	    sh -c 'mkdir -p $(ECO_VIEWS) && \
	        $(call view_sdc,constraints/trm_part_func.sdc,$(ECO_VIEWS)/trm_part_views.sdc) && \
	        for corner in slow typ fast; do \
	            once=$$([ $$corner = slow ] && echo VIEW_LEF=$(ECO_VIEWS)/trm_part.lef VIEW_PG_NETLIST=$(ECO_VIEWS)/trm_part_pg.v); \
	            $(ECO_VIEW_RUN) VIEW_CORNER=$$corner STAGE_SPEF=$(ECO_FINAL)/trm_part_$$corner.spef \
	                VIEW_LIB=$(ECO_VIEWS)/trm_part_$$corner.lib $$once \
	                $(PNR_SCRIPT_RUN) flow/write_views.tcl > $(ECO_VIEWS)/$$corner.log 2>&1 \
	            || { tail -20 $(ECO_VIEWS)/$$corner.log; exit 1; }; \
	        done && \
	        cp $(ECO_FINAL)/trm_part.gds $(ECO_FINAL)/trm_part.v $(ECO_VIEWS)/'

eco-signoff: eco-views
	$(SIGNOFF) run signoff/trm_part_eco.toml --out $(BUILD)/signoff/trm_part_eco

# ============================================================================
# Top of release 1.1
# ============================================================================
# The top keeps release 1.0's routed layout. Its GDS is merged again with
# the changed partition's, by the flow's own merge step as the variant eco.
ECO_TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/trm_top/eco

eco-top-layout: top-layout eco-views
	$(STAGE) eco-top-gds $(ECO_TOP_FINAL)/.stamp_gds \
	    --in $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb $(ECO_VIEWS)/trm_part.gds $(TOP_BE_INPUTS) \
	    --out $(ECO_TOP_RESULTS)/6_final.gds -- \
	    sh -c 'mkdir -p $(ECO_TOP_RESULTS) $(TOP_WORK)/logs/ihp-sg13g2/trm_top/eco && \
	        cp $(addprefix $(TOP_RESULTS)/6_final.,def odb v sdc) $(ECO_TOP_RESULTS)/ && \
	        $(TOP_FLOW) FLOW_VARIANT=eco PART_VIEW_DIR=$(abspath $(ECO_VIEWS)) do-gds'
	mkdir -p $(ECO_TOP_FINAL)
	for kind in def v; do \
	    cmp -s $(TOP_FINAL)/trm_top.$$kind $(ECO_TOP_FINAL)/trm_top.$$kind \
	    || cp $(TOP_FINAL)/trm_top.$$kind $(ECO_TOP_FINAL)/trm_top.$$kind; \
	done
	cmp -s $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/trm_top.gds \
	|| cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/trm_top.gds

eco-top-signoff: eco-top-layout
	$(SIGNOFF) run signoff/trm_top_eco.toml --out $(BUILD)/signoff/trm_top_eco

# ============================================================================
# Release 1.1's layouts
# ============================================================================
# Later releases that keep release 1.1's layouts must rebuild them equal to
# release 1.1's release run. A copy of the partition's GDS with one shape
# moved by one unit must fail.
RELEASE_1_1_SUMS  := eco/release_1_1.sha256
RELEASE_1_1_FILES := trm_part_eco/final/trm_part.def trm_part_eco/final/trm_part.v trm_part_eco/final/trm_part.gds \
                     trm_part_eco/views/trm_part.lef $(foreach corner,slow typ fast,trm_part_eco/views/trm_part_$(corner).lib) \
                     trm_part_eco/views/trm_part_pg.v trm_top_eco/final/trm_top.def trm_top_eco/final/trm_top.v \
                     trm_top_eco/final/trm_top.gds
LAYOUT_DIGEST     := $(PYTHON) scripts/layout_digest.py

.PHONY: check-release-1.1 check-release-1.1-fails release-1.1-checksums
check-release-1.1: eco-views eco-top-layout
	$(LAYOUT_DIGEST) --root $(BUILD) --check $(RELEASE_1_1_SUMS)

check-release-1.1-fails: eco-views eco-top-layout
	rm -rf $(BUILD)/checks/release_1_1_fault && mkdir -p $(BUILD)/checks/release_1_1_fault/trm_part_eco/final
	$(PYTHON) tests/cases/bad_gds_shift.py $(ECO_FINAL)/trm_part.gds \
	    $(BUILD)/checks/release_1_1_fault/trm_part_eco/final/trm_part.gds
	grep 'trm_part_eco/final/trm_part.gds' $(RELEASE_1_1_SUMS) > $(BUILD)/checks/release_1_1_fault/sums
	scripts/expect_fail.sh "trm_part_eco/final/trm_part.gds: FAILED" \
	    $(LAYOUT_DIGEST) --root $(BUILD)/checks/release_1_1_fault --check $(BUILD)/checks/release_1_1_fault/sums

release-1.1-checksums:
	$(LAYOUT_DIGEST) --root $(BUILD) $(RELEASE_1_1_FILES)
