# ============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_EXE     ?= gatesyn
PNR_EXE       ?= $(shell command -v laypnr)
SIM_EXE       ?= poppy
EQUIV_EXE     ?= eqcheck

TOOL_THREADS  ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(SYNTH_RUN) TOP OUT_DIR SDC RESETS BLACKBOXES RTL_FILES..
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_EXE) $(SYNTH_SCRIPT)
# $(SYNTH_SUMMARY) LOG: the cell count line of a synthesis log
SYNTH_SUMMARY  = grep -h "FLOW-040"

# Version lines for the run records
TOOL_VERSIONS  = { $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(EQUIV_EXE) --version; $(SIM_EXE) --version; } 2>&1 | grep -v '^generated-by'

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(BENCH_RUN) +test=NAME +period_ns=9.708: one run of the testbench
BENCH_RUN      = $(SIM_EXE) sim -f tb/trm_tb.f --top trm_tb --seed 1 --threads 1

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The flow's scripts run on the router in place of openroad. Its netlist
# comes from synthesis above, so the flow's own synthesis only copies it.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
# Session of the router on a script of our own
PNR_SCRIPT_RUN = $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)
# $(GRT_OVERFLOW) LOG: overflow of each global route in the log of the
# global-routing stage; --report and --plant as in the script's header
GRT_OVERFLOW   = tools/grt_overflow.sh

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(EQUIV_PREPARE) JOB_DIR STAGE_ODB STAGES_DIR TOP RTL_FILES..: reference,
# scan-free netlist and job file
EQUIV_PREPARE  = KIT_DIR=$(KIT_DIR) SYNTH_EXE=$(SYNTH_EXE) PNR_EXE=$(PNR_EXE) tools/equiv_job.sh
# $(EQUIV_RUN) JOB_DIR: proves the job in its own folder, passes on exit 0 only
EQUIV_RUN      = tools/equiv_run.sh $(EQUIV_EXE)

# ----------------------------------------------------------------------------
# Crosstalk-aware timing of the routed top
# ----------------------------------------------------------------------------
# The router's timing with the coupling of the sign-off SPEF, beside the
# timing by tables alone. The victims reported are the five worst of
# top-coupling's report, which must have been written, whatever its verdict.
# This is the router's estimate; sign-off has no crosstalk analysis.
CROSSTALK_DIR  = $(TOP_BUILD)/crosstalk

.PHONY: top-crosstalk
top-crosstalk: kit
	@test -s $(COUPLING_DIR)/coupling.rpt || { echo "top-crosstalk: $(COUPLING_DIR)/coupling.rpt missing"; exit 1; }
	mkdir -p $(CROSSTALK_DIR)
	env PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 PART_LIB=$(PART_VIEW_DIR)/trm_part_slow.lib STAGE_ODB=$(TOP_ROUTED_ODB) \
	    SPEF=$(COUPLING_SPEF) SDC=$(ANALYSIS_SDC) \
	    VICTIMS="$$(awk 'rows && NF > 10 { print $$1; if (++count == 5) exit } /^net / { rows = 1 }' $(COUPLING_DIR)/coupling.rpt)" \
	    $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS) tools/crosstalk_timing.tcl > $(CROSSTALK_DIR)/crosstalk.log 2>&1 \
	    || { tail -20 $(CROSSTALK_DIR)/crosstalk.log; exit 1; }
	@grep -h "^crosstalk" $(CROSSTALK_DIR)/crosstalk.log

# ----------------------------------------------------------------------------
# Crosstalk-aware timing of each level and of both flat
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, in both modes, on the
# project's corner SPEFs with their coupling capacitances (sign-off's
# extraction, value for value). The router's sign-off aim takes the tables
# as sign-off does and adds crosstalk alone (Elver-TRM Specification,
# section 8.6).
SI_TIMING_DIR   = $(TOP_BUILD)/si_timing
SI_PART_ODB    ?= $(if $(filter 1.4 1.5 1.6,$(TOP_RELEASE)),$(P14_RESULTS),$(P13_RESULTS))/6_final.odb
SI_PART_SPEF   ?= $(CHECK_PART_FINAL)/trm_part_CORNER.spef
SI_PART_SDC    ?= constraints/trm_part_1_3_MODE.sdc
SI_TOP_ODB     ?= $(TOP_ROUTED_ODB)
SI_TOP_SPEF    ?= $(TOP_FINAL)/trm_top_CORNER.spef
SI_TOP_SDC     ?= $(TOP_SDC_BASE)_MODE.sdc
SI_VIEW_DIR    ?= $(CHECK_PART_VIEWS)

# $(call si_sessions,LEVEL,LOG_DIR,ODB,SPEF,SDC,ENV): func and shift, setup
# at slow and hold at fast. SPEF and SDC take CORNER and MODE.
si_sessions = failed=0; mkdir -p $(2); \
    for mode in func shift; do for corner in slow fast; do \
        log=$(strip $(2))/$(1).$$mode.$$corner; \
        env PLATFORM_DIR=$(CHECK_PLATFORM) SI_LEVEL=$(1) SI_MODE=$$mode SI_CORNER=$$corner REPORT=$$log.rpt \
            STAGE_ODB=$(strip $(3)) SPEF=$$(echo $(strip $(4)) | sed s/CORNER/$$corner/) \
            SDC=$$(echo $(strip $(5)) | sed s/MODE/$$mode/) PART_LIB=$(SI_VIEW_DIR)/trm_part_$$corner.lib $(6) \
            $(PNR_SCRIPT_RUN) tools/si_timing.tcl > $$log.log 2>&1 || failed=1; \
        grep -hE "^(si |SI TIMING |FLAT )" $$log.log || { tail -5 $$log.log; failed=1; }; \
    done; done; exit $$failed

SI_FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) \
              TOP_SPEF=$$(echo $(FLAT_TOP_SPEF) | sed s/CORNER/$$corner/) \
              PART_SPEF=$$(echo $(FLAT_PART_SPEF) | sed s/CORNER/$$corner/) FLAT_SDC=$$(echo $(FLAT_SDC_MODE) | sed s/MODE/$$mode/)

.PHONY: si-timing si-part-timing si-top-timing si-flat-timing si-timing-fails
si-timing: si-part-timing si-top-timing si-flat-timing

si-part-timing: kit
	@$(call si_sessions,part,$(SI_TIMING_DIR),$(SI_PART_ODB),$(SI_PART_SPEF),$(SI_PART_SDC))

si-top-timing: kit
	@$(call si_sessions,top,$(SI_TIMING_DIR),$(SI_TOP_ODB),$(SI_TOP_SPEF),$(SI_TOP_SDC))

si-flat-timing: kit
	@$(call si_sessions,flat,$(SI_TIMING_DIR),-,-,-,$(SI_FLAT_ENV))

# The partition's slow SPEF with one coupling capacitance on its worst setup
# path raised to 0.5 pF, and flat SPEFs without coupling, must fail.
SI_FAULT = $(TOP_BUILD)/check_fault/si_timing

si-timing-fails: kit
	mkdir -p $(SI_FAULT)
	env PLATFORM_DIR=$(CHECK_PLATFORM) SI_LEVEL=part SI_MODE=func SI_CORNER=slow REPORT=$(SI_FAULT)/base.rpt \
	    STAGE_ODB=$(SI_PART_ODB) SPEF=$$(echo $(SI_PART_SPEF) | sed s/CORNER/slow/) SDC=$$(echo $(SI_PART_SDC) | sed s/MODE/func/) \
	    $(PNR_SCRIPT_RUN) tools/si_timing.tcl > $(SI_FAULT)/base.log 2>&1 || { tail -5 $(SI_FAULT)/base.log; exit 1; }
	python3 scripts/raise_coupling.py --report $(SI_FAULT)/base.rpt --value 0.5 \
	    --spef $$(echo $(SI_PART_SPEF) | sed s/CORNER/slow/) --out $(SI_FAULT)/raised_slow.spef
	scripts/expect_fail.sh "SI TIMING FAILED: part func slow setup slack" \
	    env PLATFORM_DIR=$(CHECK_PLATFORM) SI_LEVEL=part SI_MODE=func SI_CORNER=slow REPORT=$(SI_FAULT)/raised.rpt \
	        STAGE_ODB=$(SI_PART_ODB) SPEF=$(SI_FAULT)/raised_slow.spef SDC=$$(echo $(SI_PART_SDC) | sed s/MODE/func/) \
	        $(PNR_SCRIPT_RUN) tools/si_timing.tcl
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' \
	    $$(echo $(FLAT_TOP_SPEF) | sed s/CORNER/fast/) > $(SI_FAULT)/uncoupled_top_fast.spef
	awk '/^\*CAP/ { cap = 1 } /^\*(RES|END)/ { cap = 0 } !(cap && NF == 4)' \
	    $$(echo $(FLAT_PART_SPEF) | sed s/CORNER/fast/) > $(SI_FAULT)/uncoupled_part_fast.spef
	scripts/expect_fail.sh "SI TIMING FAILED: no coupling capacitance was read" \
	    env PLATFORM_DIR=$(CHECK_PLATFORM) SI_LEVEL=flat SI_MODE=func SI_CORNER=fast REPORT=$(SI_FAULT)/uncoupled.rpt \
	        TOP_NETLIST=$(FLAT_TOP_NETLIST) PART_NETLIST=$(FLAT_PART_NETLIST) TOP_SPEF=$(SI_FAULT)/uncoupled_top_fast.spef \
	        PART_SPEF=$(SI_FAULT)/uncoupled_part_fast.spef FLAT_SDC=$$(echo $(FLAT_SDC_MODE) | sed s/MODE/func/) \
	        $(PNR_SCRIPT_RUN) tools/si_timing.tcl

# ----------------------------------------------------------------------------
# Global routing of the hold ECO rounds
# ----------------------------------------------------------------------------
# Every round's incremental global route must end inside capacity. Rounds
# that added no cell routed nothing, which their empty cell list shows. The
# partition's second round, whose route ends inside capacity, must pass
# with the resource lines taken out of its log, which a short route does
# not print; its log with one overflow line added before detailed routing,
# and its log cut before detailed routing starts, must fail.
ECO_OVERFLOW = tools/eco_overflow.sh
ROUTE_LOG    = tools/route_log.sh
SI_ROUND_LOGS = $(wildcard $(1)/rounds/round_*/eco.log)

.PHONY: part14-eco-overflow top14-eco-overflow top15-eco-overflow top16-eco-overflow si-eco-overflow-fails
part14-eco-overflow: part14-route
	$(ECO_OVERFLOW) $(call SI_ROUND_LOGS,$(P14_DIR))

top14-eco-overflow:
	$(ECO_OVERFLOW) $(call SI_ROUND_LOGS,$(BUILD)/trm_top_1_4)

# $(call top_eco_overflow,NAME,TOP_BUILD): the rounds of a top that may add no cell
top_eco_overflow = cells=$(2)/rounds/cells.txt; \
	if [ -s $$cells ]; then $(ECO_OVERFLOW) $(call SI_ROUND_LOGS,$(2)); \
	elif [ -f $$cells ] && [ -z "$(call SI_ROUND_LOGS,$(2))" ]; then \
	    echo "$(1): the hold rounds added no cell and routed nothing"; \
	else echo "ECO OVERFLOW CHECK FAILED: no cell list, or round logs beside an empty one"; exit 1; fi

top15-eco-overflow:
	@$(call top_eco_overflow,top15-eco-overflow,$(BUILD)/trm_top_1_5)

# Release 1.6's top also routes incrementally in its ECO stages on the
# routed database, each of which must end inside capacity.
TOP16_ECO_LOGS  = $(addprefix $(BUILD)/trm_top_1_6/eco/,eco.log clock_repeaters.log crosstalk_setup/eco.log \
                  crosstalk_final/eco.log)

top16-eco-overflow:
	@$(call top_eco_overflow,top16-eco-overflow,$(BUILD)/trm_top_1_6)
	@$(ECO_OVERFLOW) $(TOP16_ECO_LOGS)

si-eco-overflow-fails:
	rm -rf $(BUILD)/checks/eco_overflow && mkdir -p $(BUILD)/checks/eco_overflow
	set -e; good=$(word 2,$(call SI_ROUND_LOGS,$(P14_DIR))); dir=$(BUILD)/checks/eco_overflow; \
	[ -n "$$good" ] || { echo "no second round log of the partition's hold ECO"; exit 1; }; \
	grep -v "LPN-0001" $$good > $$dir/good.log; \
	$(ECO_OVERFLOW) $$dir/good.log > $$dir/good.txt || { cat $$dir/good.txt; echo "the second round's log does not pass"; exit 1; }; \
	echo "passes as it must: $$(head -1 $$dir/good.txt)"; \
	awk '/^\[INFO DRT-0194\] Start detail routing/ && !done { print "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks."; done = 1 } { print }' \
	    $$good > $$dir/over.log; \
	scripts/expect_fail.sh ": 1 tracks over on 1 gcell edges" $(ECO_OVERFLOW) $$dir/over.log; \
	awk '/^\[INFO DRT-0194\] Start detail routing/ { exit } { print }' $$good > $$dir/cut.log; \
	scripts/expect_fail.sh "holds no complete incremental global route" $(ECO_OVERFLOW) $$dir/cut.log