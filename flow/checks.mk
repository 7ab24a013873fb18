# ============================================================================
# checks.mk
# Project checks beyond the sign-off command
# ============================================================================

CHECKS         := $(BUILD)/checks
TOP_FINAL      ?= $(BUILD)/trm_top/final
CHECK_PLATFORM := $(KIT_DIR)/ihp-sg13g2

# Partition and constraints of the release under check: release 1.1's
# partition, or with TOP_RELEASE=1.3 to 1.6 that release's (release 1.4's
# for 1.5 and 1.6), whose constraints carry the transition limits
ifneq ($(filter 1.4 1.5 1.6,$(TOP_RELEASE)),)
CHECK_PART_FINAL        := $(BUILD)/trm_part_1_4/final
CHECK_PART_VIEWS        := $(BUILD)/trm_part_1_4/views
CHECK_PART_SYNTH        := $(BUILD)/trm_part_1_3/synth
CHECK_PART_LAYOUT_STAGE := part14-layout
CHECK_PART_SPEF_STAGE   := part14-spef
CHECK_PART_VIEWS_STAGE  := part14-views
CHECK_SDC_RELEASE       := _1_3
else ifeq ($(TOP_RELEASE),1.3)
CHECK_PART_FINAL        := $(BUILD)/trm_part_1_3/final
CHECK_PART_VIEWS        := $(BUILD)/trm_part_1_3/views
CHECK_PART_SYNTH        := $(BUILD)/trm_part_1_3/synth
CHECK_PART_LAYOUT_STAGE := part13-layout
CHECK_PART_SPEF_STAGE   := part13-spef
CHECK_PART_VIEWS_STAGE  := part13-views
CHECK_SDC_RELEASE       := _1_3
else
CHECK_PART_FINAL        := $(ECO_FINAL)
CHECK_PART_VIEWS        := $(ECO_VIEWS)
CHECK_PART_SYNTH        := $(ECO_DIR)/synth
CHECK_PART_LAYOUT_STAGE := eco-layout
CHECK_PART_SPEF_STAGE   := eco-spef
CHECK_PART_VIEWS_STAGE  := eco-views
CHECK_SDC_RELEASE       :=
endif

.PHONY: checks checks-fails checks-placed

checks: check-reset-x check-flat-timing check-standby-power check-standby-sweep check-tm2-spacing \
        check-clock-insertion check-clock-slew check-reset-crossing

checks-fails: check-reset-x-fails check-flat-timing-fails check-standby-power-fails check-standby-sweep-fails \
              check-tm2-spacing-fails check-clock-insertion-fails check-clock-slew-fails check-reset-crossing-fails \
              check-signoff-steps-fails

checks-placed: check-flat-timing-placed check-tm2-spacing-placed check-clock-insertion-placed

# ============================================================================
# Four-state reset simulation
# ============================================================================
# Release 1.1's RTL and netlists. The netlist run takes each level's final
# netlist where it exists and its synthesized netlist otherwise.
RESET_X              = env SIM_EXE=$(SIM_EXE) KIT_DIR=$(KIT_DIR) scripts/reset_x.sh
RESET_X_PART_NETLIST ?= $(firstword $(wildcard $(CHECK_PART_FINAL)/trm_part.v) $(CHECK_PART_SYNTH)/trm_part.v)
RESET_X_TOP_NETLIST  ?= $(firstword $(wildcard $(TOP_FINAL)/trm_top.v) $(TOP_SYNTH)/trm_top.v)

.PHONY: check-reset-x check-reset-x-fails
check-reset-x: kit synth eco-synth
	$(RESET_X) trm_reset_tb $(CHECKS)/reset_x/rtl_top.log $(TOP_RTL)
	$(RESET_X) trm_part_reset_tb $(CHECKS)/reset_x/rtl_part.log $(PART_RTL)
	@echo "netlists: $(RESET_X_PART_NETLIST) $(RESET_X_TOP_NETLIST)"
	$(RESET_X) trm_reset_tb $(CHECKS)/reset_x/netlist_top.log $(RESET_X_PART_NETLIST) $(RESET_X_TOP_NETLIST)
	$(RESET_X) trm_part_reset_tb $(CHECKS)/reset_x/netlist_part.log $(RESET_X_PART_NETLIST)

# A scratch copy of the RTL without the reset of bist_ready and of the
# partition's fail flags must fail at both levels.
RESET_X_BAD := $(CHECKS)/reset_x/bad
check-reset-x-fails: kit
	rm -rf $(RESET_X_BAD) && mkdir -p $(RESET_X_BAD) && cp -r rtl $(RESET_X_BAD)/
	patch -s -d $(RESET_X_BAD) -p1 < tests/cases/bad_reset_x.patch
	scripts/expect_fail.sh "RESET X: bist_ready is" \
	    $(RESET_X) trm_reset_tb $(RESET_X_BAD)/top.log $(addprefix $(RESET_X_BAD)/,$(TOP_RTL))
	scripts/expect_fail.sh "RESET X: bist_fail is" \
	    $(RESET_X) trm_part_reset_tb $(RESET_X_BAD)/part.log $(addprefix $(RESET_X_BAD)/,$(PART_RTL))

# ============================================================================
# Corner parasitics of the routed levels
# ============================================================================
# The kit has one set of extraction rules, for nominal wires. The slow
# corner takes their capacitance 12% higher and the fast corner 12% lower,
# as the sign-off extraction does on this kit, and both keep their
# resistance.
SPEF_FACTORS := slow:1.12 typ:1.00 fast:0.88

# $(call corner_spefs,ODB,FOLDER,NAME)
corner_spefs = sh -c 'mkdir -p $(2) && \
    env PLATFORM_DIR=$(CHECK_PLATFORM) STAGE_ODB=$(1) OUT_SPEF=$(2)/$(3)_nominal.spef \
        $(PNR_SCRIPT_RUN) scripts/extract_nominal.tcl > $(2)/$(3)_extract.log 2>&1 \
    || { tail -5 $(2)/$(3)_extract.log; exit 1; }; \
    for pair in $(SPEF_FACTORS); do \
        python3 scripts/scale_spef.py --factor $${pair\#*:} $(2)/$(3)_nominal.spef $(2)/$(3)_$${pair%:*}.spef || exit 1; \
    done'
CORNER_SPEF_INPUTS := scripts/extract_nominal.tcl scripts/scale_spef.py $(KIT_DIR)/MANIFEST.sha256

# From release 1.3 the nominal SPEF is extracted from the routed DEF by
# OpenRCX with the kit's rules, as sign-off extracts. The router's own
# extraction read 21% less resistance on release 1.2's longest clock net.
# $(call corner_spefs_rcx,DEF,LEFS,FOLDER,NAME)
OPENROAD ?= openroad
corner_spefs_rcx = sh -c 'mkdir -p $(3) && \
    env EXTRACT_LEFS="$(strip $(2))" STAGE_DEF=$(1) EXTRACT_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules \
        OUT_SPEF=$(3)/$(4)_nominal.spef $(OPENROAD) -exit -no_init -threads 4 scripts/extract_def.tcl > $(3)/$(4)_extract.log 2>&1 \
    || { tail -5 $(3)/$(4)_extract.log; exit 1; }; \
    for pair in $(SPEF_FACTORS); do \
        python3 scripts/scale_spef.py --factor $${pair\#*:} $(3)/$(4)_nominal.spef $(3)/$(4)_$${pair%:*}.spef || exit 1; \
    done'
RCX_SPEF_INPUTS := scripts/extract_def.tcl scripts/scale_spef.py $(KIT_DIR)/MANIFEST.sha256

.PHONY: part-spef top-spef
part-spef: part-layout
	$(STAGE) part-spef $(PART_FINAL)/.stamp_spef \
	    --in $(PART_RESULTS)/6_final.odb $(CORNER_SPEF_INPUTS) \
	    --out $(foreach corner,slow typ fast,$(PART_FINAL)/trm_part_$(corner).spef) -- \
	    $(call corner_spefs,$(PART_RESULTS)/6_final.odb,$(PART_FINAL),trm_part)

ifneq ($(filter 1.3 1.4 1.5 1.6,$(TOP_RELEASE)),)
TOP_SPEF_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef $(CHECK_PART_VIEWS)/trm_part.lef

top-spef: top-layout
	$(STAGE) top-spef $(TOP_FINAL)/.stamp_spef \
	    --in $(TOP_FINAL)/trm_top.def $(TOP_SPEF_LEFS) $(RCX_SPEF_INPUTS) \
	    --out $(foreach corner,slow typ fast,$(TOP_FINAL)/trm_top_$(corner).spef) -- \
	    $(call corner_spefs_rcx,$(TOP_FINAL)/trm_top.def,$(TOP_SPEF_LEFS),$(TOP_FINAL),trm_top)
else
top-spef: top-layout
	$(STAGE) top-spef $(TOP_FINAL)/.stamp_spef \
	    --in $(TOP_RESULTS)/6_final.odb $(CORNER_SPEF_INPUTS) \
	    --out $(foreach corner,slow typ fast,$(TOP_FINAL)/trm_top_$(corner).spef) -- \
	    $(call corner_spefs,$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL),trm_top)
endif

# ============================================================================
# Flat timing and clock insertion across both levels
# ============================================================================
# Each level's final netlist with one SPEF per corner, the release's
# partition in its top. One corner is timed in each session.
FLAT_TOP_NETLIST  ?= $(TOP_FINAL)/trm_top.v
FLAT_PART_NETLIST ?= $(CHECK_PART_FINAL)/trm_part.v
FLAT_TOP_SPEF     ?= $(TOP_FINAL)/trm_top_CORNER.spef
FLAT_PART_SPEF    ?= $(CHECK_PART_FINAL)/trm_part_CORNER.spef
INSERTION_LIMIT   := 5.1

# $(call flat_sessions,SCRIPT,MODES,CORNERS,TOP_NETLIST,TOP_SPEF,PART_NETLIST,PART_SPEF,SDC,LOG_DIR,ENV)
# SPEF and SDC paths take CORNER and MODE in place of the corner and mode.
flat_sessions = failed=0; mkdir -p $(strip $(9)); \
    for mode in $(2); do for corner in $(3); do \
        log=$(strip $(9))/$$mode.$$corner; \
        env PLATFORM_DIR=$(CHECK_PLATFORM) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
            TOP_NETLIST=$(strip $(4)) TOP_SPEF=$$(echo $(strip $(5)) | sed s/CORNER/$$corner/) \
            PART_NETLIST=$(strip $(6)) PART_SPEF=$$(echo $(strip $(7)) | sed s/CORNER/$$corner/) \
            FLAT_SDC=$$(echo $(strip $(8)) | sed s/MODE/$$mode/) REPORT=$$log.rpt $(10) \
            $(PNR_SCRIPT_RUN) $(1) > $$log.log 2>&1 || failed=1; \
        grep -hE "^(parasitics: |flat |insertion |scan enable |reset crossing |FLAT |CLOCK INSERTION |SCAN ENABLE |RESET CROSSING )" $$log.log || { tail -5 $$log.log; failed=1; }; \
    done; done; exit $$failed

FLAT_SDC_MODE := $(TOP_SDC_BASE)_MODE.sdc

.PHONY: check-flat-timing check-flat-timing-fails check-clock-insertion check-clock-insertion-fails \
        check-scan-enable check-scan-enable-fails check-reset-crossing check-reset-crossing-fails
check-flat-timing: kit $(CHECK_PART_SPEF_STAGE) top-spef
	@$(call flat_sessions,scripts/flat_timing.tcl,func shift,slow fast,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),\
	    $(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_SDC_MODE),$(CHECKS)/flat/final)

# Insertion of clk_core and clk_disp, each from its port to every register
# and macro clock pin it reaches, against the limit of the Integration
# Notes, section 1.
check-clock-insertion: kit $(CHECK_PART_SPEF_STAGE) top-spef
	@$(call flat_sessions,scripts/flat_insertion.tcl,func,slow typ fast,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),\
	    $(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_SDC_MODE),$(CHECKS)/insertion/final,LIMIT_NS=$(INSERTION_LIMIT))

# Each reset's latest arrival, through the registers' asynchronous clear,
# at the other domain's link handshake and FIFO pointer synchronizers, at
# the slow corner, against one period of the receiving clock less a window
# of 1 ns (Specification, section 6.1). A window of 14 ns must fail.
RESET_CROSSING_WINDOW := 1.0

check-reset-crossing: kit $(CHECK_PART_SPEF_STAGE) top-spef
	@$(call flat_sessions,scripts/flat_reset_crossing.tcl,func,slow,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),\
	    $(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_SDC_MODE),$(CHECKS)/reset_crossing/final,WINDOW_NS=$(RESET_CROSSING_WINDOW))

check-reset-crossing-fails: kit $(CHECK_PART_SPEF_STAGE) top-spef
	scripts/expect_fail.sh "RESET CROSSING CHECK FAILED" \
	    $(MAKE) --no-print-directory check-reset-crossing RESET_CROSSING_WINDOW=14.0 CHECKS=$(CHECKS)/reset_crossing_fault

# The shift enable into every scan flip-flop of both levels, setup at the
# slow corner and hold at the fast one. The bad input cuts one partition
# flip-flop's enable path.
check-scan-enable: kit $(CHECK_PART_SPEF_STAGE) top-spef
	@$(call flat_sessions,scripts/flat_scan_enable.tcl,shift,slow fast,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),\
	    $(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_SDC_MODE),$(CHECKS)/scan_enable/final)

check-scan-enable-fails: kit $(CHECK_PART_SPEF_STAGE) top-spef
	scripts/expect_fail.sh "scan enables have no max path from scan_en" \
	    sh -c '$(call flat_sessions,scripts/flat_scan_enable.tcl,shift,slow,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),\
	        $(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_SDC_MODE),$(CHECKS)/scan_enable/cut,\
	        FAULT_SCRIPT=tests/cases/bad_scan_enable.tcl)'

# A two-level test input passes, and fails with a missing SPEF, with its
# worst register slowed by 12 ns, and with one wire of its partition cut.
TINY           := tests/cases/flat_tiny
TINY_INSERTION := LIMIT_NS=$(INSERTION_LIMIT) MACROS_PER_PARTITION=0

check-flat-timing-fails: kit
	@$(call flat_sessions,scripts/flat_timing.tcl,func shift,slow fast,$(TINY)/trm_top.v,$(TINY)/trm_top.spef,\
	    $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY)/flat.sdc,$(CHECKS)/flat/tiny)
	scripts/expect_fail.sh "TOP_SPEF: $(TINY)/missing_slow.spef not found" \
	    sh -c '$(call flat_sessions,scripts/flat_timing.tcl,func,slow,$(TINY)/trm_top.v,$(TINY)/missing_CORNER.spef,\
	        $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY)/flat.sdc,$(CHECKS)/flat/tiny_missing)'
	scripts/expect_fail.sh "FLAT FAIL: negative slack in func at slow" \
	    sh -c '$(call flat_sessions,scripts/flat_timing.tcl,func,slow,$(TINY)/trm_top.v,$(TINY)/trm_top.spef,\
	        $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY)/flat.sdc,$(CHECKS)/flat/tiny_slowed,\
	        FAULT_SCRIPT=tests/cases/bad_slow_path.tcl)'
	mkdir -p $(CHECKS)/flat/tiny_cut
	awk '/^\*RES/ { res = 1; print; next } res && !cut { cut = 1; next } /^\*END/ { res = 0 } { print }' \
	    $(TINY)/trm_part.spef > $(CHECKS)/flat/tiny_cut/trm_part.spef
	scripts/expect_fail.sh "drivers with parasitics in part" \
	    sh -c '$(call flat_sessions,scripts/flat_timing.tcl,func,slow,$(TINY)/trm_top.v,$(TINY)/trm_top.spef,\
	        $(TINY)/trm_part.v,$(CHECKS)/flat/tiny_cut/trm_part.spef,$(TINY)/flat.sdc,$(CHECKS)/flat/tiny_cut)'

# The insertion check takes the test input's top with clk_disp added behind
# a buffer and a clock gate. It passes, and fails with the cells on the
# clk_disp port slowed by 6 ns while clk_core stays within the limit, with
# the clk_disp buffer disabled, with the one-clock top, on which clk_disp
# reaches no pin, and against a limit of 0.1 ns.
TINY_CLOCKS     := $(TINY)/trm_top_two_clocks
TINY_CLOCKS_SDC := $(TINY)/flat_two_clocks.sdc

check-clock-insertion-fails: kit
	@$(call flat_sessions,scripts/flat_insertion.tcl,func,slow typ fast,$(TINY_CLOCKS).v,$(TINY_CLOCKS).spef,\
	    $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY_CLOCKS_SDC),$(CHECKS)/insertion/tiny,$(TINY_INSERTION))
	scripts/expect_fail.sh "FLAT FAIL: clk_disp insertion" \
	    sh -c '$(call flat_sessions,scripts/flat_insertion.tcl,func,slow,$(TINY_CLOCKS).v,$(TINY_CLOCKS).spef,\
	        $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY_CLOCKS_SDC),$(CHECKS)/insertion/tiny_disp,\
	        $(TINY_INSERTION) FAULT_SCRIPT=tests/cases/bad_disp_insertion.tcl)'
	grep -h "^insertion slow clk_core  *worst .* within " $(CHECKS)/insertion/tiny_disp/func.slow.log
	scripts/expect_fail.sh "clock pins carry neither clk_core nor clk_disp" \
	    sh -c '$(call flat_sessions,scripts/flat_insertion.tcl,func,slow,$(TINY_CLOCKS).v,$(TINY_CLOCKS).spef,\
	        $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY_CLOCKS_SDC),$(CHECKS)/insertion/tiny_cut,\
	        $(TINY_INSERTION) FAULT_SCRIPT=tests/cases/cut_disp_clock.tcl)'
	scripts/expect_fail.sh "clk_disp reaches no register or macro clock pin" \
	    sh -c '$(call flat_sessions,scripts/flat_insertion.tcl,func,slow,$(TINY)/trm_top.v,$(TINY)/trm_top.spef,\
	        $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY_CLOCKS_SDC),$(CHECKS)/insertion/tiny_one_clock,\
	        $(TINY_INSERTION))'
	scripts/expect_fail.sh "at slow exceeds 0.100 ns" \
	    sh -c '$(call flat_sessions,scripts/flat_insertion.tcl,func,slow,$(TINY_CLOCKS).v,$(TINY_CLOCKS).spef,\
	        $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY_CLOCKS_SDC),$(CHECKS)/insertion/tiny_limit,\
	        LIMIT_NS=0.1 MACROS_PER_PARTITION=0)'

# ----------------------------------------------------------------------------
# Before the back ends finish: placed top with estimated wires
# ----------------------------------------------------------------------------
# The top has no clock tree yet, and the partition's one routed extraction
# stands for every corner.
PLACED_INPUTS    := $(CHECKS)/flat/placed_inputs
PLACED_TOP_STAGE ?= 3_6_place_repair_timing

.PHONY: flat-placed-inputs check-flat-timing-placed check-clock-insertion-placed
flat-placed-inputs: kit
	$(STAGE) flat-placed-inputs $(PLACED_INPUTS)/.stamp \
	    --in $(TOP_RESULTS)/$(PLACED_TOP_STAGE).odb $(ABSTRACT_DIR)/trm_part_typ.lib scripts/estimate_spef.tcl \
	    --out $(PLACED_INPUTS)/trm_top.v $(PLACED_INPUTS)/trm_top.spef -- \
	    sh -c 'mkdir -p $(PLACED_INPUTS) && env PLATFORM_DIR=$(CHECK_PLATFORM) EXTRA_LIBS=$(ABSTRACT_DIR)/trm_part_typ.lib \
	        STAGE_ODB=$(TOP_RESULTS)/$(PLACED_TOP_STAGE).odb OUT_SPEF=$(PLACED_INPUTS)/trm_top.spef \
	        OUT_NETLIST=$(PLACED_INPUTS)/trm_top.v $(PNR_SCRIPT_RUN) scripts/estimate_spef.tcl \
	        > $(PLACED_INPUTS)/estimate.log 2>&1'

check-flat-timing-placed: flat-placed-inputs
	@$(call flat_sessions,scripts/flat_timing.tcl,func shift,slow fast,$(PLACED_INPUTS)/trm_top.v,\
	    $(PLACED_INPUTS)/trm_top.spef,$(PART_RESULTS)/6_final.v,$(PART_RESULTS)/6_final.spef,\
	    $(FLAT_SDC_MODE),$(CHECKS)/flat/placed)

check-clock-insertion-placed: flat-placed-inputs
	@$(call flat_sessions,scripts/flat_insertion.tcl,func,slow typ fast,$(PLACED_INPUTS)/trm_top.v,\
	    $(PLACED_INPUTS)/trm_top.spef,$(PART_RESULTS)/6_final.v,$(PART_RESULTS)/6_final.spef,\
	    $(FLAT_SDC_MODE),$(CHECKS)/insertion/placed,LIMIT_NS=$(INSERTION_LIMIT))

# ============================================================================
# Standby power ratio
# ============================================================================
# Routed netlists with their typical SPEF where the top's final netlist
# exists, the synthesized netlists without parasitics otherwise. The
# partition is the release's.
ifneq ($(wildcard $(TOP_FINAL)/trm_top.v),)
POWER_STAGE    ?= final
POWER_NETLISTS ?= $(CHECK_PART_FINAL)/trm_part.v $(TOP_FINAL)/trm_top.v
POWER_SPEFS    ?= . $(TOP_FINAL)/trm_top_typ.spef $(foreach part,0 1 2 3,u_part$(part) $(CHECK_PART_FINAL)/trm_part_typ.spef)
else
POWER_STAGE    ?= synthesized
POWER_NETLISTS ?= $(PART_SYNTH)/trm_part.v $(TOP_SYNTH)/trm_top.v
POWER_SPEFS    ?=
endif

STANDBY_POWER = /usr/bin/python3 scripts/standby_power.py --stage $(POWER_STAGE) \
                --netlists $(POWER_NETLISTS) $(if $(POWER_SPEFS),--spef $(POWER_SPEFS)) \
                --sdc $(TOP_SDC_BASE)_func.sdc --platform $(CHECK_PLATFORM) \
                --models $(CHECK_PLATFORM)/verilog/sg13g2_stdcell.v --bench tb/trm_tb_pkg.sv tb/trm_sram_model.sv \
                --sim '$(SIM_EXE)' --pnr '$(PNR_SCRIPT_RUN)'

.PHONY: check-standby-power check-standby-power-fails
check-standby-power: kit $(if $(filter synthesized,$(POWER_STAGE)),synth,$(CHECK_PART_SPEF_STAGE) top-spef)
	$(STANDBY_POWER) --out $(CHECKS)/power/run

# The standby run with every clock gate held open through test_mode must
# fail against the workload dump of the run above.
check-standby-power-fails: kit
	scripts/expect_fail.sh "standby_power: standby ratio" \
	    $(STANDBY_POWER) --out $(CHECKS)/power/gates_open --gates-open \
	        --workload-vcd $(CHECKS)/power/run/workload.vcd

# ============================================================================
# Standby power with expire sweeps
# ============================================================================
# The window of the standby_sweep case covers one expire sweep, from an
# advance to the decode of a second one held behind its sweep. The sweep's
# energy is its window power over standby power times the window. Standby
# with one sweep per epoch at the period that section 8.3 of the
# Specification assumes must be within the limit; standby with advances back
# to back is reported beside it. Netlists and parasitics are those of
# check-standby-power, so POWER_NETLISTS and POWER_SPEFS point both at
# another build.
SWEEP_EPOCH_S ?= 2.5
SWEEP_RUN     := $(CHECKS)/power_sweep/run

.PHONY: check-standby-sweep check-standby-sweep-fails
check-standby-sweep: kit $(if $(filter synthesized,$(POWER_STAGE)),synth,$(CHECK_PART_SPEF_STAGE) top-spef)
	$(STANDBY_POWER) --out $(SWEEP_RUN) --sweep-case standby_sweep --epoch-s $(SWEEP_EPOCH_S)

# The standby case's window, which holds no sweep, must be refused as the
# sweep window (with the dumps of the run above).
check-standby-sweep-fails: kit
	scripts/expect_fail.sh "standby_power: sweep window of standby holds 0 epoch advances" \
	    $(STANDBY_POWER) --out $(CHECKS)/power_sweep/no_sweep --sweep-case standby \
	        --epoch-s $(SWEEP_EPOCH_S) --reuse $(SWEEP_RUN)

# ============================================================================
# TopMetal2 spacing
# ============================================================================
TM2_CHECK = $(PYTHON_EXE) scripts/check_tm2_spacing.py
TM2_LEFS  = $(addprefix --lef ,$(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
              $(CHECK_PLATFORM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(ABSTRACT_DIR)/trm_part.lef)

.PHONY: check-tm2-spacing check-tm2-spacing-fails check-tm2-spacing-placed
check-tm2-spacing: $(CHECK_PART_LAYOUT_STAGE) $(TOP_GDS_STAGE)
	$(TM2_CHECK) --gds $(CHECK_PART_FINAL)/trm_part.gds --report $(CHECKS)/tm2/trm_part.rpt
	$(TM2_CHECK) --gds $(TOP_GDS) --top trm_top --min-shapes 1 --report $(CHECKS)/tm2/trm_top.rpt

check-tm2-spacing-placed: kit
	$(TM2_CHECK) --def $(TOP_PLACED)/trm_top_$(TOP_STAGE).def $(TM2_LEFS) --top trm_top --min-shapes 1 \
	    --report $(CHECKS)/tm2/trm_top_placed.rpt

# The generated layout holds two faults beside pairs that just pass.
check-tm2-spacing-fails:
	mkdir -p $(CHECKS)/tm2
	$(PYTHON_EXE) tests/cases/bad_tm2_spacing.py $(CHECKS)/tm2/bad_tm2_spacing.gds
	scripts/expect_fail.sh "2 TopMetal2 spacing violations" \
	    $(TM2_CHECK) --gds $(CHECKS)/tm2/bad_tm2_spacing.gds

# ============================================================================
# The top's DRC with the kit's extra rules
# ============================================================================
# The top's sign-off configuration leaves the extra rules out. This run takes
# a build-folder copy of it with the extra rules in and a longer patience,
# and runs drc alone with its own report folder.
DRC_EXTRA     := $(BUILD)/signoff/$(TOP_SIGNOFF_NAME)_drc_extra
DRC_EXTRA_CFG := $(BUILD)/checks/drc_extra/$(TOP_SIGNOFF_NAME)_extra.toml
DRC_EXTRA_JOBS ?= 8

.PHONY: top-drc-extra
top-drc-extra: $(TOP_GDS_STAGE)
	mkdir -p $(dir $(DRC_EXTRA_CFG))
	grep -q '^extra_rules = false' signoff/$(TOP_SIGNOFF_NAME).toml
	sed -e 's/^extra_rules = false/extra_rules = true/' \
	    -e 's/^design  = /name = "$(TOP_SIGNOFF_NAME)"\npatience = 6\ndesign  = /' signoff/$(TOP_SIGNOFF_NAME).toml > $(DRC_EXTRA_CFG)
	signoff run $(DRC_EXTRA_CFG) --only drc -j $(DRC_EXTRA_JOBS) --out $(DRC_EXTRA) -v

# ============================================================================
# Stricter antenna check of the merged top
# ============================================================================
# scripts/strict_antenna.py explains the change to the kit's deck; the copy
# is written into the build folder at each run.
STRICT_ANTENNA := $(PYTHON_EXE) scripts/strict_antenna.py --threads 4

.PHONY: top-antenna-strict top-antenna-strict-fails
top-antenna-strict: $(TOP_GDS_STAGE)
	$(STRICT_ANTENNA) --gds $(TOP_GDS) --top trm_top --work $(CHECKS)/antenna_strict/trm_top

# The generated layout holds a gate whose diode is joined only on Metal3 and
# a plain long wire. The kit's deck must pass the first and flag the second,
# and the strict check must flag the first. Markers sit on the gates, so each
# case is found by its gate's position.
ANTENNA_BAD      := $(CHECKS)/antenna_strict/bad
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIODE    := polygon: (0.65,
ANTENNA_PLAIN    := polygon: (260.65,

top-antenna-strict-fails:
	rm -rf $(ANTENNA_BAD)
	$(PYTHON_EXE) tests/cases/bad_antenna.py $(ANTENNA_BAD)
	klayout -b -r $(ANTENNA_KIT_DECK) -rd input=$(abspath $(ANTENNA_BAD))/antenna_case.gds -rd topcell=antenna_case \
	    -rd threads=4 -rd report=$(abspath $(ANTENNA_BAD))/kit.lyrdb > $(ANTENNA_BAD)/kit.log 2>&1 \
	    || { tail -5 $(ANTENNA_BAD)/kit.log; exit 1; }
	grep -qF '$(ANTENNA_PLAIN)' $(ANTENNA_BAD)/kit.lyrdb
	! grep -qF '$(ANTENNA_DIODE)' $(ANTENNA_BAD)/kit.lyrdb
	scripts/expect_fail.sh "STRICT ANTENNA FAIL" \
	    $(STRICT_ANTENNA) --gds $(ANTENNA_BAD)/antenna_case.gds --top antenna_case --work $(ANTENNA_BAD)/strict
	grep -qF '$(ANTENNA_DIODE)' $(ANTENNA_BAD)/strict/antenna.lyrdb

# ============================================================================
# Worst end points of each level for the run records
# ============================================================================
# $(call worst_paths,TOP,NETLIST,SPEF,SDC,BLOCK_LIB,CORNER,CHECK)
worst_paths = env PLATFORM_DIR=$(CHECK_PLATFORM) TOP=$(1) NETLIST=$(2) SPEF=$(3) SDC=$(4) BLOCK_LIB=$(5) \
              CORNER=$(6) CHECK=$(7) COUNT=20 REPORT=$(CHECKS)/worst_paths/$(1)_$(6)_$(7).rpt \
              $(PNR_SCRIPT_RUN) scripts/worst_paths.tcl > $(CHECKS)/worst_paths/$(1)_$(6)_$(7).log 2>&1 \
              || { tail -5 $(CHECKS)/worst_paths/$(1)_$(6)_$(7).log; exit 1; }

.PHONY: worst-paths
worst-paths: $(CHECK_PART_SPEF_STAGE) top-spef $(CHECK_PART_VIEWS_STAGE)
	mkdir -p $(CHECKS)/worst_paths
	$(call worst_paths,trm_part,$(CHECK_PART_FINAL)/trm_part.v,$(CHECK_PART_FINAL)/trm_part_slow.spef,constraints/trm_part$(CHECK_SDC_RELEASE)_func.sdc,,slow,max)
	$(call worst_paths,trm_part,$(CHECK_PART_FINAL)/trm_part.v,$(CHECK_PART_FINAL)/trm_part_fast.spef,constraints/trm_part$(CHECK_SDC_RELEASE)_func.sdc,,fast,min)
	$(call worst_paths,trm_top,$(TOP_FINAL)/trm_top.v,$(TOP_FINAL)/trm_top_slow.spef,$(TOP_SDC_BASE)_func.sdc,$(CHECK_PART_VIEWS)/trm_part_slow.lib,slow,max)
	$(call worst_paths,trm_top,$(TOP_FINAL)/trm_top.v,$(TOP_FINAL)/trm_top_fast.spef,$(TOP_SDC_BASE)_func.sdc,$(CHECK_PART_VIEWS)/trm_part_fast.lib,fast,min)
	@head -q -n 21 $(CHECKS)/worst_paths/*.rpt

# ============================================================================
# Clock network slew across both levels
# ============================================================================
# Every pin of every clock's network in both levels, at each mode and corner,
# against the clock path transition limit of the Elver-TRM Specification,
# section 8.5. The limit is the script's own, so releases whose SDC sets
# none are held to it too.
CLOCK_SLEW_LIMIT := 0.30

# $(call clock_slew_sessions,MODES,CORNERS,TOP_NETLIST,TOP_SPEF,PART_NETLIST,PART_SPEF,SDC,LOG_DIR,LIMIT_NS)
# As flat_sessions, with this check's lines picked from the logs.
clock_slew_sessions = failed=0; mkdir -p $(strip $(8)); \
    for mode in $(1); do for corner in $(2); do \
        log=$(strip $(8))/$$mode.$$corner; \
        env PLATFORM_DIR=$(CHECK_PLATFORM) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
            TOP_NETLIST=$(strip $(3)) TOP_SPEF=$$(echo $(strip $(4)) | sed s/CORNER/$$corner/) \
            PART_NETLIST=$(strip $(5)) PART_SPEF=$$(echo $(strip $(6)) | sed s/CORNER/$$corner/) \
            FLAT_SDC=$$(echo $(strip $(7)) | sed s/MODE/$$mode/) REPORT=$$log.rpt LIMIT_NS=$(strip $(9)) \
            $(PNR_SCRIPT_RUN) scripts/flat_clock_slew.tcl > $$log.log 2>&1 || failed=1; \
        grep -hE "^(flat |clock slew |FLAT |CLOCK SLEW )" $$log.log || { tail -5 $$log.log; failed=1; }; \
    done; done; exit $$failed

.PHONY: check-clock-slew check-clock-slew-fails
check-clock-slew: kit $(CHECK_PART_SPEF_STAGE) top-spef
	@$(call clock_slew_sessions,func shift,slow typ fast,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),\
	    $(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_SDC_MODE),$(CHECKS)/clock_slew/final,$(CLOCK_SLEW_LIMIT))

# The two-level test input passes at 0.5 ns and fails at 0.01 ns.
check-clock-slew-fails: kit
	@$(call clock_slew_sessions,func,slow typ fast,$(TINY)/trm_top.v,$(TINY)/trm_top.spef,\
	    $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY)/flat.sdc,$(CHECKS)/clock_slew/tiny,0.5)
	scripts/expect_fail.sh "CLOCK SLEW FAILED: 19 clock pins over 0.010 ns in func at slow" \
	    sh -c '$(call clock_slew_sessions,func,slow,$(TINY)/trm_top.v,$(TINY)/trm_top.spef,\
	        $(TINY)/trm_part.v,$(TINY)/trm_part.spef,$(TINY)/flat.sdc,$(CHECKS)/clock_slew/tiny_limit,0.01)'

# ============================================================================
# Verdict of make signoff
# ============================================================================
# The steps folder of make signoff, read after its steps: both sign-off
# logs must give SIGNOFF PASS, every failed step must have a row of its own
# in signoff/pending, and every figure of such a row must be met by the
# step's log. While such a row stands, the last line says that the run is
# open and the design not signed off.
.PHONY: check-signoff-steps
check-signoff-steps:
	@$(PYTHON) scripts/signoff_steps.py --pending signoff/pending --steps $(SIGNOFF_LOGS) \
	    --results results top_1_3/results top_1_6/results \
	    --verdict $(SIGNOFF_LOGS)/part14-signoff.log $(SIGNOFF_LOGS_1_6)/top-signoff.log

# A steps folder whose failed steps are only the misses of signoff/pending,
# at their figures, must pass as open, and one in which every step passed,
# beside a pending list without the project's rows, as signed off. Each
# copy of the first with one fault must fail: a failed step without a row
# (an unlisted failure, a row taken out), a row whose step passed or did
# not run, a figure worse than listed or on too few lines, a row with an
# unknown figure, none or no limit, a missing pending list, log or results
# file, an unparsed result and a sign-off log without SIGNOFF PASS.
.PHONY: check-signoff-steps-fails
check-signoff-steps-fails:
	scripts/signoff_steps_fails.sh $(CHECKS)/signoff_steps
