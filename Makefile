# ============================================================================
# Makefile
# Build, test and sign-off targets of Elver-TRM
# ============================================================================

PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include flow/trm_top.mk
include flow/checks.mk
include tb/bench.mk
include tb/crossing.mk
include tb/held_beat.mk
include flow/views.mk
include eco/eco.mk
include flow/analysis.mk
include flow/releases.mk
include flow/part_1_3.mk
include flow/part_1_4.mk
include flow/si.mk
include flow/glitch_trial.mk
include flow/spice.mk

.PHONY: all ci ci-bench ci-checks ci-model ci-function ci-early model cases sim signoff views clean

all: ci

# ============================================================================
# Continuous integration
# ============================================================================
ci: ci-model ci-function ci-bench ci-flow ci-flow-fails equiv-part ci-early ci-checks

# Runs of the project's simulator beside the sign-off bench, with the bad
# inputs of both releases' cases. Release 1.0 must still fail the stamp
# wait case, and release 1.1 must pass it.
ci-bench: bench-latency bench-latency-fails bench-bist-reset bench-bist-reset-fails bench-bist-reset-1.0 \
          bench-frame-start-fails bench-stamp-wait bench-stamp-wait-fails bench-stamp-wait-1.0 \
          bench-bist-guard-fails bench-ack-reset-fails bench-readout-delay bench-readout-delay-fails \
          bench-fifo-crossing bench-fifo-crossing-1.4 bench-fifo-crossing-fails bench-reorder-depth \
          bench-reset-notice bench-reset-notice-1.5 bench-reset-notice-fails bench-held-beat bench-held-beat-1.5

# Own checks that need no routed layout, and the bad-input tests of the rest
ci-checks: check-reset-x check-reset-x-fails check-flat-timing-fails check-clock-insertion-fails check-tm2-spacing-fails \
           check-signoff-steps-fails

ci-model:
	$(PYTHON) model/plane.py --self-test
	$(PYTHON) model/cases.py --check

# Release 1.6's function, whose partition is release 1.4's
ci-function:
	$(SIGNOFF) run signoff/trm_top_1_6.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/trm_top_function
	$(SIGNOFF) run signoff/trm_part_1_4.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/trm_part_function

ci-early: early-part early-top early-eco early-1.3 early-1.6

# ============================================================================
# Models and testbench
# ============================================================================
model:
	$(MAKE) -C model

cases:
	$(PYTHON) model/cases.py --out tests/cases

# ============================================================================
# Sign-off
# ============================================================================
# Release 1.0's levels are built to GDS, then release 1.1's ECO on its
# partition, release 1.1's top and release 1.2's top, which the checksum
# checks hold to their release runs. Release 1.3's partition and top are
# built next. Release 1.4's partition, which release 1.6 keeps, adds delay
# cells to release 1.3's routed partition for hold with crosstalk, timed
# alone and flat in release 1.3's top. Release 1.6's top is synthesized
# from rtl/ and laid out on release 1.2's floorplan with release 1.5's
# settings and ECO stages. The sign-off command and the project's own
# checks run on release 1.4's partition and release 1.6's top.
#
# The bench's CPU time is a sign-off figure and rises with the machine's
# load, so each level's sign-off runs alone until its bench is done. The
# partition's own checks, the top's checks and the two main power runs
# start after the partition's bench, and the top's sign-off once all of
# them and the partition's sign-off have ended, since its levels check reads
# the partition's verdict. The power checks' bad inputs run after the top's
# bench, and the signal-integrity checks, which read sign-off's extraction,
# after both sign-offs. Every step runs whatever another gave, and the
# summary lists each step's result and each level's verdict. The run
# fails unless both levels' sign-off logs give SIGNOFF PASS and every
# failed step has a row in signoff/pending whose figures its log meets
# (make check-signoff-steps); while such a row stands, its last line says
# that the run is open and the design not signed off. The top's
# extra DRC rules and the stricter antenna check run apart:
# make top-drc-extra top-antenna-strict TOP_RELEASE=1.6.
SIGNOFF_LOGS       := $(BUILD)/signoff/steps
SIGNOFF_LOGS_1_3   := $(SIGNOFF_LOGS)/top_1_3
SIGNOFF_LOGS_1_6   := $(SIGNOFF_LOGS)/top_1_6
PART_CHECK_STEPS   := part14-scan part14-scan-fails part14-insertion part13-insertion-fails \
                      part13-routed part13-routed-fails part14-shapes part14-pin-pairs part13-pin-pairs-fails \
                      part13-shapes part14-depth part13-depth-fails part14-classes part13-classes-fails
TOP_PLACED_STEPS   := top-grt-overflow top-grt-overflow-fails top-strips top-strips-fails top-ports-fails
TOP_CHECK_STEPS    := top-scan top-scan-fails top-channels top-channels-fails top-pin-order top-pin-order-fails \
                      check-reset-x check-flat-timing check-clock-insertion check-tm2-spacing \
                      check-scan-enable check-scan-enable-fails check-shapes-top views \
                      top-partition-clocks top-partition-clocks-fails check-clock-slew check-clock-slew-fails \
                      check-reset-crossing check-reset-crossing-fails
SI_STEPS           := part14-eco-overflow top16-eco-overflow si-eco-overflow-fails si-timing si-timing-fails \
                      top-glitch part-glitch top-glitch-fails part-glitch-fails \
                      spice-glitch spice-glitch-fails spice-hold spice-hold-fails
POWER_FAIL_STEPS   := check-standby-sweep-fails check-standby-power-fails
RELEASE_STEPS      := check-release-1.0 check-release-1.0-fails check-release-1.1 check-release-1.1-fails \
                      check-release-1.2 check-release-1.2-fails check-release-1.3 check-release-1.3-fails
RUN_STEPS           = MAKE='$(MAKE)' scripts/run_steps.sh $(SIGNOFF_LOGS)
RUN_STEPS_1_3       = TOP_RELEASE=1.3 MAKE='$(MAKE)' scripts/run_steps.sh $(SIGNOFF_LOGS_1_3)
RUN_STEPS_1_6       = TOP_RELEASE=1.6 MAKE='$(MAKE)' scripts/run_steps.sh $(SIGNOFF_LOGS_1_6)

signoff:
	rm -rf $(SIGNOFF_LOGS)
	$(RUN_STEPS) part-views eco-views
	$(RUN_STEPS) part13-views & part=$$!; \
	$(RUN_STEPS) top-layout eco-top-layout release-1.2; wait $$part
	$(RUN_STEPS_1_3) top-layout top-spef
	$(RUN_STEPS) part14-views
	$(RUN_STEPS_1_6) top-layout top-spef
	$(RUN_STEPS) part14-signoff & part=$$!; scripts/after_bench.sh $(SIGNOFF_LOGS)/part14-signoff.log $$part; \
	$(RUN_STEPS_1_6) check-standby-sweep & sweep=$$!; $(RUN_STEPS_1_6) check-standby-power & power=$$!; \
	$(RUN_STEPS) $(PART_CHECK_STEPS); $(RUN_STEPS_1_6) $(TOP_PLACED_STEPS); $(RUN_STEPS_1_6) $(TOP_CHECK_STEPS); \
	wait $$part $$sweep $$power
	$(RUN_STEPS_1_6) top-signoff & top=$$!; scripts/after_bench.sh $(SIGNOFF_LOGS_1_6)/top-signoff.log $$top; \
	$(RUN_STEPS_1_6) $(POWER_FAIL_STEPS); wait $$top
	$(RUN_STEPS_1_6) $(SI_STEPS)
	$(RUN_STEPS) $(RELEASE_STEPS)
	@echo "== sign-off steps"; cat $(SIGNOFF_LOGS)/results
	@echo "== sign-off steps of release 1.3's top"; cat $(SIGNOFF_LOGS_1_3)/results
	@echo "== sign-off steps of release 1.6's top"; cat $(SIGNOFF_LOGS_1_6)/results
	@grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/part14-signoff.log $(SIGNOFF_LOGS_1_6)/top-signoff.log || echo "no sign-off verdict"
	@grep -h "rtl_simulation_s\|bench " $(SIGNOFF_LOGS)/part14-signoff.log $(SIGNOFF_LOGS_1_6)/top-signoff.log | head -4 || true
	@$(MAKE) --no-print-directory check-signoff-steps

clean:
	rm -rf $(BUILD)/ci $(BUILD)/trm_part $(BUILD)/trm_top
