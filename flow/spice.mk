# ============================================================================
# spice.mk
# Circuit simulation of glitch victims and hold paths
# ============================================================================

# Release 1.6's levels, whose partition is release 1.4's, and sign-off's
# extraction of them. The partition's
# wiring is read from the layout that sign-off exported with its
# extraction, so that the two always belong together.
SPICE_DIR           ?= $(BUILD)/spice
SPICE_THREADS       ?= 4
SPICE_PLATFORM      ?= $(KIT_DIR)/ihp-sg13g2
SPICE_CORNERS       ?= fast slow
SPICE_GLITCH_COUNT  ?= 5
SPICE_PORT_DRIVERS  ?= clk_core=sg13g2_buf_8/X clk_disp=sg13g2_buf_8/X *=sg13g2_buf_2/X

SPICE_TOP_RELEASE   ?= 1_6
SPICE_top_DIR       ?= $(BUILD)/trm_top_$(SPICE_TOP_RELEASE)
SPICE_part_DIR      ?= $(BUILD)/trm_part_1_4
SPICE_top_SIGNOFF   ?= $(BUILD)/signoff/trm_top_$(SPICE_TOP_RELEASE)
SPICE_part_SIGNOFF  ?= $(BUILD)/signoff/trm_part_1_4
SPICE_top_DEF       ?= $(SPICE_top_DIR)/final/trm_top.def
SPICE_part_DEF      ?= $(SPICE_part_SIGNOFF)/layout/final.def

# Liberty names of each corner; the SRAM is characterized at -55 C where
# the cells are at -40 C.
spice_cells  = $(patsubst $(1)=%,%,$(filter $(1)=%,slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C))
spice_macros = $(patsubst $(1)=%,%,$(filter $(1)=%,slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m55C))
spice_spef   = $(SPICE_$(1)_SIGNOFF)/parasitics/$(call spice_cells,$(2)).spef
spice_libs_top  = --liberty $(SPICE_part_DIR)/views/trm_part_$(1).lib
spice_libs_part = --liberty $(SPICE_PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$(call spice_macros,$(1)).lib

# ============================================================================
# Glitch victims
# ============================================================================
# The five worst victims of each level's glitch report at each corner,
# simulated against the report's bounds.
SPICE_GLITCH       := $(SPICE_DIR)/glitch
SPICE_GLITCH_FAULT := $(SPICE_DIR)/glitch_fault

# $(call spice_glitch,LEVEL,CORNER,REPORT,OUT)
spice_glitch = python3 scripts/spice_glitch.py --report $(3) --count $(SPICE_GLITCH_COUNT) \
    --def $(SPICE_$(1)_DEF) --spef $(call spice_spef,$(1),$(2)) --slews $(SPICE_$(1)_DIR)/glitch/slews_$(2).txt \
    --liberty $(SPICE_PLATFORM)/lib/sg13g2_stdcell_$(call spice_cells,$(2)).lib $(call spice_libs_$(1),$(2)) \
    --tech-lef $(SPICE_PLATFORM)/lef/sg13g2_tech.lef --rules $(SPICE_PLATFORM)/IHP_rcx_patterns.rules \
    $(foreach driver,$(SPICE_PORT_DRIVERS),--port-driver '$(driver)') \
    --threads $(SPICE_THREADS) --work $(SPICE_GLITCH)/$(1)_$(2) --out $(4)

SPICE_GLITCH_RUNS := $(foreach level,top part,$(foreach corner,$(SPICE_CORNERS),$(level)_$(corner)))

.PHONY: spice-glitch spice-glitch-fails
spice-glitch: kit
	@failed=0; mkdir -p $(SPICE_GLITCH); \
	$(foreach run,$(SPICE_GLITCH_RUNS), \
	    $(call spice_glitch,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))), \
	        $(SPICE_$(word 1,$(subst _, ,$(run)))_DIR)/glitch/glitch_$(word 2,$(subst _, ,$(run))).rpt, \
	        $(SPICE_GLITCH)/$(run).rpt) || failed=1;) \
	python3 scripts/spice_glitch.py --summary $(foreach run,$(SPICE_GLITCH_RUNS),$(SPICE_GLITCH)/$(run).rpt) || failed=1; \
	exit $$failed

# Copies of both levels' fast reports with every bound halved must fail.
# Their decks are those of spice-glitch, which are reused where it has run.
SPICE_HALVE = /^nets over/ { table = 1; print; next } \
    table && NF > 10 && $$0 !~ /^ / && $$1 !~ /^(net|skipped|GLITCH)/ { i = ($$3 == "port") ? 4 : 3; $$i = sprintf("%.3f", $$i / 2) } \
    { print }

spice-glitch-fails: kit
	@mkdir -p $(SPICE_GLITCH_FAULT)
	@$(foreach level,top part, \
	    awk '$(SPICE_HALVE)' $(SPICE_$(level)_DIR)/glitch/glitch_fast.rpt > $(SPICE_GLITCH_FAULT)/$(level)_fast_halved.rpt && \
	    scripts/expect_fail.sh "above its bound" \
	        $(call spice_glitch,$(level),fast,$(SPICE_GLITCH_FAULT)/$(level)_fast_halved.rpt,$(SPICE_GLITCH_FAULT)/$(level)_fast.rpt) &&) true

# ============================================================================
# Hold paths
# ============================================================================
# The router reads sign-off's fast extractions, in units of 1 pF as the flat
# loader wants them, and writes each level's worst hold paths with
# crosstalk, in both modes, with the same paths without crosstalk.
SPICE_HOLD          := $(SPICE_DIR)/hold
SPICE_HOLD_FAULT    := $(SPICE_DIR)/hold_fault
SPICE_HOLD_CELLS    ?= si_hold_*/X
SPICE_PART_COUNT    ?= 3
SPICE_TOP_COUNT     ?= 2
SPICE_FLAT_COUNT    ?= 1
SPICE_PART_LEFS     ?= $(SPICE_PLATFORM)/lef/sg13g2_tech.lef $(SPICE_PLATFORM)/lef/sg13g2_stdcell.lef \
                       $(SPICE_PLATFORM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
SPICE_TOP_ODB       ?= $(BUILD)/trm_top_$(SPICE_TOP_RELEASE)_flow/results/ihp-sg13g2/trm_top/base/6_final.odb
SPICE_TOP_NETLIST   ?= $(SPICE_top_DIR)/final/trm_top.v
SPICE_PART_NETLIST  ?= $(SPICE_part_SIGNOFF)/layout/final.v
SPICE_MODES         := func shift

# $(call spice_unit,SPEF,COPY): the SPEF with its capacitances in pF
spice_unit = unit=$$(awk '/^\*C_UNIT/ { if ($$3 != "PF") exit 1; print $$2; exit }' $(1)) && test -n "$$unit" && \
    python3 scripts/scale_spef.py --factor $$unit $(1) $(2) > /dev/null && \
    sed -i '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1 PF/' $(2)

SPICE_PATHS_part = STAGE_DEF=$(SPICE_part_DEF) LEFS="$(SPICE_PART_LEFS)" SPEF=$(SPICE_HOLD)/trm_part_fast.spef \
                   SDC=constraints/trm_part_1_3_$$mode.sdc SPICE_HOLD_CELLS='$(SPICE_HOLD_CELLS)'
SPICE_PATHS_top  = STAGE_ODB=$(SPICE_TOP_ODB) SPEF=$(SPICE_HOLD)/trm_top_fast.spef \
                   SDC=constraints/trm_top_1_3_$$mode.sdc PART_LIB=$(SPICE_part_DIR)/views/trm_part_fast.lib
SPICE_PATHS_flat = TOP_NETLIST=$(SPICE_TOP_NETLIST) PART_NETLIST=$(SPICE_PART_NETLIST) \
                   TOP_SPEF=$(SPICE_HOLD)/trm_top_fast.spef PART_SPEF=$(SPICE_HOLD)/trm_part_fast.spef \
                   FLAT_SDC=constraints/trm_top_1_3_$$mode.sdc

# $(call spice_paths,LEVEL,COUNT): the router's paths of one level in both modes
spice_paths = for mode in $(SPICE_MODES); do \
        log=$(SPICE_HOLD)/$(1).$$mode; \
        env PLATFORM_DIR=$(SPICE_PLATFORM) SPICE_LEVEL=$(1) SPICE_MODE=$$mode SPICE_COUNT=$(2) OUT=$$log.paths \
            $(SPICE_PATHS_$(1)) $(PNR_SCRIPT_RUN) tools/spice_hold_paths.tcl > $$log.log 2>&1 \
            || { tail -5 $$log.log; exit 1; }; \
        grep -h "^spice paths" $$log.log; \
    done

# $(call spice_hold,DIR,OUT): the simulation of the path files in DIR
spice_hold = python3 scripts/spice_hold.py \
    $(foreach level,part top flat,$(foreach mode,$(SPICE_MODES),--$(level)-paths $(1)/$(level).$(mode).paths)) \
    --part-count $(SPICE_PART_COUNT) --top-count $(SPICE_TOP_COUNT) --flat-count $(SPICE_FLAT_COUNT) \
    --part-spef $(call spice_spef,part,fast) --top-spef $(call spice_spef,top,fast) \
    --part-slews $(SPICE_part_DIR)/glitch/slews_fast.txt --top-slews $(SPICE_top_DIR)/glitch/slews_fast.txt \
    --liberty $(SPICE_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    --liberty $(SPICE_PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
    --liberty $(SPICE_part_DIR)/views/trm_part_fast.lib \
    $(foreach driver,$(SPICE_PORT_DRIVERS),--port-driver '$(driver)') \
    --threads $(SPICE_THREADS) --work $(SPICE_HOLD)/decks --out $(2)

.PHONY: spice-hold-paths spice-hold spice-hold-fails
spice-hold-paths: kit
	@mkdir -p $(SPICE_HOLD)
	@$(call spice_unit,$(call spice_spef,part,fast),$(SPICE_HOLD)/trm_part_fast.spef)
	@$(call spice_unit,$(call spice_spef,top,fast),$(SPICE_HOLD)/trm_top_fast.spef)
	@$(call spice_paths,part,$(SPICE_PART_COUNT))
	@$(call spice_paths,top,$(SPICE_TOP_COUNT))
	@$(call spice_paths,flat,$(SPICE_FLAT_COUNT))

spice-hold: spice-hold-paths
	@$(call spice_hold,$(SPICE_HOLD),$(SPICE_HOLD)/hold.rpt)

# Copies of the path files with every crosstalk arrival 0.2 ns later must
# fail. Their decks are those of spice-hold, which are reused where it has run.
SPICE_LATER = /^reading crosstalk/ { late = 1 } /^reading tables/ { late = 0 } \
    late && / data arrival time$$/ { $$1 = sprintf("%.4f", $$1 + 0.2) } { print }

spice-hold-fails: spice-hold-paths
	@mkdir -p $(SPICE_HOLD_FAULT)
	@for file in $(SPICE_HOLD)/*.paths; do awk '$(SPICE_LATER)' $$file > $(SPICE_HOLD_FAULT)/$$(basename $$file); done
	@scripts/expect_fail.sh "later than the simulated" $(call spice_hold,$(SPICE_HOLD_FAULT),$(SPICE_HOLD_FAULT)/hold.rpt)
