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

# Core resets while beats stream and display resets across a frame request,
# each with link changes between edges split over two edges. The figures
# that each run must reach match the generator: every core reset of the six
# falls while beats stream, and a display reset falls in the core cycle
# with frame_start high.
NOTICE_SPLIT     := tb/trm_notice_split.sv
NOTICE_RUNS      := fifo_crossing_notice_core fifo_crossing_notice_core:lag \
                    fifo_crossing_notice_disp fifo_crossing_notice_disp:lag
NOTICE_CORE_LEAST := --least notice_core_resets_streaming 6 --least crossing_window_loads 6
NOTICE_DISP_LEAST := --least notice_display_resets_frame_start 1 --least crossing_link_waits 13

# Stages of the pointer synchronizers, per release
CROSSING_STAGES     := 3
CROSSING_STAGES_1_5 := 2
CROSSING_STAGES_1_4 := 2

# $(call crossing_run,LOG,CASE,SOURCES,STAGES): one run in the current folder
# with the monitor bound, judged by crossing_check.sh
crossing_run = $(CROSSING_CHECK) $(1) $(BENCH_RUN) $(CROSSING_MONITOR) $(3) +test=$(2) +period_ns=9.708 \
    +crossing_stages=$(or $(4),$(CROSSING_STAGES))

# $(call crossing_fails,MESSAGE,COMMAND): passes only when COMMAND fails with MESSAGE
crossing_fails = $(CURDIR)/scripts/expect_fail.sh $(1) $(2)

.PHONY: bench-fifo-crossing bench-fifo-crossing-1.4 bench-fifo-crossing-fails bench-reorder-depth \
        bench-reset-notice bench-reset-notice-1.5 bench-reset-notice-fails

# ============================================================================
# Release 1.6
# ============================================================================
# The generated cases must match their generator. Every run must pass the
# bench and the monitor.
bench-fifo-crossing:
	$(PYTHON) $(CROSSING_CASES) --check
	$(call bench_dir,$(CROSSING_OUT)/release_1_6,$(CURDIR)/rtl)
	@cd $(CROSSING_OUT)/release_1_6 && status=0; \
	for run in $(CROSSING_RUNS); do \
	    test=$${run%:lag}; sources=; \
	    [ "$$test" = "$$run" ] || sources=$(CROSSING_LAG); \
	    $(call crossing_run,$$(echo $$run | tr : _).log,$$test,$$sources) || status=1; \
	done; exit $$status

# ============================================================================
# Reset notices
# ============================================================================
# Release 1.6 changes each side's link_up only at an edge of its own clock,
# so the split never acts, and the runs must pass as the others do.
bench-reset-notice:
	$(PYTHON) $(CROSSING_CASES) --check
	$(call bench_dir,$(CROSSING_OUT)/reset_notice,$(CURDIR)/rtl)
	@cd $(CROSSING_OUT)/reset_notice && status=0; \
	for run in $(NOTICE_RUNS); do \
	    test=$${run%:lag}; sources=$(NOTICE_SPLIT); \
	    [ "$$test" = "$$run" ] || sources="$$sources $(CROSSING_LAG)"; \
	    case $$test in *_core) least="$(NOTICE_CORE_LEAST)" ;; *) least="$(NOTICE_DISP_LEAST)" ;; esac; \
	    $(call crossing_run,$$least $$(echo $$run | tr : _).log,$$test,$$sources) || status=1; \
	done; exit $$status

# Release 1.5's notices change link_up between edges. With the split, a core
# reset while beats stream presents the beat just taken once more, and a
# display reset in the core cycle with frame_start high leaves
# frame_launched set with no frame started, so the link stays down.
bench-reset-notice-1.5: release-1.5-src
	$(call bench_dir,$(CROSSING_OUT)/reset_notice_1_5,$(CURDIR)/$(REL15_SRC)/rtl)
	cd $(CROSSING_OUT)/reset_notice_1_5 && \
	    $(call crossing_fails,"beat taken twice: a transfer with no load since the one before", \
	        $(call crossing_run,fifo_crossing_notice_core.log,fifo_crossing_notice_core,$(NOTICE_SPLIT),$(CROSSING_STAGES_1_5)))
	cd $(CROSSING_OUT)/reset_notice_1_5 && \
	    $(call crossing_fails,"display link_up turned 1 to 0 between clk_disp edges", \
	        $(CROSSING_CHECK) fifo_crossing_notice_core.log)
	cd $(CROSSING_OUT)/reset_notice_1_5 && \
	    $(call crossing_fails,"link hang: 101 display clocks after a display reset ended", \
	        $(call crossing_run,fifo_crossing_notice_disp.log,fifo_crossing_notice_disp,$(NOTICE_SPLIT),$(CROSSING_STAGES_1_5)))
	cd $(CROSSING_OUT)/reset_notice_1_5 && \
	    $(call crossing_fails,"core link_up turned 1 to 0 between clk_core edges", \
	        $(CROSSING_CHECK) fifo_crossing_notice_disp.log)

# A display link_up one register later (tests/cases/bad_link_late.patch),
# with the lag, loads at the fourth display edge after a core reset. A beat
# counter that stops at 5 (tests/cases/bad_beat_repeat.patch) presents beat
# 5 again at every load. The display resets of fifo_crossing_disp_reset are
# timed by beats, and none falls in a frame_start cycle.
bench-reset-notice-fails:
	$(call scratch_rtl,$(CROSSING_OUT)/bad_link_late,tests/cases/bad_link_late.patch)
	cd $(CROSSING_OUT)/bad_link_late && \
	    $(call crossing_fails,"beat loaded 4 display clocks after a core reset$(comma) past the three-clock window", \
	        $(call crossing_run,fifo_crossing_notice_core_lag.log,fifo_crossing_notice_core,$(NOTICE_SPLIT) $(CROSSING_LAG)))
	$(call scratch_rtl,$(CROSSING_OUT)/bad_beat_repeat,tests/cases/bad_beat_repeat.patch)
	cd $(CROSSING_OUT)/bad_beat_repeat && \
	    $(call crossing_fails,"beat taken twice: frame 1$(comma) view row 0$(comma) beat 5 again", \
	        $(call crossing_run,fifo_crossing_notice_core.log,fifo_crossing_notice_core,$(NOTICE_SPLIT)))
	$(call bench_dir,$(CROSSING_OUT)/notice_coverage,$(CURDIR)/rtl)
	cd $(CROSSING_OUT)/notice_coverage && \
	    $(call crossing_fails,"notice_display_resets_frame_start is '0'$(comma) at least 1 needed", \
	        $(call crossing_run,$(NOTICE_DISP_LEAST) fifo_crossing_disp_reset.log,fifo_crossing_disp_reset,$(NOTICE_SPLIT)))

# ============================================================================
# Release 1.4
# ============================================================================
# The read pointer steps two Gray codes at the end of every view row with
# k = 1 (fifo_crossing_rows and trim's fast frame). A core reset at the start
# of view row 1 of a fast frame, with the FIFO empty and the lag, loads an
# entry already sent inside the reset's window, and the bench takes it as
# the pix_sof of a frame that nobody requested. A display reset with the lag
# lets the core take the cleared read pointer while its link is up, and
# write on it. Both pointer synchronizers have two stages.
bench-fifo-crossing-1.4: release-1.4-src
	$(call bench_dir,$(CROSSING_OUT)/release_1_4,$(CURDIR)/$(REL14_SRC)/rtl)
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"at one display edge with the link up$(comma) after view row 0 with k = 1", \
	        $(call crossing_run,fifo_crossing_rows.log,fifo_crossing_rows,,$(CROSSING_STAGES_1_4)))
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"synchronized read pointer moved from 7 to 1 at one core edge", \
	        $(CROSSING_CHECK) fifo_crossing_rows.log)
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"at one display edge with the link up$(comma) after view row 0 with k = 1", \
	        $(call crossing_run,trim.log,trim,,$(CROSSING_STAGES_1_4)))
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"beat loaded from FIFO entry 1$(comma) which was already sent (pix_sof 1)", \
	        $(call crossing_run,fifo_crossing_core_reset_lag.log,fifo_crossing_core_reset,$(CROSSING_LAG),$(CROSSING_STAGES_1_4)))
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"a frame started without an accepted request", \
	        $(CROSSING_CHECK) fifo_crossing_core_reset_lag.log)
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"synchronized read pointer moved from 5 to 0 at one core edge with the link up", \
	        $(call crossing_run,fifo_crossing_disp_reset_lag.log,fifo_crossing_disp_reset,$(CROSSING_LAG),$(CROSSING_STAGES_1_4)))
	cd $(CROSSING_OUT)/release_1_4 && \
	    $(call crossing_fails,"FIFO write 3 core edges after a display reset", \
	        $(CROSSING_CHECK) fifo_crossing_disp_reset_lag.log)

# ============================================================================
# Bad input
# ============================================================================
# Release 1.4 never moves write_gray by more than one bit. A write pointer
# published in binary (tests/cases/bad_write_gray.patch) turns two bits at
# its second step. The monitor told of two stages on release 1.6's RTL finds
# each synchronized pointer an edge behind its model.
bench-fifo-crossing-fails:
	$(call scratch_rtl,$(CROSSING_OUT)/bad_write_gray,tests/cases/bad_write_gray.patch)
	cd $(CROSSING_OUT)/bad_write_gray && \
	    $(call crossing_fails,"write_gray turned 2 bits (001 to 010) at one core edge", \
	        $(call crossing_run,fifo_crossing_rows.log,fifo_crossing_rows))
	$(call bench_dir,$(CROSSING_OUT)/wrong_stages,$(CURDIR)/rtl)
	cd $(CROSSING_OUT)/wrong_stages && \
	    $(call crossing_fails,"display edges before was 2 (+crossing_stages=2)", \
	        $(call crossing_run,fifo_crossing_rows.log,fifo_crossing_rows,,2))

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
