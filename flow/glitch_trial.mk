# ============================================================================
# glitch_trial.mk
# Layout trials of glitch fixes on release 1.4's routed levels
# ============================================================================

# The trials are judged against the unchanged top on the project's own
# extraction, which gives the same glitch figures as sign-off's SPEFs.
GLITCH_TRIAL_DIR        ?= $(BUILD)/trials/top_glitch
GLITCH_TRIAL_START      ?= $(BUILD)/trm_top_1_4_flow/results/ihp-sg13g2/trm_top/base/6_final.odb
GLITCH_TRIAL_VIEWS      ?= $(BUILD)/trm_part_1_4/views

# A trial stops after its global route beyond this many tracks over the
# derated capacity. Part-8's route ended 282 tracks over on edges with free
# tracks and routed clean, where the spacing trial of release 1.4 ended
# 1,859 tracks over.
GLITCH_TRIAL_OVERFLOW   ?= 300

# A repeater every 400 um on victims of 400 um or more, where a row lies
# within 20 um of the wire. In a bundle of like lanes a stronger repeater
# shortens the victim's time constant and its neighbours' edges alike, so
# the bound barely depends on its strength, and the smaller 8x cell is
# taken.
GLITCH_TRIAL_SEGMENT    ?= 400
GLITCH_TRIAL_MIN_LENGTH ?= 400
GLITCH_TRIAL_REACH      ?= 20
GLITCH_TRIAL_REPEATER   ?= sg13g2_buf_8

# Only buffers and inverters are resized at the top.
GLITCH_TRIAL_FAMILIES   ?= buf|inv

GLITCH_TRIAL = env PNR_RUN="$(PNR_SCRIPT_RUN)" OPENROAD=$(OPENROAD) PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 LEVEL=top \
    START_ODB=$(GLITCH_TRIAL_START) BASELINE=$(GLITCH_TRIAL_DIR)/baseline \
    EXTRACT_LEFS="$(KIT_DIR)/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_DIR)/ihp-sg13g2/lef/sg13g2_stdcell.lef $(GLITCH_TRIAL_VIEWS)/trm_part.lef" \
    LIBS_SLOW=$(GLITCH_TRIAL_VIEWS)/trm_part_slow.lib LIBS_FAST=$(GLITCH_TRIAL_VIEWS)/trm_part_fast.lib \
    FASTROUTE=flow/trm_top_1_3/fastroute.tcl SDC=constraints/trm_top_1_3_MODE.sdc TOP_LAYER=TopMetal1 \
    ECO_OVERFLOW=$(ECO_OVERFLOW) ROUTE_LOG=$(ROUTE_LOG) OVERFLOW_LIMIT=$(GLITCH_TRIAL_OVERFLOW) GLITCH_LIMIT=$(GLITCH_LIMIT) \
    FAMILIES='$(GLITCH_TRIAL_FAMILIES)' SEGMENT=$(GLITCH_TRIAL_SEGMENT) MIN_LENGTH=$(GLITCH_TRIAL_MIN_LENGTH) \
    REACH=$(GLITCH_TRIAL_REACH) REPEATER=$(GLITCH_TRIAL_REPEATER) scripts/glitch_trial.sh

# $(call glitch_trial_check,DIR): top-glitch at the fast and slow corners on
# a trial's layout. Its verdict is read by the summary, which fails where a
# corner gave no count.
glitch_trial_check = $(MAKE) --no-print-directory top-glitch TOP_RELEASE=1.4 GLITCH_CORNERS="fast slow" \
    GLITCH_TOP_DEF=$(1)/trm_top.def GLITCH_TOP_V=$(1)/trm_top.v \
    GLITCH_TOP_SPEF=$(1)/parasitics/CORNER.spef GLITCH_TOP_OUT=$(1)/glitch || true

GLITCH_TRIAL_INPUTS := $(GLITCH_TRIAL_START) scripts/glitch_trial.sh flow/glitch_trial_timing.tcl scripts/glitch.py \
                       scripts/extract_def.tcl scripts/scale_spef.py

# ============================================================================
# Baseline
# ============================================================================
# The unchanged top on the project's extraction, and on sign-off's SPEFs
# for comparison
$(GLITCH_TRIAL_DIR)/baseline/summary.txt: $(GLITCH_TRIAL_INPUTS)
	$(GLITCH_TRIAL) layout baseline $(GLITCH_TRIAL_DIR)/baseline
	$(call glitch_trial_check,$(GLITCH_TRIAL_DIR)/baseline)
	$(GLITCH_TRIAL) victims $(GLITCH_TRIAL_DIR)/baseline
	$(GLITCH_TRIAL) timing $(GLITCH_TRIAL_DIR)/baseline
	rm -rf $(GLITCH_TRIAL_DIR)/signoff
	$(MAKE) --no-print-directory top-glitch TOP_RELEASE=1.4 GLITCH_CORNERS="fast slow" \
	    GLITCH_TOP_OUT=$(GLITCH_TRIAL_DIR)/signoff/glitch || true
	$(GLITCH_TRIAL) summary $(GLITCH_TRIAL_DIR)/signoff
	$(GLITCH_TRIAL) summary $(GLITCH_TRIAL_DIR)/baseline

# ============================================================================
# Trials
# ============================================================================
.PHONY: top-glitch-trial-baseline top-glitch-trial-drivers top-glitch-trial-repeaters top-glitch-trial-both
top-glitch-trial-baseline: kit $(GLITCH_TRIAL_DIR)/baseline/summary.txt

top-glitch-trial-drivers top-glitch-trial-repeaters top-glitch-trial-both: top-glitch-trial-%: kit $(GLITCH_TRIAL_DIR)/baseline/summary.txt
	$(GLITCH_TRIAL) layout $* $(GLITCH_TRIAL_DIR)/$*
	$(call glitch_trial_check,$(GLITCH_TRIAL_DIR)/$*)
	$(GLITCH_TRIAL) timing $(GLITCH_TRIAL_DIR)/$*
	$(GLITCH_TRIAL) summary $(GLITCH_TRIAL_DIR)/$*

# ============================================================================
# Bad inputs
# ============================================================================
# The drivers trial's edit log cut off before its global routes must fail,
# the same log under a limit below its own overflow must stop the trial, and
# a glitch log without its count must fail the summary.
GLITCH_TRIAL_FAULT = $(GLITCH_TRIAL_DIR)/check_fault

.PHONY: top-glitch-trial-fails
top-glitch-trial-fails:
	@test -s $(GLITCH_TRIAL_DIR)/drivers/edit.log || { echo "top-glitch-trial-fails: run top-glitch-trial-drivers first"; exit 1; }
	rm -rf $(GLITCH_TRIAL_FAULT) && mkdir -p $(GLITCH_TRIAL_FAULT)/glitch
	head -5 $(GLITCH_TRIAL_DIR)/drivers/edit.log > $(GLITCH_TRIAL_FAULT)/edit.log
	scripts/expect_fail.sh "no complete incremental global route" $(GLITCH_TRIAL) overflow $(GLITCH_TRIAL_FAULT)/edit.log
	scripts/expect_fail.sh "GLITCH TRIAL STOPPED" \
	    env ECO_OVERFLOW=$(ECO_OVERFLOW) ROUTE_LOG=$(ROUTE_LOG) OVERFLOW_LIMIT=-1 scripts/glitch_trial.sh overflow $(GLITCH_TRIAL_DIR)/drivers/edit.log
	cp $(GLITCH_TRIAL_DIR)/drivers/glitch/glitch_slow.log $(GLITCH_TRIAL_FAULT)/glitch/
	grep -v "over the limit: " $(GLITCH_TRIAL_DIR)/drivers/glitch/glitch_fast.log > $(GLITCH_TRIAL_FAULT)/glitch/glitch_fast.log
	scripts/expect_fail.sh "holds no count of nets over the limit" $(GLITCH_TRIAL) summary $(GLITCH_TRIAL_FAULT)

# ============================================================================
# Partition
# ============================================================================
# Release 1.4's routed partition, judged like the top. Its own global route
# ended about 1,800 tracks over the derated capacity of its fastroute.tcl,
# all on edges with free tracks, and detailed routing closed on it. An
# incremental route counts overflow only around the nets that it routes, so
# each trial's session is repeated on the start with the same nets routed
# again unchanged, and the trial stops 300 tracks beyond that figure.
PART_TRIAL_DIR          ?= $(BUILD)/trials/part_glitch
PART_TRIAL_START        ?= $(P14_RESULTS)/6_final.odb
PART_TRIAL_SRAM         ?= $(KIT_DIR)/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
PART_TRIAL_OVERFLOW     ?= 300

# Every function with a stronger cell in the kit is resized, flip-flops
# among them, because nearly half of the partition's victims are driven by
# logic and registers.
PART_TRIAL_FAMILIES     ?= .+

# Twice the least spacing alone is tried. Wires of 0.2 um on tracks of
# 0.42 and 0.48 um lie 0.22 and 0.28 um apart on the next track and 0.64 and
# 0.76 um on the one after, so twice (0.42 um) and three times (0.63 um) the
# least spacing both leave one free track on each side.
PART_TRIAL_SPACING      ?= 2
PART_TRIAL_SPACED       ?= length_repeater=length_repeater_*_net tree=tree_*_net read_data=u_bank?.read_data*

# Repeaters as at the top. A quarter of the victims carry 400 um of wire or
# more, since the trees reach 800 um before a length repeater. The 4x cell
# is that of the partition's own length repeaters, and fits its full rows
# better than the top's 8x.
PART_TRIAL_SEGMENT      ?= 400
PART_TRIAL_MIN_LENGTH   ?= 400
PART_TRIAL_REACH        ?= 20
PART_TRIAL_REPEATER     ?= sg13g2_buf_4

PART_TRIAL = env PNR_RUN="$(PNR_SCRIPT_RUN)" OPENROAD=$(OPENROAD) PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 LEVEL=part \
    START_ODB=$(PART_TRIAL_START) BASELINE=$(PART_TRIAL_DIR)/baseline EXTRACT_LEFS="$(PART_LEFS)" \
    LIBS_SLOW=$(PART_TRIAL_SRAM)_slow_1p08V_125C.lib LIBS_FAST=$(PART_TRIAL_SRAM)_fast_1p32V_m55C.lib \
    FASTROUTE=flow/trm_part/fastroute.tcl REFERENCE_ROUTE=1 SDC=constraints/trm_part_1_3_MODE.sdc TOP_LAYER=Metal5 \
    ECO_OVERFLOW=$(ECO_OVERFLOW) ROUTE_LOG=$(ROUTE_LOG) OVERFLOW_LIMIT=$(PART_TRIAL_OVERFLOW) GLITCH_LIMIT=$(GLITCH_LIMIT) \
    FAMILIES='$(PART_TRIAL_FAMILIES)' SPACING=$(PART_TRIAL_SPACING) SPACED='$(PART_TRIAL_SPACED)' \
    SEGMENT=$(PART_TRIAL_SEGMENT) MIN_LENGTH=$(PART_TRIAL_MIN_LENGTH) REACH=$(PART_TRIAL_REACH) \
    REPEATER=$(PART_TRIAL_REPEATER) scripts/glitch_trial.sh

# $(call part_trial_check,DIR): part-glitch at the fast and slow corners on
# a trial's layout
part_trial_check = $(MAKE) --no-print-directory part-glitch TOP_RELEASE=1.4 GLITCH_CORNERS="fast slow" \
    GLITCH_PART_DEF=$(1)/trm_part.def GLITCH_PART_V=$(1)/trm_part.v \
    GLITCH_PART_SPEF=$(1)/parasitics/CORNER.spef GLITCH_PART_OUT=$(1)/glitch || true

PART_TRIAL_INPUTS := $(PART_TRIAL_START) scripts/glitch_trial.sh flow/glitch_trial.tcl flow/glitch_trial_timing.tcl \
                     scripts/glitch.py scripts/extract_def.tcl scripts/scale_spef.py

$(PART_TRIAL_DIR)/baseline/summary.txt: $(PART_TRIAL_INPUTS)
	$(PART_TRIAL) layout baseline $(PART_TRIAL_DIR)/baseline
	$(call part_trial_check,$(PART_TRIAL_DIR)/baseline)
	$(PART_TRIAL) victims $(PART_TRIAL_DIR)/baseline
	$(PART_TRIAL) timing $(PART_TRIAL_DIR)/baseline
	rm -rf $(PART_TRIAL_DIR)/signoff
	$(MAKE) --no-print-directory part-glitch TOP_RELEASE=1.4 GLITCH_CORNERS="fast slow" \
	    GLITCH_PART_OUT=$(PART_TRIAL_DIR)/signoff/glitch || true
	$(PART_TRIAL) summary $(PART_TRIAL_DIR)/signoff
	$(PART_TRIAL) summary $(PART_TRIAL_DIR)/baseline

.PHONY: part-glitch-trial-baseline part-glitch-trial-drivers part-glitch-trial-spacing part-glitch-trial-repeaters
part-glitch-trial-baseline: kit $(PART_TRIAL_DIR)/baseline/summary.txt

part-glitch-trial-drivers part-glitch-trial-spacing part-glitch-trial-repeaters: part-glitch-trial-%: kit $(PART_TRIAL_DIR)/baseline/summary.txt
	$(PART_TRIAL) layout $* $(PART_TRIAL_DIR)/$*
	$(call part_trial_check,$(PART_TRIAL_DIR)/$*)
	$(PART_TRIAL) timing $(PART_TRIAL_DIR)/$*
	$(PART_TRIAL) compare $(PART_TRIAL_DIR)/$*
	$(PART_TRIAL) summary $(PART_TRIAL_DIR)/$*

# The drivers trial's edit log cut off before its global routes must fail,
# and its own overflow taken as the unchanged partition's, with a limit of
# one track below it, must stop the trial. The same log with two spacing
# rules given up must stop it at its own overflow. Its route report with
# violations or without their count must stop or fail it, and a glitch log
# without its count must fail the summary.
PART_TRIAL_FAULT = $(PART_TRIAL_DIR)/check_fault

.PHONY: part-glitch-trial-fails
part-glitch-trial-fails:
	@test -s $(PART_TRIAL_DIR)/drivers/edit.log || { echo "part-glitch-trial-fails: run part-glitch-trial-drivers first"; exit 1; }
	rm -rf $(PART_TRIAL_FAULT) && mkdir -p $(PART_TRIAL_FAULT)/glitch
	head -5 $(PART_TRIAL_DIR)/drivers/edit.log > $(PART_TRIAL_FAULT)/edit.log
	scripts/expect_fail.sh "no complete incremental global route" $(PART_TRIAL) overflow $(PART_TRIAL_FAULT)/edit.log
	scripts/expect_fail.sh "GLITCH TRIAL STOPPED" env ECO_OVERFLOW=$(ECO_OVERFLOW) ROUTE_LOG=$(ROUTE_LOG) OVERFLOW_LIMIT=-1 \
	    OVERFLOW_BASE="$$(sed -n 's/^global route: \([0-9]*\) tracks over on \([0-9]*\) gcell edges (first pass \([0-9]*\)).*/\1 \2 \3/p' \
	        $(PART_TRIAL_DIR)/drivers/overflow.txt)" \
	    scripts/glitch_trial.sh overflow $(PART_TRIAL_DIR)/drivers/edit.log
	$(ROUTE_LOG) plant $(PART_TRIAL_DIR)/drivers/edit.log $(PART_TRIAL_FAULT)/rule_given_up.log 2
	scripts/expect_fail.sh "GLITCH TRIAL STOPPED: the global route gave up the rule on 2 nets" env ECO_OVERFLOW=$(ECO_OVERFLOW) ROUTE_LOG=$(ROUTE_LOG) \
	    OVERFLOW_LIMIT=0 OVERFLOW_BASE="$$(sed -n 's/^global route: \([0-9]*\) tracks over on \([0-9]*\) gcell edges (first pass \([0-9]*\)).*/\1 \2 \3/p' \
	        $(PART_TRIAL_DIR)/drivers/overflow.txt)" \
	    scripts/glitch_trial.sh overflow $(PART_TRIAL_FAULT)/rule_given_up.log
	sed 's/^# detailed route: .*/# detailed route: 3 violations/' $(PART_TRIAL_DIR)/drivers/cells.rpt > $(PART_TRIAL_FAULT)/violations.rpt
	scripts/expect_fail.sh "GLITCH TRIAL STOPPED: the detailed route ends with 3 violations" \
	    scripts/glitch_trial.sh converged $(PART_TRIAL_FAULT)/violations.rpt
	grep -v "^# detailed route: " $(PART_TRIAL_DIR)/drivers/cells.rpt > $(PART_TRIAL_FAULT)/no_route.rpt
	scripts/expect_fail.sh "no count of detailed route violations" scripts/glitch_trial.sh converged $(PART_TRIAL_FAULT)/no_route.rpt
	cp $(PART_TRIAL_DIR)/drivers/glitch/glitch_slow.log $(PART_TRIAL_FAULT)/glitch/
	grep -v "over the limit: " $(PART_TRIAL_DIR)/drivers/glitch/glitch_fast.log > $(PART_TRIAL_FAULT)/glitch/glitch_fast.log
	scripts/expect_fail.sh "holds no count of nets over the limit" $(PART_TRIAL) summary $(PART_TRIAL_FAULT)
