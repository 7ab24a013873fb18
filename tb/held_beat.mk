# ============================================================================
# held_beat.mk
# Core reset with a frame's last beat held
# ============================================================================

HELD_BEAT_OUT     := $(BENCH_OUT)/held_beat
HELD_BEAT_CASES   := tests/cases/held_beat.py
HELD_BEAT_PROGRAM := tests/cases/held_beat.prog.hex
HELD_BEAT_BIND    := tb/trm_held_beat.sv
HELD_BEAT_CHECK   := $(CURDIR)/tb/held_beat_check.sh
HELD_BEAT_DEPTHS  := 4 2

# $(call held_beat_runs,COMMAND): COMMAND once per REORDER_DEPTH in the
# current folder, with the log name in $log and the sources in $sources.
# Depth 2 comes from the second top of tb/trm_reorder_depth_2.sv.
held_beat_runs = status=0; \
    for depth in $(HELD_BEAT_DEPTHS); do \
        log=depth_$$depth.log; sources=$(HELD_BEAT_BIND); \
        [ $$depth = 4 ] || sources="$$sources tb/trm_reorder_depth_$$depth.sv --top trm_reorder_depth_$$depth"; \
        $(1) || status=1; \
    done; exit $$status

# one run, judged by held_beat_check.sh
held_beat_run = $(HELD_BEAT_CHECK) $$log $(HELD_BEAT_PROGRAM) $(BENCH_RUN) $$sources +test=held_beat +period_ns=9.708

.PHONY: bench-held-beat bench-held-beat-1.5

# ============================================================================
# Release 1.6
# ============================================================================
# The generated case must match its generator. At both depths every round
# must pass the bench and trm_held_beat.sv: the held beat taken once, then
# the requested frame whole.
bench-held-beat:
	$(PYTHON) $(HELD_BEAT_CASES) --check
	$(call bench_dir,$(HELD_BEAT_OUT)/release_1_6,$(CURDIR)/rtl)
	@cd $(HELD_BEAT_OUT)/release_1_6 && $(call held_beat_runs,$(held_beat_run))

# ============================================================================
# Release 1.5
# ============================================================================
# The serializer keeps the held beat's end-of-frame flag through the core
# reset, so taking that beat ends the next frame after its first beat and
# raises pix_frame_ready. The first round must fail with that hang.
bench-held-beat-1.5: release-1.5-src
	$(PYTHON) $(HELD_BEAT_CASES) --check
	$(call bench_dir,$(HELD_BEAT_OUT)/release_1_5,$(CURDIR)/$(REL15_SRC)/rtl)
	@cd $(HELD_BEAT_OUT)/release_1_5 && $(call held_beat_runs, \
	    $(CURDIR)/scripts/expect_fail.sh "frame after the held beat stopped after 1 of 65536 beats" $(held_beat_run))
