# ============================================================================
# analysis.mk
# Partition clocks and coupling of the routed top
# ============================================================================

# The routed top of TOP_RELEASE and its sign-off extraction. A sign-off run
# kept under another name is given with TOP_PARASITICS, for example
# TOP_PARASITICS=build/signoff/rec_top12/parasitics.
TOP_PARASITICS   ?= $(BUILD)/signoff/$(TOP_SIGNOFF_NAME)/parasitics
TOP_ROUTED_V     ?= $(TOP_FINAL)/trm_top.v
TOP_ROUTED_DEF   ?= $(TOP_FINAL)/trm_top.def
TOP_ROUTED_ODB   ?= $(TOP_RESULTS)/6_final.odb
ANALYSIS_SDC     ?= constraints/trm_top$(if $(filter 1.6,$(TOP_RELEASE)),_1_6,_1_3)_func.sdc
ANALYSIS_PLATFORM = $(KIT_DIR)/ihp-sg13g2

# ============================================================================
# Clock at the partitions
# ============================================================================
# The slew limit on clock paths is checked at the slow corner only. The
# other corners are reported beside it.
PARTITION_SLEW_LIMIT ?= 0.30
PARTITION_CLOCKS_DIR := $(TOP_BUILD)/clock

# From release 1.3 the project's corner SPEFs are extracted as sign-off's
# are, so the check runs before sign-off on them.
ifneq ($(filter 1.3 1.4 1.5 1.6,$(TOP_RELEASE)),)
PARTITION_CLOCKS_SPEF  ?= $(TOP_FINAL)/trm_top_@corner@.spef
PARTITION_CLOCKS_STAGE := top-spef
else
PARTITION_CLOCKS_SPEF  ?= $(TOP_PARASITICS)/CORNER.spef
PARTITION_CLOCKS_STAGE :=
endif

# $(call partition_clocks,CORNERS,NETLIST,LIMIT,REPORT_DIR)
partition_clocks = failed=0; mkdir -p $(4); \
    for corner in $(1); do \
        log=$(4)/partition_clocks_$$corner; \
        env PLATFORM_DIR=$(ANALYSIS_PLATFORM) CORNER=$$corner CLOCK=clk_core TOP=trm_top \
            PART_CELL=trm_part PARTITIONS=4 PART_LIB=$(PART_VIEW_DIR)/trm_part_$$corner.lib \
            NETLIST=$(2) SPEF=$(PARTITION_CLOCKS_SPEF) SDC=$(ANALYSIS_SDC) \
            SLEW_LIMIT_NS=$(3) SLEW_CHECK=$$([ $$corner = slow ] && echo 1 || echo 0) REPORT=$$log.rpt \
            $(PNR_SCRIPT_RUN) scripts/partition_clocks.tcl > $$log.log 2>&1 || failed=1; \
        grep -hE "^(partition clock|PARTITION CLOCKS|FAIL)" $$log.log || { tail -5 $$log.log; failed=1; }; \
    done; exit $$failed

.PHONY: top-partition-clocks top-partition-clocks-fails
top-partition-clocks: kit $(PARTITION_CLOCKS_STAGE)
	@$(call partition_clocks,slow typ fast,$(TOP_ROUTED_V),$(PARTITION_SLEW_LIMIT),$(PARTITION_CLOCKS_DIR))

# The slow corner passes against a limit of 1.0 ns and fails against one of
# 0.01 ns, and a netlist copy with u_part2's clock pin left open fails for
# want of an arrival there.
PARTITION_CLOCKS_FAULT := $(TOP_BUILD)/check_fault/partition_clocks

top-partition-clocks-fails: kit $(PARTITION_CLOCKS_STAGE)
	mkdir -p $(PARTITION_CLOCKS_FAULT)
	@$(call partition_clocks,slow,$(TOP_ROUTED_V),1.0,$(PARTITION_CLOCKS_FAULT)/loose)
	scripts/expect_fail.sh "PARTITION CLOCKS FAILED at slow" \
	    sh -c '$(call partition_clocks,slow,$(TOP_ROUTED_V),0.01,$(PARTITION_CLOCKS_FAULT)/tight)'
	awk '/^ *trm_part u_part2 / { part = 1 } \
	     part && sub(/\.clk_core\([^)]*\)/, ".clk_core()") { part = 0 } { print }' \
	    $(TOP_ROUTED_V) > $(PARTITION_CLOCKS_FAULT)/trm_top.v
	scripts/expect_fail.sh "u_part2/clk_core (no arrival of clk_core)" \
	    sh -c '$(call partition_clocks,slow,$(PARTITION_CLOCKS_FAULT)/trm_top.v,1.0,$(PARTITION_CLOCKS_FAULT)/open)'

# ============================================================================
# Coupling of the top's long nets
# ============================================================================
# Nets in the channels and margins, or over a partition, against the slow
# corner's extraction. Aggressor edges come from a slow-corner session.
COUPLING_DIR  := $(TOP_BUILD)/coupling
COUPLING_SPEF ?= $(TOP_PARASITICS)/slow_1p08V_125C.spef
COUPLING      = python3 scripts/coupling.py --def $(TOP_ROUTED_DEF) --lef $(PART_VIEW_DIR)/trm_part.lef \
                --liberty $(ANALYSIS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                --part-liberty $(PART_VIEW_DIR)/trm_part_slow.lib --slews $(COUPLING_DIR)/slews.txt

.PHONY: top-coupling-slews top-coupling top-coupling-fails
top-coupling-slews: kit
	mkdir -p $(COUPLING_DIR)
	env PLATFORM_DIR=$(ANALYSIS_PLATFORM) PART_LIB_FILE=$(PART_VIEW_DIR)/trm_part_slow.lib \
	    NETLIST_FILE=$(TOP_ROUTED_V) TOP=trm_top SPEF_FILE=$(COUPLING_SPEF) SDC_FILE=$(ANALYSIS_SDC) FREE_PORTS="test_mode scan_en" \
	    OUT=$(COUPLING_DIR)/slews.txt $(PNR_SCRIPT_RUN) scripts/net_slews.tcl > $(COUPLING_DIR)/slews.log 2>&1 \
	    || { tail -5 $(COUPLING_DIR)/slews.log; exit 1; }
	@grep -h "^net slews" $(COUPLING_DIR)/slews.log

top-coupling: top-coupling-slews
	$(COUPLING) --spef $(COUPLING_SPEF) --report $(COUPLING_DIR)/coupling.rpt --nets-out $(COUPLING_DIR)/nets.txt

# A copy of the extraction without coupling must fail. The passing victim
# nearest the margin passes alone, and fails in a copy with its largest
# coupling scaled up.
COUPLING_FAULT := $(TOP_BUILD)/check_fault/coupling

top-coupling-fails: top-coupling-slews
	mkdir -p $(COUPLING_FAULT)
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' $(COUPLING_SPEF) > $(COUPLING_FAULT)/uncoupled.spef
	scripts/expect_fail.sh "has no coupling capacitances" \
	    $(COUPLING) --spef $(COUPLING_FAULT)/uncoupled.spef --report $(COUPLING_FAULT)/uncoupled.rpt
	$(COUPLING) --spef $(COUPLING_SPEF) --report $(COUPLING_FAULT)/planted.rpt \
	    --plant $(COUPLING_FAULT)/victim.txt $(COUPLING_FAULT)/planted.spef
	$(COUPLING) --spef $(COUPLING_SPEF) --report $(COUPLING_FAULT)/victim.rpt --net "$$(cat $(COUPLING_FAULT)/victim.txt)"
	scripts/expect_fail.sh "FAIL: $$(cat $(COUPLING_FAULT)/victim.txt) bound c" \
	    $(COUPLING) --spef $(COUPLING_FAULT)/planted.spef --report $(COUPLING_FAULT)/planted.rpt \
	        --net "$$(cat $(COUPLING_FAULT)/victim.txt)"
