# ============================================================================
# Makefile
# Protocol and pipeline model checks with rumur
# ============================================================================

BUILD      ?= ../build/model
THREADS    ?= 4
LIMIT      ?= 300
LIMIT_LONG ?= 1800
RUN        := BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./run.sh
RUN_LONG   := BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT_LONG) ./run.sh

MESSAGES := trm_messages.m
PIPELINE := trm_pipeline.m

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

EPOCHS   := CROSS_X=false HALF_MASKS=false OTHER_STAMPS=false PX_LAST=0 MAINT_DEPTH=1 PROGRESS=false
COMMIT_X := ADVANCES=false CROSS_Y=false OTHER_STAMPS=false MAINT_DEPTH=1 PROGRESS=false
COMMIT_Y := ADVANCES=false CROSS_X=false OTHER_STAMPS=false MAINT_DEPTH=1 PROGRESS=false
DEADLOCK := FRAMES=false HALF_MASKS=false OTHER_STAMPS=false PX_LAST=0 MAINT_DEPTH=1
DATA     := WAITS=false GAP=3
ORDER    := DATA=false WAITS=false PACED=false STAMP_DEPTH=1 MAINT_DEPTH=1
WAIT     := DATA=false
READOUT  := DATA=false WAITS=false PACED=false READ_ALONE=true READ_DEPTH=4
SWEEP    := $(READOUT) STAMPS=false TABLES=false MAINT_GAP=2 MAINT_BANK_GAP=8 MAINT_DEPTH=4
STAMP    := DATA=false PACED=false READ_ALONE=true READ_AGES=false MAINT_WAITS=false READ_WAITS=false TABLES=false MAINT_GAP=2 MAINT_BANK_GAP=4
DELAY    := "readout request granted within its delay bound"
SWAIT    := "stamp head granted within its bound"
MWAIT    := "maintenance head granted within its bound"
RWAIT    := "readout head granted within its bound"

# release 1.1 arbiter under the RTL's pacing, with the sweep in bank order and
# clears only between stamps
TURN         := STAMP_TURN=true
RTL          := DATA=false PACED=false READ_ALONE=true MAINT_GAP=2 MAINT_BANK_GAP=4 $(TURN)
TURN_HEAD    := $(RTL) COMMIT_CLEARS=true READ_AGES=false
TURN_READOUT := $(RTL) COMMIT_CLEARS=true WAITS=false READ_DEPTH=4
TURN_SWEEP   := $(RTL) WAITS=false READ_DEPTH=4 STAMPS=false TABLES=false MAINT_DEPTH=4

# turn_readout_row cut to one maintenance entry, and to one stamp entry as
# well, so that the runs finish within the time limit
TURN_MAINT   := $(TURN_READOUT) ROW_EDGE=false TABLES=false MAINT_DEPTH=1
TURN_SINGLE  := $(TURN_MAINT) STAMP_DEPTH=1

# readout entries held to the top's credits, reorder slots and bank order,
# and the frame's first two words in the partition on their own
TURN_ISSUE   := $(TURN_READOUT) READ_ISSUE=true READ_ALTERNATE=true
TURN_START   := $(TURN_ISSUE) ROW_EDGE=false TABLE_AGES=false FRAME_START=true
THIRD        := "third word of a frame within the frame start margin"

.PHONY: all check check-broken check-worst check-turn clean

all: check

# ----------------------------------------------------------------------------
# Design as decided
# ----------------------------------------------------------------------------

check:
	@rm -f $(BUILD)/summary.txt
	@status=0; \
	$(RUN) messages_epochs   $(MESSAGES) pass $(EPOCHS)   || status=1; \
	$(RUN) messages_commit_x $(MESSAGES) pass $(COMMIT_X) || status=1; \
	$(RUN) messages_commit_y $(MESSAGES) pass $(COMMIT_Y) || status=1; \
	$(RUN) messages_progress $(MESSAGES) pass $(DEADLOCK) || status=1; \
	$(RUN) pipeline_data     $(PIPELINE) pass $(DATA)     || status=1; \
	$(RUN) pipeline_order    $(PIPELINE) pass $(ORDER)    || status=1; \
	$(RUN) pipeline_wait     $(PIPELINE) pass $(WAIT)     || status=1; \
	$(RUN) pipeline_readout     $(PIPELINE) pass $(READOUT) READ_DELAY=3              || status=1; \
	$(RUN) pipeline_readout_row $(PIPELINE) pass $(READOUT) ROW_EDGE=false READ_DELAY=2 || status=1; \
	$(RUN) pipeline_sweep       $(PIPELINE) pass $(SWEEP)   READ_DELAY=2              || status=1; \
	$(RUN) pipeline_sweep_row   $(PIPELINE) pass $(SWEEP)   ROW_EDGE=false READ_DELAY=1 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Broken designs, each of which must give a counterexample
# ----------------------------------------------------------------------------

check-broken:
	@rm -f $(BUILD)/summary.txt
	@status=0; \
	$(RUN) broken_spec_advance  $(MESSAGES) "expiry clears a live code"          $(EPOCHS) VARIANT=1   || status=1; \
	$(RUN) broken_no_hold       $(MESSAGES) "code survives to the alias age"     $(EPOCHS) VARIANT=2   || status=1; \
	$(RUN) broken_any_frame     $(MESSAGES) "code survives to the alias age"     $(EPOCHS) VARIANT=6   || status=1; \
	$(RUN) broken_trail_margin  $(MESSAGES) "code survives to the alias age"     $(EPOCHS) CODES=3 TRAIL=0 || status=1; \
	$(RUN) broken_no_drain      $(MESSAGES) "old offset lands after the clear"   $(COMMIT_X) VARIANT=3 || status=1; \
	$(RUN) broken_no_clear_wait $(MESSAGES) "entered line not empty"             $(COMMIT_Y) VARIANT=4 || status=1; \
	$(RUN) broken_no_blank      $(MESSAGES) "stamp shown at the wrong edge"      $(COMMIT_X) VARIANT=5 || status=1; \
	$(RUN) broken_no_forward    $(PIPELINE) "merge misses an earlier grant"      $(DATA) VARIANT=1     || status=1; \
	$(RUN) broken_no_slot       $(PIPELINE) "bank read and written at one edge"  $(DATA) VARIANT=2     || status=1; \
	$(RUN) broken_table_early   $(PIPELINE) "response differs from grant order"  $(ORDER) VARIANT=3    || status=1; \
	$(RUN) broken_half_slots    $(PIPELINE) "stamp head granted within its bound" $(WAIT) VARIANT=4 STAMP_BOUND=14 MAINT_BOUND=15 READ_BOUND=15 || status=1; \
	$(RUN) broken_stamp_alone   $(PIPELINE) $(SWAIT)                              $(STAMP) STAMP_BOUND=14 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Worst readout delays, each of which must fail with a bound one lower
# ----------------------------------------------------------------------------

check-worst:
	@rm -f $(BUILD)/summary.txt
	@status=0; \
	$(RUN) worst_readout     $(PIPELINE) $(DELAY) $(READOUT) READ_DELAY=2                || status=1; \
	$(RUN) worst_readout_row $(PIPELINE) $(DELAY) $(READOUT) ROW_EDGE=false READ_DELAY=1 || status=1; \
	$(RUN) worst_sweep       $(PIPELINE) $(DELAY) $(SWEEP)   READ_DELAY=1                || status=1; \
	$(RUN) worst_sweep_row   $(PIPELINE) $(DELAY) $(SWEEP)   ROW_EDGE=false READ_DELAY=0 || status=1; \
	$(RUN) worst_turn_stamp     $(PIPELINE) $(SWAIT) $(TURN_HEAD) MAINT_WAITS=false READ_WAITS=false STAMP_BOUND=2 || status=1; \
	$(RUN) worst_turn_wait      $(PIPELINE) $(SWAIT) $(WAIT) $(TURN) MAINT_WAITS=false READ_WAITS=false STAMP_BOUND=2 || status=1; \
	$(RUN) worst_turn_sweep     $(PIPELINE) $(DELAY) $(TURN_SWEEP) READ_DELAY=2                         || status=1; \
	$(RUN) worst_turn_sweep_row $(PIPELINE) $(DELAY) $(TURN_SWEEP) ROW_EDGE=false READ_DELAY=1 || status=1; \
	$(RUN) worst_turn_readout_single $(PIPELINE) $(DELAY) $(TURN_SINGLE) READ_DELAY=13 || status=1; \
	$(RUN_LONG) worst_issue_readout_row  $(PIPELINE) $(DELAY) $(TURN_ISSUE) ROW_EDGE=false TABLES=false READ_DELAY=4 || status=1; \
	$(RUN_LONG) worst_issue_readout_edge $(PIPELINE) $(DELAY) $(TURN_ISSUE) TABLES=false READ_DELAY=8 || status=1; \
	$(RUN_LONG) worst_issue_frame_delay  $(PIPELINE) $(DELAY) $(TURN_START) READ_DELAY=6 THIRD_GAP=6 || status=1; \
	$(RUN_LONG) worst_issue_frame_gap    $(PIPELINE) $(THIRD) $(TURN_START) READ_DELAY=7 THIRD_GAP=5 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.1 arbiter (STAMP_TURN)
# ----------------------------------------------------------------------------

check-turn:
	@rm -f $(BUILD)/summary.txt
	@status=0; \
	$(RUN) turn_data        $(PIPELINE) pass $(DATA)  $(TURN) STAMP_DEPTH=1 MAINT_DEPTH=1 || status=1; \
	$(RUN) turn_order       $(PIPELINE) pass $(ORDER) $(TURN) || status=1; \
	$(RUN) turn_wait        $(PIPELINE) pass $(WAIT)  $(TURN) MAINT_WAITS=false READ_WAITS=false STAMP_BOUND=3 || status=1; \
	$(RUN_LONG) turn_stamp  $(PIPELINE) pass $(TURN_HEAD) MAINT_WAITS=false READ_WAITS=false STAMP_BOUND=3 || status=1; \
	$(RUN) turn_readout_row $(PIPELINE) $(DELAY) $(TURN_READOUT) ROW_EDGE=false TABLES=false READ_DELAY=8 || status=1; \
	$(RUN) turn_readout_limit  $(PIPELINE) $(DELAY) $(TURN_MAINT) READ_DELAY=14 || status=1; \
	$(RUN) turn_readout_single $(PIPELINE) pass $(TURN_SINGLE) READ_DELAY=14 || status=1; \
	$(RUN) turn_sweep       $(PIPELINE) pass $(TURN_SWEEP) READ_DELAY=3 || status=1; \
	$(RUN) turn_sweep_row   $(PIPELINE) pass $(TURN_SWEEP) ROW_EDGE=false READ_DELAY=2 || status=1; \
	$(RUN_LONG) issue_readout_row  $(PIPELINE) pass $(TURN_ISSUE) ROW_EDGE=false TABLES=false READ_DELAY=5 || status=1; \
	$(RUN_LONG) issue_readout_edge $(PIPELINE) pass $(TURN_ISSUE) TABLES=false READ_DELAY=9 || status=1; \
	$(RUN_LONG) issue_frame_start  $(PIPELINE) pass $(TURN_START) READ_DELAY=7 THIRD_GAP=6 || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
