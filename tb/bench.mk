# ============================================================================
# bench.mk
# Testbench runs outside the sign-off bench
# ============================================================================

BENCH_OUT := $(BUILD)/bench

# $(call scratch_rtl,FOLDER,PATCH): the repository's bench beside a patched RTL copy
scratch_rtl = rm -rf $(1) && mkdir -p $(1)/tests && cp -r rtl $(1)/ && \
    patch -s -d $(1) -p1 < $(2) && ln -s $(CURDIR)/tb $(1)/tb && ln -s $(CURDIR)/tests/cases $(1)/tests/cases

.PHONY: bench-latency bench-latency-fails bench-stamp-wait bench-bist-reset bench-bist-reset-fails \
        bench-frame-start-fails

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
# Held to the bound of the Protocol Models (decision 7), which the RTL does
# not meet, so this run is kept out of the sign-off bench.
bench-stamp-wait:
	mkdir -p $(BENCH_OUT)/stamp_wait
	$(BENCH_RUN) +test=stamp_wait +period_ns=9.708 > $(BENCH_OUT)/stamp_wait/run.log 2>&1; \
	    tail -4 $(BENCH_OUT)/stamp_wait/run.log; grep -q "^BENCH PASS" $(BENCH_OUT)/stamp_wait/run.log

# ============================================================================
# Core reset in memory test
# ============================================================================
# The guard assertion of the bank wrapper relies on its reset cancelling an
# attempt between two edges, which the sign-off simulator does not do, so
# this case runs in the project's simulator. Its earlier form must fail here.
bench-bist-reset:
	mkdir -p $(BENCH_OUT)/bist_reset
	$(BENCH_RUN) +test=bist_reset +period_ns=9.708 > $(BENCH_OUT)/bist_reset/run.log 2>&1; \
	    tail -3 $(BENCH_OUT)/bist_reset/run.log; grep -q "^BENCH PASS" $(BENCH_OUT)/bist_reset/run.log

bench-bist-reset-fails:
	$(call scratch_rtl,$(BENCH_OUT)/bist_reset_bad,tests/cases/bad_bist_guard_reset.patch)
	cd $(BENCH_OUT)/bist_reset_bad && $(CURDIR)/scripts/expect_fail.sh "a_bist_guard" \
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
