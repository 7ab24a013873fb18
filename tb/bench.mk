# ============================================================================
# bench.mk
# Testbench runs outside the sign-off bench
# ============================================================================

BENCH_OUT := $(BUILD)/bench

# $(call scratch_rtl,FOLDER,PATCH,RTL): the repository's bench beside a patched
# copy of RTL (rtl/ unless given)
scratch_rtl = rm -rf $(1) && mkdir -p $(1)/tests && cp -r $(or $(3),rtl) $(1)/ && \
    patch -s -d $(1) -p1 < $(2) && ln -s $(CURDIR)/tb $(1)/tb && ln -s $(CURDIR)/tests/cases $(1)/tests/cases

# $(call bench_dir,FOLDER,RTL): an empty run folder with the bench beside RTL
bench_dir = rm -rf $(1) && mkdir -p $(1)/tests && ln -s $(2) $(1)/rtl && \
    ln -s $(CURDIR)/tb $(1)/tb && ln -s $(CURDIR)/tests/cases $(1)/tests/cases

# $(call bench_fails,MESSAGE,PLUSARGS): run in the current folder, passes only
# when the run fails with MESSAGE. The simulator ends a failing bench with
# status 0, so the run's last line decides.
bench_fails = $(CURDIR)/scripts/expect_fail.sh $(1) \
    sh -c "$(BENCH_RUN) $(2) > run.log 2>&1; cat run.log; grep -q '^BENCH PASS' run.log"

.PHONY: bench-latency bench-latency-fails bench-stamp-wait bench-stamp-wait-fails bench-stamp-wait-1.0 \
        bench-bist-reset bench-bist-reset-fails bench-bist-reset-1.0 bench-bist-guard-fails \
        bench-frame-start-fails bench-ack-reset-fails \
        bench-readout-delay bench-readout-delay-fails readout-delay-runs

# ============================================================================
# Latency at internal end points
# ============================================================================
# The monitor is bound into trm_top, which the sign-off bench must not do,
# so it runs in the simulator on the latency case alone.
bench-latency:
	tb/latency_check.sh $(BENCH_OUT)/latency/run.log \
	    $(BENCH_RUN) tb/trm_latency_monitor.sv +test=latency +period_ns=9.708

# One more register between the readout issue register and the partitions
# leaves the bench's figure at 8, and the monitor must then disagree.
bench-latency-fails:
	$(call scratch_rtl,$(BENCH_OUT)/latency_bad,tests/cases/bad_readout_stage.patch)
	cd $(BENCH_OUT)/latency_bad && $(CURDIR)/scripts/expect_fail.sh "LATENCY CHECK: readout_latency differs" \
	    $(CURDIR)/tb/latency_check.sh run.log $(BENCH_RUN) tb/trm_latency_monitor.sv +test=latency +period_ns=9.708

# ============================================================================
# Stamp wait under sweep and readout
# ============================================================================
# Held to the bound of the Protocol Models (decision 7): 16 edges from
# acceptance to macro write. The sign-off bench runs the case as part of
# latency_wait, which passes here in the project's simulator too.
bench-stamp-wait:
	mkdir -p $(BENCH_OUT)/stamp_wait
	$(BENCH_RUN) +test=latency_wait +period_ns=9.708 > $(BENCH_OUT)/stamp_wait/run.log 2>&1; \
	    tail -4 $(BENCH_OUT)/stamp_wait/run.log; grep -q "^BENCH PASS" $(BENCH_OUT)/stamp_wait/run.log

# The arbitration of release 1.0 restored (tests/cases/bad_stamp_wait.patch):
# latency_wait must fail with the stamp wait message.
bench-stamp-wait-fails:
	$(call scratch_rtl,$(BENCH_OUT)/stamp_wait_bad,tests/cases/bad_stamp_wait.patch)
	cd $(BENCH_OUT)/stamp_wait_bad && \
	    $(call bench_fails,"core edges after acceptance$(comma) limit 16",+test=latency_wait +period_ns=9.708)

# Release 1.0's RTL does not meet the bound: stamp_wait must fail there with
# the stamp wait message (22 edges).
bench-stamp-wait-1.0: release-1.0-src
	$(call bench_dir,$(BENCH_OUT)/stamp_wait_1_0,$(CURDIR)/$(REL10_SRC)/rtl)
	cd $(BENCH_OUT)/stamp_wait_1_0 && \
	    $(call bench_fails,"core edges after acceptance$(comma) limit 16",+test=stamp_wait +period_ns=9.708)

# ============================================================================
# Core reset in memory test
# ============================================================================
# The guard assertion of the bank wrapper relies on its reset cancelling an
# attempt between two edges, which the sign-off simulator does not do, so
# both releases run this case in the project's simulator only. The earlier
# form of the assertion must fail here.
bench-bist-reset:
	mkdir -p $(BENCH_OUT)/bist_reset
	$(BENCH_RUN) +test=bist_reset +period_ns=9.708 > $(BENCH_OUT)/bist_reset/run.log 2>&1; \
	    tail -3 $(BENCH_OUT)/bist_reset/run.log; grep -q "^BENCH PASS" $(BENCH_OUT)/bist_reset/run.log

bench-bist-reset-1.0: release-1.0-src
	$(call bench_dir,$(BENCH_OUT)/bist_reset_1_0,$(CURDIR)/$(REL10_SRC)/rtl)
	cd $(BENCH_OUT)/bist_reset_1_0 && $(BENCH_RUN) +test=bist_reset +period_ns=9.708 > run.log 2>&1; \
	    tail -3 run.log; grep -q "^BENCH PASS" run.log

bench-bist-reset-fails:
	$(call scratch_rtl,$(BENCH_OUT)/bist_reset_bad,tests/cases/bad_bist_guard_reset.patch)
	cd $(BENCH_OUT)/bist_reset_bad && $(CURDIR)/scripts/expect_fail.sh "a_bist_guard" \
	    $(BENCH_RUN) +test=bist_reset +period_ns=9.708

# A design fault in the bank wrapper (tests/cases/bad_bist_guard_access.patch):
# the macro is enabled in the cycle that clears the fail flag, which is the
# cycle before A_BIST_EN rises. The assertion must fail on bist_reset, on
# both releases' RTL.
bench-bist-guard-fails: release-1.0-src
	$(call scratch_rtl,$(BENCH_OUT)/bist_guard_bad,tests/cases/bad_bist_guard_access.patch)
	cd $(BENCH_OUT)/bist_guard_bad && $(CURDIR)/scripts/expect_fail.sh "a_bist_guard" \
	    $(BENCH_RUN) +test=bist_reset +period_ns=9.708
	$(call scratch_rtl,$(BENCH_OUT)/bist_guard_1_0_bad,tests/cases/bad_bist_guard_access.patch,$(REL10_SRC)/rtl)
	cd $(BENCH_OUT)/bist_guard_1_0_bad && $(CURDIR)/scripts/expect_fail.sh "a_bist_guard" \
	    $(BENCH_RUN) +test=bist_reset +period_ns=9.708

# ============================================================================
# Frame start under stamps
# ============================================================================
# The frame starts of scroll (k = 11) and trim (k = 12) must each leave a
# display clock without a beat once the serializer's first beat no longer
# waits for the second word. The simulator ends a failing bench with status
# 0, so the run's last line decides.
bench-frame-start-fails:
	$(call scratch_rtl,$(BENCH_OUT)/frame_start_bad,tests/cases/bad_frame_wait.patch)
	cd $(BENCH_OUT)/frame_start_bad && for run in scroll trim; do \
	    $(CURDIR)/scripts/expect_fail.sh "has no beat 1 display clocks after its first" \
	    sh -c "$(BENCH_RUN) +test=$$run +period_ns=9.708 > $$run.log 2>&1; cat $$run.log; grep -q '^BENCH PASS' $$run.log" \
	    || exit 1; done

# ============================================================================
# Core reset between the acknowledge and the first beat (finding S1)
# ============================================================================
# reset_core ends with a core reset about 100 ns after a request is taken,
# which the core has acknowledged and which has no beat yet: the frame must
# abort. tests/cases/bad_ack_reset.py writes the same program with the reset
# at the accept edge, before the acknowledge, so the request is held and
# served, and the bench must fail on that frame.
bench-ack-reset-fails:
	rm -rf $(BENCH_OUT)/ack_reset_bad && mkdir -p $(BENCH_OUT)/ack_reset_bad/tests/cases
	$(PYTHON) tests/cases/bad_ack_reset.py $(BENCH_OUT)/ack_reset_bad/tests/cases
	cd $(BENCH_OUT)/ack_reset_bad && ln -s $(CURDIR)/rtl rtl && ln -s $(CURDIR)/tb tb && \
	    $(call bench_fails,"a frame started for a request that a core reset aborted",+test=reset_core +period_ns=9.708)

# ============================================================================
# Readout delay under load
# ============================================================================
# The monitor is bound into trm_top like the latency monitor and runs on the
# cases with the most contention. Every word must leave the issue register
# for the FIFO in no fewer than the 8 edges of the latency figure. A frame's
# third word must reach the FIFO within 7 edges of its second, the whole
# cycles of the frame start margin, so no word may wait more than 6 edges
# beyond its partition's fixed path. That per-word limit is stricter than the
# margin needs: the pipeline model lets a word wait 7 cycles at a frame start
# and 9 at a row edge with the third word still in time.
READOUT_DELAY_OUT     := $(BUILD)/readout_delay
READOUT_DELAY_CASES   := workload collide scroll trim random
READOUT_FIFO_LATENCY  := 8
READOUT_DELAY_LIMIT   := 6
READOUT_THIRD_GAP     := 7

# Release 1.0's runs for comparison, after make release-1.0-src, with
# make readout-delay-runs READOUT_DELAY_RTL=$(CURDIR)/$(REL10_SRC)/rtl READOUT_DELAY_DIR=$(READOUT_DELAY_OUT)/release_1_0
bench-readout-delay:
	$(MAKE) --no-print-directory readout-delay-runs \
	    READOUT_DELAY_RTL=$(CURDIR)/rtl READOUT_DELAY_DIR=$(READOUT_DELAY_OUT)/release_1_1

# One more register between the issue register and the partitions
# (tests/cases/bad_readout_stage.patch): the smallest issue to FIFO figure
# becomes 9, and one case is enough to show it.
bench-readout-delay-fails:
	$(call scratch_rtl,$(READOUT_DELAY_OUT)/bad_stage,tests/cases/bad_readout_stage.patch)
	$(CURDIR)/scripts/expect_fail.sh "issue to FIFO smallest 9, expected 8" \
	    $(MAKE) --no-print-directory readout-delay-runs READOUT_DELAY_CASES=workload \
	    READOUT_DELAY_RTL=$(CURDIR)/$(READOUT_DELAY_OUT)/bad_stage/rtl READOUT_DELAY_DIR=$(READOUT_DELAY_OUT)/bad_stage_runs

# The simulator ends a failing bench with status 0, so the logs decide.
readout-delay-runs:
	$(call bench_dir,$(READOUT_DELAY_DIR),$(READOUT_DELAY_RTL))
	@cd $(READOUT_DELAY_DIR) && status=0; \
	for run in $(READOUT_DELAY_CASES); do \
	    $(BENCH_RUN) tb/trm_readout_delay_monitor.sv +test=$$run +seed=1 +period_ns=9.708 > $$run.log 2>&1; \
	    figure() { awk -v name=$$1 '$$1 == "MONITOR" && $$2 == name { print $$3 }' $$run.log | tail -1; }; \
	    words=$$(figure readout_words); smallest=$$(figure readout_fifo_smallest); \
	    largest=$$(figure readout_fifo_largest); delay=$$(figure readout_delay); \
	    frames=$$(figure readout_frames); gap=$$(figure readout_third_gap); \
	    echo "$$run: $$words words, issue to FIFO $$smallest to $$largest, delay $$delay, third word gap $$gap in $$frames frames"; \
	    grep -q "^BENCH PASS" $$run.log || { echo "$$run: the run did not pass"; status=1; }; \
	    if [ -z "$$words" ] || [ -z "$$smallest" ] || [ -z "$$delay" ] || [ -z "$$gap" ] || \
	       [ "$$words" -le 0 ] || [ "$$delay" -lt 0 ] || [ "$$gap" -lt 0 ]; then \
	        echo "$$run: no readout figure"; status=1; continue; fi; \
	    [ "$$smallest" -eq $(READOUT_FIFO_LATENCY) ] || \
	        { echo "$$run: issue to FIFO smallest $$smallest, expected $(READOUT_FIFO_LATENCY)"; status=1; }; \
	    [ "$$delay" -le $(READOUT_DELAY_LIMIT) ] || \
	        { echo "$$run: readout delay $$delay, limit $(READOUT_DELAY_LIMIT)"; status=1; }; \
	    [ "$$gap" -le $(READOUT_THIRD_GAP) ] || \
	        { echo "$$run: third word gap $$gap, limit $(READOUT_THIRD_GAP)"; status=1; }; \
	done; exit $$status
