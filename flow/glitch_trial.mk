# ============================================================================
# glitch_trial.mk
# Layout trials of glitch fixes on release 1.4's routed top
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

GLITCH_TRIAL = env PNR_RUN="$(PNR_SCRIPT_RUN)" OPENROAD=$(OPENROAD) PLATFORM_DIR=$(KIT_DIR)/ihp-sg13g2 \
    START_ODB=$(GLITCH_TRIAL_START) PART_VIEWS=$(GLITCH_TRIAL_VIEWS) BASELINE=$(GLITCH_TRIAL_DIR)/baseline \
    FASTROUTE=flow/trm_top_1_3/fastroute.tcl SDC=constraints/trm_top_1_3_MODE.sdc \
    ECO_OVERFLOW=$(ECO_OVERFLOW) OVERFLOW_LIMIT=$(GLITCH_TRIAL_OVERFLOW) GLITCH_LIMIT=$(GLITCH_LIMIT) \
    SEGMENT=$(GLITCH_TRIAL_SEGMENT) MIN_LENGTH=$(GLITCH_TRIAL_MIN_LENGTH) REACH=$(GLITCH_TRIAL_REACH) \
    REPEATER=$(GLITCH_TRIAL_REPEATER) scripts/glitch_trial.sh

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
	    env ECO_OVERFLOW=$(ECO_OVERFLOW) OVERFLOW_LIMIT=-1 scripts/glitch_trial.sh overflow $(GLITCH_TRIAL_DIR)/drivers/edit.log
	cp $(GLITCH_TRIAL_DIR)/drivers/glitch/glitch_slow.log $(GLITCH_TRIAL_FAULT)/glitch/
	grep -v "over the limit: " $(GLITCH_TRIAL_DIR)/drivers/glitch/glitch_fast.log > $(GLITCH_TRIAL_FAULT)/glitch/glitch_fast.log
	scripts/expect_fail.sh "holds no count of nets over the limit" $(GLITCH_TRIAL) summary $(GLITCH_TRIAL_FAULT)
