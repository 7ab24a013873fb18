# ============================================================================
# crossing.mk
# Asynchronous FIFO crossing checks and reorder depth runs
# ============================================================================

CROSSING_OUT     := $(BENCH_OUT)/fifo_crossing
CROSSING_MONITOR := tb/trm_fifo_crossing_monitor.sv
CROSSING_LAG     := tb/trm_link_lag.sv
CROSSING_CHECK   := $(CURDIR)/tb/crossing_check.sh
CROSSING_CASES   := tests/cases/fifo_crossing.py

# A run is CASE, or CASE:lag with the link synchronizers one edge behind
# the pointer synchronizers in both domains.
CROSSING_RUNS    := fifo_crossing_rows fifo_crossing_core_reset:lag fifo_crossing_disp_reset:lag \
                    reset_core reset_disp reset_both reset_core:lag reset_disp:lag reset_both:lag \
                    workload scroll trim

# $(call crossing_run,LOG,CASE,SOURCES): one run in the current folder with
# the monitor bound, judged by crossing_check.sh
crossing_run = $(CROSSING_CHECK) $(1) $(BENCH_RUN) $(CROSSING_MONITOR) $(3) +test=$(2) +period_ns=9.708

# $(call crossing_fails,MESSAGE,COMMAND): passes only when COMMAND fails with MESSAGE
crossing_fails = $(CURDIR)/scripts/expect_fail.sh $(1) $(2)

.PHONY: bench-fifo-crossing bench-fifo-crossing-1.4 bench-fifo-crossing-fails bench-reorder-depth

# ============================================================================
# Release 1.5
# ============================================================================
# The generated cases must match their generator. Every run must pass the
# bench and the monitor.
bench-fifo-crossing:
	$(PYTHON) $(CROSSING_CASES) --check
	$(call bench_dir,$(CROSSING_OUT)/release_1_5,$(CURDIR)/rtl)
	@cd $(CROSSING_OUT)/release_1_5 && status=0; \
	for run in $(CROSSING_RUNS); do \
	    test=$${run%:lag}; sources=; \
	    [ "$$test" = "$$run" ] || sources=$(CROSSING_LAG); \
	    $(call crossing_run,$$(echo $$run | tr : _).log,$$test,$$sources) || status=1; \
	done; exit $$status

# ============================================================================
# Release 1.4
# ============================================================================
# The read pointer steps two Gray codes at the end of every view row with
# k = 1 (fifo_crossing_rows and trim's fast frame). A core reset at the start
# of view row 1 of a fast frame, with the FIFO empty and the lag, loads an
# entry already sent and sends it with pix_sof past the reset's window. A
# display reset with the lag lets the core take the cleared read pointer
# while its link is up, and write on it.
bench-fifo-crossing-1.4: release-1.4-src
	$(call bench_dir,$(CROSSING_OUT)/release_1_4,$(CURDIR)/$(REL14_SRC)/rtl)
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"at one display edge with the link up$(comma) after view row 0 with k = 1", \
	        $(call crossing_run,fifo_crossing_rows.log,fifo_crossing_rows))
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"synchronized read pointer moved from 7 to 1 at one core edge", \
	        $(CROSSING_CHECK) fifo_crossing_rows.log)
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"at one display edge with the link up$(comma) after view row 0 with k = 1", \
	        $(call crossing_run,trim.log,trim))
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"beat loaded from FIFO entry 1$(comma) which was already sent (pix_sof 1)", \
	        $(call crossing_run,fifo_crossing_core_reset_lag.log,fifo_crossing_core_reset,$(CROSSING_LAG)))
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"pix_sof 4 display clocks after a core reset", \
	        $(CROSSING_CHECK) fifo_crossing_core_reset_lag.log)
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"synchronized read pointer moved from 5 to 0 at one core edge with the link up", \
	        $(call crossing_run,fifo_crossing_disp_reset_lag.log,fifo_crossing_disp_reset,$(CROSSING_LAG)))
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"FIFO write 3 core edges after a display reset", \
	        $(CROSSING_CHECK) fifo_crossing_disp_reset_lag.log)

# ============================================================================
# Bad input
# ============================================================================
# Release 1.4 never moves write_gray by more than one bit. A write pointer
# published in binary (tests/cases/bad_write_gray.patch) turns two bits at
# its second step.
bench-fifo-crossing-fails:
	$(call scratch_rtl,$(CROSSING_OUT)/bad_write_gray,tests/cases/bad_write_gray.patch)
	cd $(CROSSING_OUT)/bad_write_gray && \
	    $(call crossing_fails,"write_gray turned 2 bits (001 to 010) at one core edge", \
	        $(call crossing_run,fifo_crossing_rows.log,fifo_crossing_rows))

# ============================================================================
# Reorder depth
# ============================================================================
# The workload's frame length at each REORDER_DEPTH. The bench sets no
# parameter of trm_top, so depth 2 comes from a second top with a defparam.
REORDER_DEPTHS := 4 2

bench-reorder-depth:
	$(call bench_dir,$(CROSSING_OUT)/reorder_depth,$(CURDIR)/rtl)
	@cd $(CROSSING_OUT)/reorder_depth && status=0; \
	for depth in $(REORDER_DEPTHS); do \
	    sources=; [ $$depth = 4 ] || sources="tb/trm_reorder_depth_$$depth.sv --top trm_reorder_depth_$$depth"; \
	    echo "$(BENCH_RUN) $$sources +test=workload +period_ns=9.708"; \
	    $(BENCH_RUN) $$sources +test=workload +period_ns=9.708 > depth_$$depth.log 2>&1; \
	    clocks=$$(awk '$$1 == "FIGURE" && $$2 == "frame_clocks" { print $$3 }' depth_$$depth.log | tail -1); \
	    shown=$$(awk '$$1 == "MONITOR" && $$2 == "reorder_depth" { print $$3 }' depth_$$depth.log | tail -1); \
	    grep -q "^BENCH PASS" depth_$$depth.log || { echo "depth $$depth: the run did not pass"; status=1; }; \
	    [ -n "$$clocks" ] || { echo "depth $$depth: no frame_clocks figure"; status=1; }; \
	    [ $$depth = 4 ] || [ "$$shown" = $$depth ] || { echo "depth $$depth: design built with '$$shown'"; status=1; }; \
	    echo "REORDER_DEPTH $$depth: workload frame_clocks $$clocks"; \
	done; exit $$status
