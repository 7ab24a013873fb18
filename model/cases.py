#!/usr/bin/env python3
# ============================================================================
# cases.py
# Generator of the testbench programs and expected frames
# ============================================================================

import argparse
import copy
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plane as model  # noqa: E402
from plane import (Plane, SIZE, advance_word, bank_map, config_word, period_word,  # noqa: E402
                   row_hash, stamp_word, table_word, trail_word, velocity_word,
                   word_of_identity, burst_words)

# clocks and the timing that the plans assume, in core cycles
CORE_NS = 9.708
DISP_NS = 15.384
ROW_CYCLES = 128 * DISP_NS / CORE_NS
FRAME_CYCLES = 512 * ROW_CYCLES
FAST_DISP_PS = 1000
FAST_FRAME_PS = 2500
FAST_FRAME_CYCLES = 16384

TICK_DELAY = 24
COMMIT_MAX = 1500
SWEEP_MAX = 14000
CLEAR_MAX = 12000
ACCEPT_MAX = 64
START_MAX = 400
ROW_MARGIN = 4 * ROW_CYCLES
INFINITE = float("inf")

# bench commands, numbered as in tb/trm_tb.sv
OP_END, OP_SEND, OP_BURST, OP_WAIT, OP_UNTIL, OP_FRAME, OP_FRAME_WAIT = range(7)
OP_READY_WAIT, OP_RESET, OP_CALIBRATE, OP_LAT_STAMP, OP_LAT_READ = range(7, 12)
OP_BIST_ENTER, OP_BIST_MARCH, OP_BIST_EXIT, OP_FAULT, OP_EXPECT_FAIL = range(12, 17)
OP_LOG_CLEAR, OP_CLEAR_FIG, OP_FIGURE_TIME, OP_DISP_PERIOD, OP_JOIN = range(17, 22)
OP_STAMP_HOLD, OP_IDLE_CHECK, OP_BIST_WORDS, OP_PIX_HOLD, OP_STAMP_WAIT, OP_BIST_RESET = range(23, 29)

RESET_CORE, RESET_DISP, RESET_BOTH = 1, 2, 3
TRIGGER_NOW, TRIGGER_BEAT, TRIGGER_ACCEPT = 0, 1, 2

TABLE = [0x03] + [0x11 * index for index in range(1, 16)]
UNCHECKED = 0xFFFFFFFF
UNIFORM = [0x03] + [0xA5] * 15
WIDE_TABLE = [(0x1D * index + 0x93) & 0xFF for index in range(16)]
WIDE_INVERSE = [value ^ 0xFF for value in WIDE_TABLE]
BURST_REPEAT = 4
RESERVED_WORD = 0x80000000 | stamp_word(7, 3, 0xA5A5)


class PlanError(Exception):
    """The scenario asks for an order that the bench cannot decide."""


def command(op, value=0):
    return (op << 56) | value


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

class Frame:
    """A requested frame with the plane states that its rows may show."""

    def __init__(self, ident, checked, first, stall, state):
        self.ident = ident
        self.checked = checked
        self.first = first
        self.stall = stall
        stretch = 1.0 if not stall else 1.4 / (1.0 - stall / 100.0)
        self.end = (first[0] + FRAME_CYCLES, first[1] + FRAME_CYCLES * stretch + 400)
        self.snapshots = [(state, -INFINITE, -INFINITE, 0, None)]
        self.row_commit = False
        self.epoch_change = False
        self.aborted = False
        self.bands = None
        self.fast = False
        self.held = False
        self.table_split = None

    def row_window(self, vrow):
        if self.stall or self.fast or self.held or self.first[0] == -INFINITE:
            return (-INFINITE, INFINITE)
        return (self.first[0] + vrow * ROW_CYCLES - ROW_MARGIN,
                self.first[1] + (vrow + 1) * ROW_CYCLES + ROW_MARGIN)

    def candidates(self, vrow):
        """(phase, hash) of every allowed view row; the phase counts commits."""
        low, high = self.row_window(vrow)
        count = len(self.snapshots)
        live = []
        for index in range(count):
            begin = self.snapshots[index][1]
            until = self.snapshots[index + 1][2] if index + 1 < count else INFINITE
            if begin <= high and until >= low:
                live.append(index)
        result = {}
        for first in live:
            for last in live:
                if last < first:
                    continue
                offset = self.snapshots[first][0].offset
                state = self.snapshots[last][0]
                blank = None
                commit = None
                for index in range(first + 1, last + 1):
                    lines = self.snapshots[index][4]
                    if lines is not None:
                        if blank is not None and blank != lines:
                            raise PlanError("two commits inside one row of frame %d" % self.ident)
                        blank = lines
                        commit = index
                column, row = blank if blank is not None else (None, None)
                pixels = state.view_row(vrow, offset, column, row)
                late = commit is not None and pixels != self.snapshots[commit][0].view_row(vrow, offset, column, row)
                key = (self.snapshots[first][3], row_hash(pixels))
                result[key] = result.get(key, True) and late
                split = self.table_split
                if split is not None and first < split <= last:
                    # a row read across a table write: old entries up to a
                    # word boundary in readout order, new ones after it
                    if offset[0] % 16:
                        raise PlanError("frame %d: table write with ox not a multiple of 16" % self.ident)
                    old = self.snapshots[split - 1][0].view_row(vrow, offset, column, row)
                    for boundary in range(16, SIZE, 16):
                        key = (self.snapshots[first][3], row_hash(old[:boundary] + pixels[boundary:]))
                        result[key] = result.get(key, True) and late
        if len(result) > (40 if self.table_split is not None else 15):
            raise PlanError("frame %d row %d has %d candidates" % (self.ident, vrow, len(result)))
        if self.bands is not None and len(result) > 1:
            raise PlanError("frame %d row %d changes with a trail or table write" % (self.ident, vrow))
        return [(phase, value, result[(phase, value)]) for phase, value in sorted(result)]


# ----------------------------------------------------------------------------
# Scenario builder
# ----------------------------------------------------------------------------

class Case:
    """Program for the bench, with the model run along the planned timeline.

    Times are core cycles after the rising edge that took the last marked
    word (a tick period write). Each step carries its earliest and latest
    time, and a step whose order against a commit is not decided is refused.
    """

    def __init__(self, name):
        self.name = name
        self.plane = Plane()
        self.program = []
        self.frames = []
        self.open = []
        self.now = None
        self.tick_base = None
        self.tick_index = 1
        self.commits = []
        self.sweep_until = -INFINITE
        self.background = None
        self.advanced = False
        self.group = None
        self.fence_needed = False
        self.table_in_frame = False
        self.maybe_sweep = False

    # --------------------------------------------------------------- time

    def need_time(self, what):
        if self.now is None:
            raise PlanError("%s: %s needs a time base (mark the tick period first)" % (self.name, what))

    def tick_window(self, index):
        start = self.tick_base + index * self.plane.period - 1
        return start, start + TICK_DELAY

    def run_ticks(self, before):
        """Apply every tick that surely happened before time 'before'."""
        if self.tick_base is None:
            return
        while True:
            low, high = self.tick_window(self.tick_index)
            if high >= before:
                return
            self.tick_index += 1
            crossings = self.plane.tick()
            if crossings:
                self.crossing(crossings, low, high)

    def crossing_ticks(self, low, high):
        """Windows of the ticks in [low, high] that move the offset."""
        if self.tick_base is None or self.plane.velocity == [0, 0]:
            return []
        found = []
        position = list(self.plane.position)
        index = self.tick_index
        while True:
            start, end = self.tick_window(index)
            if start > high:
                return found
            moved = False
            for axis in (0, 1):
                before = position[axis] >> 16
                position[axis] = (position[axis] + self.plane.velocity[axis]) % model.POSITION_MOD
                moved |= (position[axis] >> 16) != before
            if moved and end >= low:
                found.append((start, end))
            index += 1

    def any_tick(self, low, high):
        if self.tick_base is None or self.plane.velocity == [0, 0]:
            return False
        index = self.tick_index
        while True:
            start, end = self.tick_window(index)
            if start > high:
                return False
            if end >= low:
                return True
            index += 1

    def free_time(self, length, earliest=None):
        """First time at or after 'earliest' with no crossing tick or commit for 'length' cycles."""
        self.need_time("free_time")
        time = max(self.now[1], earliest or 0)
        while True:
            blocked = [window for window in self.crossing_ticks(time - 40, time + length)]
            commits = [(start, end) for start, end in self.commits if start <= time + length and end >= time]
            if not blocked and not commits:
                return int(time)
            ends = [end + COMMIT_MAX for start, end in blocked] + [end for start, end in commits]
            time = max(ends) + 64

    def crossing(self, crossings, low, high):
        column, row = self.plane.entered_lines(crossings)
        self.plane.clear_lines(column, row)
        self.event(low, high + COMMIT_MAX, "clear")
        for axis, step in crossings:
            self.plane.offset[axis] = (self.plane.offset[axis] + step) % SIZE
        self.event(low, high + COMMIT_MAX, "commit", (column, row))
        self.commits.append((low, high + COMMIT_MAX))
        if row is not None:
            for frame in self.open:
                frame.row_commit = True
                if frame.checked and not frame.stall:
                    for vrow in (0, 1, 2, 3, 508, 509, 510, 511):
                        start, end = frame.row_window(vrow)
                        if start <= high + COMMIT_MAX and end >= low:
                            raise PlanError("%s: row commit near the edge rows of frame %d"
                                            % (self.name, frame.ident))

    def in_commit(self, low, high):
        return any(start <= high and end >= low for start, end in self.commits)

    # ------------------------------------------------------------- events

    def begin_group(self):
        self.group = [INFINITE, -INFINITE]

    def end_group(self):
        low, high = self.group
        self.group = None
        if low <= high:
            self.event(low, high, "stamp")

    def event(self, low, high, kind, lines=None):
        if self.group is not None and kind == "stamp":
            self.group = [min(self.group[0], low), max(self.group[1], high)]
            return
        for frame in self.open:
            if high < frame.first[0] - ROW_MARGIN:
                frame.snapshots[0] = (self.plane.copy(), -INFINITE, -INFINITE, 0, None)
                continue
            if not frame.checked:
                continue
            commits = frame.snapshots[-1][3] + (1 if kind == "commit" else 0)
            if kind == "table":
                if frame.table_split is not None:
                    raise PlanError("%s: two table writes during frame %d" % (self.name, frame.ident))
                frame.table_split = len(frame.snapshots)
            frame.snapshots.append((self.plane.copy(), low, high, commits,
                                    lines if kind == "commit" else None))
            if len(frame.snapshots) > 48:
                raise PlanError("%s: too many events during frame %d" % (self.name, frame.ident))

    def close_frames(self, before):
        for frame in list(self.open):
            if frame.end[1] < before:
                self.finish_frame(frame)

    def finish_frame(self, frame, aborted=False):
        self.open.remove(frame)
        if frame.checked:
            self.frames[frame.ident] = [frame.candidates(vrow) for vrow in range(SIZE)]
        if frame.bands is not None and not aborted:
            self.band_writeback(frame)
        elif aborted or frame.epoch_change:
            self.plane.doubt_expired()
        else:
            self.plane.frame_writeback(clean=not frame.row_commit)

    def band_writeback(self, frame):
        """Write-back of a frame whose bands of view rows were read under their own trail lengths."""
        if frame.row_commit:
            raise PlanError("%s: row commit during banded frame %d" % (self.name, frame.ident))
        oy = self.plane.offset[1]
        banded = set()
        for vrows, trail in frame.bands:
            rows = [(oy + vrow) % SIZE for vrow in vrows]
            banded.update(rows)
            self.plane.clear_expired(trail=trail, rows=rows)
        # rows between the bands may be read under either trail length
        rest = [row for row in range(SIZE) if row not in banded]
        if any(self.plane.code[row][column] and self.plane.age(self.plane.code[row][column]) > 0
               for row in rest for column in range(SIZE)):
            raise PlanError("%s: aged code outside the bands of frame %d" % (self.name, frame.ident))
        self.plane.clean_frame = True

    def settle(self, low, high, ordered=True):
        """Bring the timeline to a step planned at [low, high]."""
        self.close_frames(low)
        self.run_ticks(low)
        if ordered and self.crossing_ticks(low, high):
            raise PlanError("%s: step at %.0f..%.0f meets a crossing" % (self.name, low, high))

    # -------------------------------------------------------------- words

    def latest(self, word):
        """Latest cycle at which the bench can have a word taken."""
        high = self.now[1] + 8
        late = [end for start, end in self.commits if start <= high and end >= self.now[0]]
        if late:
            high = max(high, max(late) + 8)
        if word in (advance_word(), RESERVED_WORD) and self.sweep_until > self.now[0]:
            high = max(high, self.sweep_until + 8)
        return high

    def send(self, word, mark=False, after_tick=False, watch=None):
        """One stream word; 'after_tick' puts a stamp behind a crossing that surely came first.

        'watch' is (identity, address, nibble, limit) of a stamp whose write
        the bench times against a limit in core edges.
        """
        if watch is None:
            self.program.append(command(OP_SEND, word | (1 << 32 if mark else 0)))
        else:
            identity, address, nibble, limit = watch
            self.program.append(command(OP_STAMP_WAIT, word | (identity << 32) | (address << 36)
                                        | (nibble << 46) | (limit << 50)))
        if mark:
            if self.open:
                raise PlanError("%s: tick period written while a frame may run" % self.name)
            self.plane.word(word)
            self.now = (1, 1)
            self.tick_base = 0
            self.tick_index = 1
            self.commits = []
            self.sweep_until = SWEEP_MAX if self.advanced else -INFINITE
            return
        if self.now is None:
            self.apply_word(word, None, None)
            return
        low = self.now[0]
        high = self.latest(word)
        kind = (word >> 30) & 3
        select = (word >> 26) & 0xF
        if kind == 1 and select in (0, 1, 2):
            self.settle(low, high, ordered=False)
            if self.any_tick(low - 2, high + 2):
                raise PlanError("%s: velocity or period write at %.0f meets a tick" % (self.name, low))
        else:
            self.settle(low, high, ordered=kind == 0 and not after_tick)
        if after_tick:
            pending = self.crossing_ticks(low - 2, high)
            if len(pending) > 1:
                raise PlanError("%s: more than one crossing before a held word" % self.name)
            if pending:
                self.run_ticks(pending[0][1] + 1)
        self.apply_word(word, low, high)
        self.now = (low + 1, high + 1 + (64 if watch is not None else 0))

    def apply_word(self, word, low, high):
        kind = (word >> 30) & 3
        if low is None and kind in (0, 1) and any(frame.checked for frame in self.open):
            raise PlanError("%s: word sent without a time base while a checked frame may run" % self.name)
        before = self.plane.copy() if self.open else None
        sweeps = not self.plane.clean_frame
        doubtful = False
        if kind == 1 and ((word >> 26) & 0xF) == model.REG_ADVANCE and self.maybe_sweep:
            # a frame that may have started after the last advance may replace
            # this sweep, so the codes it would clear stay in doubt
            self.maybe_sweep = False
            self.plane.clean_frame = True
            sweeps = doubtful = True
        what = self.plane.word(word)
        if doubtful:
            self.plane.doubt_expired()
        if what == "advance" and sweeps:
            self.advanced = True
            if low is not None:
                self.sweep_until = max(self.sweep_until, high) + SWEEP_MAX
        if what == "trail" and low is not None and any(frame.bands is not None for frame in self.open):
            self.event(low, high, "trail")
            return
        if what == "table" and low is not None and self.table_in_frame:
            self.event(low, high, "table")
            return
        if what in ("advance", "trail", "table"):
            for frame in self.open:
                frame.epoch_change = True
                if frame.checked and (low is None or high >= frame.first[0] - ROW_MARGIN):
                    for vrow in range(SIZE):
                        if before.view_row(vrow) != self.plane.view_row(vrow):
                            raise PlanError("%s: %s write changes checked frame %d at row %d"
                                            % (self.name, what, frame.ident, vrow))
        if kind == 0 and low is not None:
            written = (low, high + 16)
            late = [end for start, end in self.commits if start <= high + 16 and end >= low]
            if late:
                written = (low, max(late) + 16)
            self.event(written[0], written[1], "stamp")

    def words(self, words):
        for word in words:
            self.send(word)

    def configure(self, trail=12, table=TABLE):
        for index, value in enumerate(table):
            self.send(table_word(index, value))
        self.send(trail_word(trail))

    def burst(self, kind, seed, count, rows=(0, 512), columns=(0, 32), background=False, ordered=True,
              per_word=2):
        """Stamp burst made by the bench; an unordered one is applied after any crossing it meets.

        'per_word' is the planned number of core cycles per word at the latest.
        """
        first = command(OP_BURST, (kind << 36) | count | ((1 << 34) if background else 0))
        if kind == BURST_REPEAT:
            second = seed & 0xFFFFFFFF
            words = [second] * count
        else:
            second = ((seed & 0xFFFFFFFF) << 32) | (rows[0] << 23) | (rows[1] << 13) | (columns[0] << 8) | columns[1]
            words = list(burst_words(kind, seed, count, rows[0], rows[1], columns[0], columns[1]))
        self.program += [first, second]
        if self.now is None:
            if any(frame.checked for frame in self.open):
                raise PlanError("%s: burst without a time base while a checked frame may run" % self.name)
            for word in words:
                self.plane.word(word)
            return
        low = self.now[0]
        high = self.now[1] + per_word * count + 2000 + (COMMIT_MAX if not ordered else 0)
        self.settle(low, high, ordered)
        if not ordered:
            self.run_ticks(high)
        for frame in self.open:
            if frame.checked and high >= frame.first[0] - ROW_MARGIN and self.group is None:
                raise PlanError("%s: burst during checked frame %d" % (self.name, frame.ident))
        for word in words:
            self.plane.word(word)
        if self.group is not None:
            self.event(low, high, "stamp")
        if background:
            self.background = (low, high)
        else:
            self.now = (low + count, high)

    def join(self):
        self.program.append(command(OP_JOIN))
        if self.background and self.now is not None:
            self.now = (max(self.now[0], self.background[0]), max(self.now[1], self.background[1]))
        self.background = None

    def advance(self, after_tick=False):
        self.send(advance_word(), after_tick=after_tick)
        self.fence_needed = True

    def fence(self):
        """Two dropped words: the second is taken only once a held advance has been decoded."""
        if self.fence_needed:
            self.fence_needed = False
            self.send(RESERVED_WORD)
            self.send(RESERVED_WORD)

    # -------------------------------------------------------------- waits

    def wait(self, cycles):
        self.program.append(command(OP_WAIT, cycles))
        if self.now is not None:
            self.now = (self.now[0] + cycles, self.now[1] + cycles)
            self.close_frames(self.now[0])
            self.run_ticks(self.now[0])

    def until(self, cycle):
        self.need_time("until")
        cycle = int(cycle)
        if self.now[1] > cycle:
            raise PlanError("%s: cycle %d planned before %.0f" % (self.name, cycle, self.now[1]))
        self.program.append(command(OP_UNTIL, cycle))
        self.now = (cycle, cycle)
        self.close_frames(cycle)
        self.run_ticks(cycle)

    def until_free(self, length, earliest=None):
        self.until(self.free_time(length, earliest))

    def wait_sweep(self):
        """Wait until the sweep has surely ended, which the earliest time of the plan decides."""
        if self.now is None or self.sweep_until <= self.now[0]:
            return
        if self.sweep_until >= self.now[1]:
            self.until(self.sweep_until)
        else:
            self.wait(int(self.sweep_until - self.now[0]) + 1)

    def ready_wait(self, cycles=CLEAR_MAX, stamps_only=False):
        self.program.append(command(OP_READY_WAIT, cycles | ((1 << 32) if stamps_only else 0)))
        if self.now is not None:
            self.now = (self.now[0], self.now[1] + cycles)

    def mark(self, period=16384):
        self.fence()
        self.send(period_word(period), mark=True)

    def velocity(self, x=None, y=None):
        """Velocity writes in a tick-free window; a still plane takes a fresh mark instead of a wait."""
        self.fence()
        if self.plane.velocity == [0, 0] and not self.open:
            self.mark(self.plane.period)
        if self.now is not None and self.tick_base is not None:
            self.until(self.free_tick_time(8))
        if x is not None:
            self.send(velocity_word(0, x))
        if y is not None:
            self.send(velocity_word(1, y))

    def free_tick_time(self, length):
        time = int(self.now[1]) + 4
        while self.any_tick(time - 4, time + length + 4):
            time += 16
        return time

    def next_crossing(self):
        """Window of the next tick that moves the offset."""
        self.need_time("next_crossing")
        found = self.crossing_ticks(self.now[0], self.now[1] + 70 * self.plane.period)
        if not found:
            raise PlanError("%s: no crossing ahead" % self.name)
        return found[0]

    def run_to_offset(self, target, limit=64):
        """Let the integrator run until the committed offset is 'target'."""
        for _ in range(limit):
            if self.plane.offset == list(target):
                return
            start, end = self.next_crossing()
            self.until(end + COMMIT_MAX + 40)
        raise PlanError("%s: offset %r not reached" % (self.name, target))

    # ------------------------------------------------------------- frames

    def frame(self, checked=True, stall=0, wait=True, background=False, fast=False):
        """Frame request; a fast one runs the display clock at FAST_FRAME_PS and is waited for."""
        self.fence()
        if fast:
            if self.open or stall or not wait:
                raise PlanError("%s: a fast frame runs alone" % self.name)
            self.program.append(command(OP_DISP_PERIOD, FAST_FRAME_PS))
        ident = len(self.frames)
        self.frames.append(None)
        if self.now is None:
            first = (-INFINITE, INFINITE)
        else:
            self.close_frames(self.now[0])
            if self.open and not background:
                raise PlanError("%s: frame %d requested while another may run" % (self.name, ident))
            if self.open:
                first = (max(frame.end[0] for frame in self.open),
                         max(frame.end[1] for frame in self.open) + ACCEPT_MAX + START_MAX)
            else:
                first = (self.now[0] + 1, self.now[1] + ACCEPT_MAX + START_MAX)
        frame = Frame(ident, checked, first, stall, self.plane.copy())
        frame.fast = fast
        if fast:
            frame.end = (first[0] + FAST_FRAME_CYCLES, frame.end[1])
        limit = int(START_MAX * CORE_NS / DISP_NS) + ACCEPT_MAX if (self.now is not None and not self.open) else 0
        if fast:
            limit = 0
        frame.command = len(self.program)
        self.program.append(command(OP_FRAME, ident | (stall << 16) | ((1 << 24) if not wait else 0)
                                    | (limit << 32)))
        self.open.append(frame)
        if wait:
            self.frame_wait()
        if fast:
            self.program.append(command(OP_DISP_PERIOD, int(DISP_NS * 1000)))
        return frame

    def frame_wait(self):
        timeout = int(FRAME_CYCLES * 3 + 40000)
        for frame in self.open:
            if frame.stall:
                timeout = max(timeout, int(FRAME_CYCLES * 3 / (1.0 - frame.stall / 100.0)) + 40000)
        self.program.append(command(OP_FRAME_WAIT, timeout))
        ends = [frame.end for frame in self.open]
        if self.now is not None and ends:
            self.run_ticks(min(end[0] for end in ends))
        for frame in sorted(self.open, key=lambda item: item.ident):
            self.finish_frame(frame)
        if self.now is not None and ends:
            self.now = (max([self.now[0]] + [end[0] for end in ends]),
                        max([self.now[1]] + [end[1] for end in ends]) + 16)

    # -------------------------------------------------------------- other

    def reset(self, which, length=3, trigger=TRIGGER_NOW, argument=0, delay_ps=0,
              stamp_after=0, frame_after=None, keep=(), core_clock_only=False, acknowledged=False):
        """Reset; 'keep' lists requested frames that a core reset must not drop.

        'acknowledged' tells the bench that the core has acknowledged the one
        accepted request and that no beat has left, so the request aborts.
        """
        ident = frame_after.ident if frame_after is not None else 0
        first = command(OP_RESET, which | (trigger << 4) | (length << 8)
                        | ((1 << 16) if stamp_after else 0) | ((1 << 17) if frame_after is not None else 0)
                        | ((1 << 18) if core_clock_only else 0) | ((1 << 19) if acknowledged else 0)
                        | (delay_ps << 24) | (ident << 48))
        self.program += [first, (argument << 32) | (stamp_after & 0xFFFFFFFF)]
        for frame in list(self.open):
            if frame in keep:
                continue
            self.finish_frame(frame, aborted=True)
        if which & RESET_CORE:
            self.plane.core_reset()
            self.tick_base = None
            self.commits = []
            self.sweep_until = -INFINITE
            self.advanced = False
        if stamp_after:
            self.plane.word(stamp_after)
        for frame in keep:
            if hasattr(frame, "command"):
                self.program[frame.command] &= ~(0xFFFFFF << 32)
            frame.snapshots = [(self.plane.copy(), -INFINITE, -INFINITE, 0, None)]
            frame.first = (-INFINITE, INFINITE)
            frame.end = (-INFINITE, INFINITE)
        if frame_after is not None:
            frame_after.snapshots = [(self.plane.copy(), -INFINITE, -INFINITE, 0, None)]
        self.now = None
        self.background = None

    def request(self, checked=True):
        """Frame that a reset command raises in the first cycle after it ends."""
        ident = len(self.frames)
        self.frames.append(None)
        frame = Frame(ident, checked, (-INFINITE, INFINITE), 0, self.plane.copy())
        self.open.append(frame)
        return frame

    def end(self):
        for frame in list(self.open):
            self.finish_frame(frame)
        self.program.append(command(OP_END))

    # ------------------------------------------------------------- output

    def write(self, folder):
        header = "// %s: generated by model/cases.py, do not edit\n" % self.name
        with open(os.path.join(folder, self.name + ".prog.hex"), "w") as handle:
            handle.write(header)
            for word in self.program:
                handle.write("%016x\n" % word)
        table = [len(self.frames)]
        records = []
        base = 1 + len(self.frames)
        for rows in self.frames:
            if rows is None:
                table.append(UNCHECKED)
                continue
            table.append(base + len(records))
            for candidates in rows:
                records.append(len(candidates))
                for phase, value, late in candidates:
                    records.append((phase << 32) | value)
            if any(late for candidates in rows for _, _, late in candidates):
                table[-1] |= (base + len(records)) << 32
                for candidates in rows:
                    hashes = [value for _, value, late in candidates if late]
                    records.append(len(hashes))
                    records += hashes
        with open(os.path.join(folder, self.name + ".frames.hex"), "w") as handle:
            handle.write(header)
            for word in table + records:
                handle.write("%016x\n" % word)
        return len(self.program), len(table) + len(records)


# ----------------------------------------------------------------------------
# Helpers shared by the scenarios
# ----------------------------------------------------------------------------

def start(name, trail=12):
    case = Case(name)
    case.ready_wait()
    case.mark()
    case.configure(trail)
    return case


def identity_stamp(case, identity, rows_down=0):
    """Stamp word that lands in macro 'identity' at address identity + 8 * rows_down."""
    row, word = word_of_identity(identity)
    row += 4 * rows_down
    ox, oy = case.plane.offset
    if ox % 16:
        raise PlanError("identity stamps need ox a multiple of 16")
    vrow = (row - oy) % SIZE
    vcol = (word - ox // 16) % 32
    partition, bank, address = bank_map(row, word)
    assert partition * 4 + bank == identity
    return stamp_word(vrow, vcol, 0x0001), address


def calibrate(case):
    case.program.append(command(OP_CALIBRATE, 1))
    for identity in range(16):
        word, _ = identity_stamp(case, identity)
        case.send(word)
    case.wait(64)
    case.program.append(command(OP_CALIBRATE, 0))


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def row_at(frame, time):
    """View row that a frame without stalls reads at 'time', from the middle of its start window."""
    middle = (frame.first[0] + frame.first[1]) / 2
    return int((time - middle) / ROW_CYCLES) % SIZE


def edge_stamps(case, frame, crossing, columns):
    """Stamps held through a crossing, one a row, at view columns taken in turn.

    Rows get one echo each: two echoes in one row could be written between
    the reads of its first and last word, which no single plane state shows.
    """
    start, end = crossing
    case.until(end + 2)
    centre = row_at(frame, end + 300)
    case.begin_group()
    for vrow in range(centre - 8, centre + 9):
        column = columns[vrow % len(columns)]
        case.send(stamp_word(vrow % SIZE, column // 16, 1 << (column % 16)), after_tick=True)
    case.end_group()


def case_workload():
    case = start("workload")
    case.send(0xC0000000 | stamp_word(9, 4, 0xFFFF))
    case.send(config_word(6, 0x3FFFFFF))
    case.send(config_word(15, 0x1234567))
    case.send(stamp_word(20, 5, 0x0000))
    for epoch in range(3):
        case.burst(model.BURST_RANDOM, 101 + epoch, 3000)
        case.advance()
    case.wait(SWEEP_MAX)
    case.frame(checked=False, wait=False)
    case.burst(model.BURST_RANDOM, 7, 110000, background=True)
    case.join()
    case.frame_wait()
    case.frame()
    case.program.append(command(OP_IDLE_CHECK, 2000))
    case.end()
    return case


def case_latency(name="latency", more=None):
    case = start(name)
    calibrate(case)
    for identity in range(16):
        word, address = identity_stamp(case, identity, rows_down=5)
        case.program.append(command(OP_LAT_STAMP, word | (identity << 32) | (address << 36)))
        case.plane.word(word)
        case.wait(16)
    case.program.append(command(OP_DISP_PERIOD, FAST_DISP_PS))
    frame = case.frame(wait=False)
    case.program[-1] = command(OP_LAT_READ, frame.ident)
    case.frame_wait()
    case.program.append(command(OP_DISP_PERIOD, int(DISP_NS * 1000)))
    case.frame(fast=True)
    case.program.append(command(OP_IDLE_CHECK, 2000))
    if more is not None:
        more(case)
    case.end()
    return case


def case_scroll():
    case = start("scroll")
    case.burst(model.BURST_FILL, 0, 16384)
    case.burst(model.BURST_SPARSE, 3, 2000)

    # column clear alone, then crossings on both axes without frames
    case.velocity(x=65535)
    start_tick, end_tick = case.next_crossing()
    case.until(start_tick - 200)
    case.program.append(command(OP_LOG_CLEAR))
    case.until(end_tick + COMMIT_MAX + 200)
    case.program.append(command(OP_CLEAR_FIG, 512))
    case.velocity(y=-65536)
    for _ in range(2):
        start_tick, end_tick = case.next_crossing()
        case.until(end_tick + COMMIT_MAX + 40)
    case.velocity(x=-65535, y=65535)
    for _ in range(2):
        start_tick, end_tick = case.next_crossing()
        case.until(end_tick + COMMIT_MAX + 40)
    case.velocity(x=0, y=0)
    case.frame(fast=True)

    # falling ox during a frame, echoes at the entered column and, in the
    # rows between, beside it at the other edge; the plane is one epoch older
    # than the echoes, so an echo shown at the wrong edge differs from the
    # old code there
    case.advance()
    case.velocity(x=-65535)
    start_tick, end_tick = case.next_crossing()
    case.until(end_tick + 3000)
    frame = case.frame(wait=False)
    for _ in range(5):
        edge_stamps(case, frame, case.next_crossing(), (0, 511))
    case.frame_wait()
    case.velocity(x=0)
    frame_starts(case)

    # both axes at once, rising then falling oy, with a sweep; entries 1 to
    # 15 are equal, so the advance changes no shown pixel
    case.configure(table=UNIFORM)
    case.velocity(x=65535, y=65535)
    start_tick, end_tick = case.next_crossing()
    case.until(end_tick + 3000)
    frame = case.frame(wait=False)
    case.advance()
    for _ in range(2):
        edge_stamps(case, frame, case.next_crossing(), (511, 0))
    case.velocity(y=-65535)
    for _ in range(2):
        edge_stamps(case, frame, case.next_crossing(), (511, 0))
    case.frame_wait()
    case.velocity(x=0, y=0)
    case.configure()
    case.frame(fast=True)
    case.end()
    return case


def case_epochs():
    case = start("epochs", trail=0)
    seed = 1
    # the last block writes 15, which must be taken as 12
    for trail in (0, 6, 12):
        # a clean frame ends the block, so this advance sweeps nothing and
        # is held until the last sweep has ended: the trail length then
        # changes between sweeps
        if trail:
            case.advance()
        case.send(trail_word(15 if trail == 12 else trail))
        if trail == 12:
            case.burst(model.BURST_FILL, 0, 16384)
        for step in range(8):
            case.burst(model.BURST_SPARSE, seed, 300)
            seed += 1
            if (trail, step) in ((0, 0), (12, 1)):
                late_stamp(case, 0x0001 << trail, checked=trail == 0)
            else:
                case.advance()
            if step % 4 == 3:
                case.advance()
        case.frame(fast=trail != 12)

    # a row commit during a frame: no code may come back at age 15 (C1),
    # which the last frame would show; the full plane stamped at the start
    # of the last block is at age 12 after two more advances
    for _ in range(2):
        case.advance()
    case.velocity(y=65535)
    for _ in range(2):
        start_tick, end_tick = case.next_crossing()
        case.until(end_tick + 3000)
        case.frame()
        case.advance()
    case.velocity(y=0)
    case.advance()

    # an advance held behind a sweep, a stamp behind it and a crossing (C2)
    case.advance()
    case.send(stamp_word(300, 10, 0x0001))
    case.mark(32768)
    case.velocity(x=-65535)
    start_tick, end_tick = case.next_crossing()
    case.until(start_tick - 3000)
    case.advance()
    case.advance()
    case.send(stamp_word(100, 7, 0x0101), after_tick=True)
    case.wait_sweep()
    case.velocity(x=0)
    case.frame(fast=True)
    expiry_bands(case)
    sweep_trails(case)
    case.end()
    return case


# stamps into bank 0 of u_part0 ahead of the late stamp, one a cycle, which
# fill its queue so that a frame started after the advance reads its word first
LATE_AHEAD = 24


def fast_frame_open(case, checked=True, at=16):
    """Fast frame requested at cycle 'at' after a mark, left open for events."""
    if at is not None:
        case.fence()
        case.program.append(command(OP_DISP_PERIOD, FAST_FRAME_PS))
        case.mark()
        case.until(at)
    frame = case.frame(checked=checked, wait=False)
    case.program[frame.command] &= ~(0xFFFFFF << 32)
    frame.fast = True
    frame.end = (frame.first[0] + FAST_FRAME_CYCLES, frame.first[1] + 2 * FAST_FRAME_CYCLES)
    return frame


def fast_frame_close(case):
    case.frame_wait()
    case.program.append(command(OP_DISP_PERIOD, int(DISP_NS * 1000)))


def late_stamp(case, hits, checked):
    """A stamp accepted in the cycle before an advance, into the first word that the next frame reads.

    A burst into the same bank holds it in its queue, so the frame, which
    is requested without a fence and starts after the advance, reads the
    word before the stamp is written. That frame replaces the next sweep
    although it missed the stamp, and the codes of that sweep stay in doubt
    in case the frame started too early. The frames later in the run show
    whether the code returns after 15 advances.
    """
    case.fence()
    case.wait_sweep()
    case.program.append(command(OP_DISP_PERIOD, FAST_FRAME_PS))
    case.mark()
    case.until(4)
    case.burst(BURST_REPEAT, stamp_word(0, 4, hits), LATE_AHEAD)
    case.send(stamp_word(0, 0, hits))
    case.advance()
    case.fence_needed = False
    fast_frame_open(case, checked=checked, at=None)
    fast_frame_close(case)
    case.maybe_sweep = True


# trail length of each band, in the order in which a frame reads them
BAND_TRAILS = [12, 0, 7, 3, 10, 1, 5, 11, 2, 8, 4, 9, 6]
BAND_PITCH = 39
BAND_ROWS = 4


def age_stripe(case, column, age):
    """Stamps for one age in every band: word columns 'column' and 'column' + 1, and the nibbles of
    the mixed words in columns 28 to 31 that hold this age."""
    for band in range(len(BAND_TRAILS)):
        case.burst(model.BURST_FILL, 0, 2 * BAND_ROWS, rows=(band * BAND_PITCH, BAND_ROWS), columns=(column, 2))
    for band in range(len(BAND_TRAILS)):
        for row in range(BAND_ROWS):
            for index in range(4):
                hits = sum(1 << nibble for nibble in range(16) if (nibble + 4 * index) % 14 == age)
                case.send(stamp_word(band * BAND_PITCH + row, 28 + index, hits))


def banded_frame(case, trails):
    """Frame whose bands are read under their own trail lengths, each written in the gap before its band."""
    case.mark()
    case.send(trail_word(trails[0]))
    frame = case.frame(wait=False)
    frame.bands = [(range(band * BAND_PITCH, band * BAND_PITCH + BAND_ROWS), trail)
                   for band, trail in enumerate(trails)]
    for band in range(1, len(trails)):
        after = frame.row_window((band - 1) * BAND_PITCH + BAND_ROWS - 1)[1]
        before = frame.row_window(band * BAND_PITCH)[0]
        case.until((after + before) // 2 - 4)
        case.send(trail_word(trails[band]))
    case.frame_wait()


def expiry_bands(case):
    """Every trail length against ages 0 to 13 in every partition, under a table and its complement.

    Age 14 cannot be read: a code reaches it only past a sweep or a clean
    frame at age 13, and both write it back as empty.
    """
    case.reset(RESET_CORE)
    case.ready_wait()
    case.mark()
    case.configure(trail=12, table=WIDE_TABLE)
    for age in range(13, 0, -1):
        age_stripe(case, 2 * age, age)
        if age > 1:
            case.advance()

    # a clean frame at trail 12 shows ages 0 to 12 and skips the sweep that would take age 13
    case.frame(fast=True)
    case.advance()
    age_stripe(case, 0, 0)
    case.configure(trail=BAND_TRAILS[0], table=WIDE_INVERSE)
    banded_frame(case, BAND_TRAILS)

    # Four more epochs put every code at an age from 0 to 3 or from 8 to 11
    # in some band of one of the frames, where one bit of the age decides the
    # expiry. The new stripes take the columns of codes that the sweeps have
    # cleared by then.
    case.send(trail_word(12))
    for age in (13, 12, 11, 10):
        case.advance()
        case.mark()
        age_stripe(case, 2 * age, age)
    case.wait_sweep()
    case.configure(trail=BAND_TRAILS[0], table=WIDE_TABLE)
    banded_frame(case, BAND_TRAILS)


def sweep_trails(case):
    """Sweeps at trail lengths 7 to 0 in every partition, each clearing a block at its first expired age.

    The trail length is then raised to 12 for a frame, so that a block a sweep
    left behind is shown. Before the first frame, stamps and a column clear
    land beside codes that expired when the trail length was lowered, and
    those codes must show again when it is raised.
    """
    case.reset(RESET_CORE)
    case.ready_wait()
    case.mark()
    case.configure(trail=12, table=WIDE_TABLE)

    # epoch index: view row of the block stamped, and trail length of the sweep at the advance to it
    stamps = {0: 0, 2: 8, 4: 16, 6: 24, 9: 40, 11: 48, 13: 56, 15: 64}
    trails = {8: 7, 9: 6, 10: 5, 11: 4, 12: 12, 13: 3, 14: 2, 15: 1, 16: 0}
    for index in range(17):
        if index:
            if index in trails:
                case.fence()
                case.wait_sweep()
                case.send(trail_word(trails[index]))
            case.advance()
            case.mark()
        if index == 10:
            for row in range(96, 100):
                for column in range(24, 32):
                    case.send(stamp_word(row, column, 0x00FF))
        if index in (11, 16):
            case.fence()
            case.wait_sweep()
        if index == 11:
            case.send(trail_word(0))
            for row in range(96, 100):
                for column in range(24, 32):
                    case.send(stamp_word(row, column, 0xFF00))

            # the clear of column 511 passes through u_part0 and u_part2 to
            # the words beside the expired codes, and the partitions must then
            # fall idle
            case.velocity(x=-65535)
            start_tick, end_tick = case.next_crossing()
            case.until(end_tick + COMMIT_MAX + 40)
            case.velocity(x=0)
            case.program.append(command(OP_IDLE_CHECK, 2000))
        if index in stamps:
            case.burst(model.BURST_FILL, 0, 32, rows=(stamps[index], 4), columns=(0, 8))
        if index in (11, 16):
            case.send(trail_word(12))
            case.frame(fast=True)


def case_trim():
    case = start("trim")
    case.burst(model.BURST_RANDOM, 11, 6000)
    for vrow in range(0, 512, 37):
        case.send(stamp_word(vrow, 0, 0x0003))
        case.send(stamp_word(vrow + 1, 31, 0xC000))
    case.frame(stall=30)
    case.velocity(x=65535)
    case.run_to_offset([1, 0])
    case.velocity(x=0)
    case.frame(fast=True)
    case.velocity(x=-65536)
    case.run_to_offset([511, 0])
    case.velocity(x=0)
    case.frame(stall=50)

    # frames starting 12 pixels into their first word
    case.velocity(x=-65536)
    case.run_to_offset([508, 0])
    case.velocity(x=0)
    frame_starts(case)
    case.end()
    return case


# The frame starts at each ox follow a mark after 0 to 15 idle cycles, which
# moves the request across the display clock phases and the slot rule's
# four-cycle turn. Each request is made at the display clock's first falling
# edge after the stamps begin.
START_PAUSES = range(16)
START_STAMPS = 400
START_BEATS = 256


def frame_starts(case):
    """Frames requested while stamps go at one a cycle to the bank of the second word of row 0.

    A frame starting k = 9 to 12 pixels into its first word needs the second
    word one display clock after its first beat, which the slot rule can hold
    back behind the stamps. A late word shows as a display clock without a
    beat at the start of the first row. A display reset ends each frame after
    two rows, which saves the simulation of the rest.
    """
    ox, oy = case.plane.offset
    if oy != 0 or not 9 <= ox % 16 <= 12:
        raise PlanError("%s: frame starts need oy 0 and k from 9 to 12" % case.name)
    hits = 0xFFFF & ~((1 << (16 - ox % 16)) - 1)
    for pause in START_PAUSES:
        case.ready_wait()
        case.mark()
        case.wait(pause)
        case.burst(BURST_REPEAT, stamp_word(4, 0, hits), START_STAMPS, background=True)
        case.frame(checked=False, wait=False)
        case.reset(RESET_DISP, trigger=TRIGGER_BEAT, argument=START_BEATS)
        case.join()
    case.ready_wait()


def bist_session(case, faults, expected, quick=False, background=0x00):
    for identity, bit, value in faults:
        if identity is None:
            case.program.append(command(OP_FAULT, (1 << 13) | (bit << 4) | (value << 10)))
        else:
            case.program.append(command(OP_FAULT, identity | (bit << 4) | (value << 10) | (1 << 11)))
    first_read = 0
    for identity, bit, value in faults:
        if value != (background >> (bit % 8)) & 1:
            first_read |= 0xFFFF if identity is None else 1 << identity
    case.program.append(command(OP_BIST_ENTER, 400000))
    case.program.append(command(OP_BIST_MARCH, background | ((background ^ 0xFF) << 8)
                                | ((1 << 16) if quick else 0) | (first_read << 32)))
    case.program.append(command(OP_EXPECT_FAIL, expected))
    case.program.append(command(OP_FAULT, 1 << 12))


def case_bist():
    case = Case("bist")
    case.ready_wait()

    # from the idle, gated state after the plane clear: every macro must be tested
    case.program.append(command(OP_IDLE_CHECK, 2000))
    bist_session(case, [(None, 21, 1)], 0xFFFF)
    case.program.append(command(OP_BIST_EXIT, CLEAR_MAX))
    case.plane.memory_test()
    case.mark()
    case.configure()
    case.frame(fast=True)

    # one fault in each partition, entry during stamping and a crossing
    calibrate(case)
    faults = [(0, 3, 1), (5, 40, 0), (10, 63, 1), (15, 17, 0)]
    case.velocity(x=16384)
    start_tick, end_tick = case.next_crossing()
    case.until(start_tick - 3000)
    case.burst(model.BURST_RANDOM, 5, 20000, background=True, ordered=False)
    case.until(end_tick + 200)
    bist_session(case, faults, sum(1 << identity for identity, _, _ in faults))
    held = stamp_word(77, 9, 0x00F0)
    case.program.append(command(OP_STAMP_HOLD, held))
    case.program.append(command(OP_BIST_EXIT, CLEAR_MAX))
    case.program.append(command(OP_JOIN))
    case.now = (case.now[0], case.now[1] + 3000 + 11000 + CLEAR_MAX)
    case.run_ticks(case.now[1])
    case.plane.memory_test()
    case.plane.word(held)
    case.frame()

    # entry while a frame runs: the frame ends first
    case.frame(wait=False)
    case.wait(30000)
    bist_session(case, [], 0x0000, quick=True, background=0x5A)
    case.frame_wait()
    case.program.append(command(OP_BIST_EXIT, CLEAR_MAX))
    case.plane.memory_test()
    case.frame(fast=True)
    bist_addresses(case)
    case.end()
    return case


def bist_addresses(case):
    """Words stamped through the functional port and read through the test port, then a background
    that follows the address; a crossing falls into memory test, and its column clear waits for the exit."""
    case.reset(RESET_CORE)
    case.ready_wait()
    case.mark()
    case.configure()
    parity_words(case)
    case.velocity(x=65535)
    start_tick, end_tick = case.next_crossing()
    case.until(start_tick - 600)
    case.program.append(command(OP_BIST_ENTER, 400000))
    case.program.append(command(OP_BIST_WORDS, 3 | (0x11 << 8)))
    case.program.append(command(OP_EXPECT_FAIL, 0x0000))
    case.program.append(command(OP_BIST_EXIT, CLEAR_MAX))
    case.plane.memory_test()
    case.reset(RESET_CORE)
    case.ready_wait()
    case.program.append(command(OP_IDLE_CHECK, 2000))


def case_bist_reset():
    """A core reset just after a test strobe stops every partition clock with bist_mode high.
    The partitions wake again for stamps after the clear."""
    case = Case("bist_reset")
    case.ready_wait()
    case.program.append(command(OP_BIST_ENTER, 400000))
    first = len(case.program)
    case.reset(RESET_CORE)
    case.program[first:] = [command(OP_BIST_RESET)]
    case.ready_wait()
    case.program.append(command(OP_IDLE_CHECK, 2000))
    case.mark()
    case.configure()
    for identity in range(16):
        case.send(identity_stamp(case, identity, rows_down=3)[0])
    case.frame(fast=True)
    case.end()
    return case


def parity_words(case):
    """Full words at the macro addresses of odd parity, the same pattern in every macro."""
    if case.plane.offset != [0, 0]:
        raise PlanError("%s: parity words need the offset at 0" % case.name)
    for quad in range(128):
        for group in range(8):
            if (bin(quad).count("1") + bin(group).count("1")) % 2:
                case.burst(model.BURST_FILL, 0, 16, rows=(4 * quad, 4), columns=(4 * group, 4))


def case_reset_core():
    case = start("reset_core")
    case.burst(model.BURST_RANDOM, 21, 4000)
    case.frame(checked=False, wait=False)
    case.burst(model.BURST_RANDOM, 22, 200000, background=True)
    held = case.frame(wait=False, background=True)
    case.reset(RESET_CORE, trigger=TRIGGER_BEAT, argument=20000,
               stamp_after=stamp_word(10, 3, 0x8001), keep=[held])
    case.ready_wait()
    case.frame_wait()
    case.mark()
    case.configure()
    case.frame(fast=True)

    # a request taken just before a core reset is served after the clear
    held = case.frame(wait=False)
    case.reset(RESET_CORE, trigger=TRIGGER_ACCEPT, delay_ps=8000, keep=[held])
    case.ready_wait(stamps_only=True)
    case.frame_wait()
    case.program.append(command(OP_IDLE_CHECK, 2000))
    acknowledged_reset(case)
    case.end()
    return case


# Time from the falling display edge at which the bench sees a request taken
# to the core reset of the Design Review's finding S1. The accept edge is
# 7.7 ns after that falling edge, or 7.7 ns before it, as the simulator
# orders the two processes. The core acknowledges about 22 ns after the
# accept edge, the display side sees the acknowledge about 46 ns after it,
# and the first word reaches the FIFO about 128 ns after it, so the reset
# falls 90 to 106 ns after the accept edge: past the three display clocks
# after the acknowledge in which either outcome is allowed (Interface
# Specification, section 3.5), and before the first word is sent.
ACK_RESET_PS = 98000


def acknowledged_reset(case, delay_ps=None):
    """A core reset between the acknowledge of a request and its first beat (finding S1).

    The reset falls before the frame's first word reaches the FIFO, so the
    frame aborts with no beat and no pix_sof, pix_frame_ready rises after
    the plane clear, and the compositor requests again, which is served.
    """
    if delay_ps is None:
        delay_ps = ACK_RESET_PS
    case.mark()
    case.configure()
    case.burst(model.BURST_RANDOM, 23, 2000)
    case.frame(checked=False, wait=False)
    case.reset(RESET_CORE, trigger=TRIGGER_ACCEPT, delay_ps=delay_ps, acknowledged=True)
    case.ready_wait()
    case.mark()
    case.configure()
    case.burst(model.BURST_RANDOM, 24, 2000)
    case.frame(fast=True)


def case_reset_disp():
    case = start("reset_disp")
    case.burst(model.BURST_RANDOM, 31, 3000)
    case.frame(checked=False, wait=False)
    case.burst(model.BURST_RANDOM, 32, 60000, background=True)
    after = case.request(checked=False)
    case.reset(RESET_DISP, trigger=TRIGGER_BEAT, argument=20000, frame_after=after)
    case.join()
    case.frame_wait()
    case.ready_wait()
    case.frame(fast=True)

    # a request taken just before a display reset is dropped
    case.frame(checked=False, wait=False)
    case.reset(RESET_DISP, trigger=TRIGGER_ACCEPT, delay_ps=8000)
    case.ready_wait()
    case.program.append(command(OP_IDLE_CHECK, 3000))
    case.end()
    return case


def case_reset_both():
    case = start("reset_both")

    # idle, then in standby with the integrator running
    case.reset(RESET_BOTH)
    case.ready_wait()
    case.mark()
    case.velocity(x=65535, y=-65535)
    case.wait(40000)
    case.reset(RESET_BOTH)
    case.ready_wait()

    # mid-frame, swept over the phases of a FIFO transfer
    for step in range(12):
        case.mark()
        case.configure()
        case.burst(model.BURST_FILL, 0, 64, rows=(step * 4, 2), columns=(step, 32))
        case.frame(wait=False)
        case.reset(RESET_BOTH, trigger=TRIGGER_BEAT, argument=300 + 128 * step, delay_ps=5000 * step)
        case.ready_wait()

    # mid-traffic, with a sweep and a crossing running
    case.mark()
    case.configure(trail=0)
    case.burst(model.BURST_RANDOM, 41, 4000)
    case.velocity(x=65535)
    case.advance()
    case.burst(model.BURST_RANDOM, 42, 20000, background=True, ordered=False)
    case.wait(9000)
    case.reset(RESET_BOTH)
    case.ready_wait()
    case.program.append(command(OP_IDLE_CHECK, 2000))

    # both released while the display clock is stopped
    case.program.append(command(OP_DISP_PERIOD, 0))
    case.reset(RESET_BOTH, length=8, core_clock_only=True)
    case.wait(300)
    case.program.append(command(OP_DISP_PERIOD, int(DISP_NS * 1000)))
    case.ready_wait()
    case.mark()
    case.configure()
    case.burst(model.BURST_RANDOM, 43, 3000)
    case.frame(fast=True)
    case.end()
    return case


def case_standby():
    case = start("standby")
    case.mark(1000)
    case.burst(model.BURST_FILL, 0, 16384)
    case.program.append(command(OP_IDLE_CHECK, 4000))
    case.velocity(x=65535, y=-65535)
    case.until(case.now[1] + 100)
    case.program.append(command(OP_FIGURE_TIME, 0))
    for step in range(24):
        case.wait(2000)
        index = step % 16
        case.send(table_word(index, TABLE[index]))
        if step % 4 == 0:
            case.send(trail_word(12))
    case.program.append(command(OP_FIGURE_TIME, 1))
    case.velocity(x=0, y=0)
    case.frame(fast=True)
    case.end()
    return case


# Core cycles per stamp, at the latest, of a burst that repeats one word while
# a sweep and a frame run. The slot rule alone allows two. With the stamp wait
# rule of release 1.1 a stamp is granted at least every fourth cycle: another
# queue can win the cycle after a stamp grant, and if that grant goes to the
# stamps' bank the slot rule holds the next stamp two cycles more. Release 1.0
# took 2.74 and release 1.1 2.59 cycles per stamp.
HAMMER_CYCLES = 4
# Half a pixel per tick: one crossing in two ticks, so that the planned
# window of the hammer (33,500 cycles) meets one commit.
HAMMER_VELOCITY = 32768


def case_collide():
    case = start("collide", trail=0)
    case.burst(model.BURST_FILL, 0, 16384)
    case.advance()
    case.wait_sweep()

    # stamps, a column clear, a sweep and the readout on one word
    frame = case.frame(wait=False)
    case.until(frame.first[1] + 1000)
    case.velocity(x=HAMMER_VELOCITY)
    start_tick, end_tick = case.next_crossing()
    vrow = row_at(frame, start_tick)
    hammer = stamp_word(vrow, 0, 0x7FFF)
    case.until(start_tick - 4000 - 2 * 1000 - 2000)
    case.advance()
    case.begin_group()
    case.burst(BURST_REPEAT, hammer, 1000, per_word=HAMMER_CYCLES)
    case.end_group()
    case.begin_group()
    case.burst(BURST_REPEAT, hammer, 6000, ordered=False, per_word=HAMMER_CYCLES)
    case.end_group()
    case.velocity(x=0)

    # a request held while a frame runs is taken once
    case.frame(wait=False, background=True)
    case.frame_wait()
    stale_readout(case)
    clear_backlog(case)
    table_between_reads(case)
    blank_rows(case)
    case.end()
    return case


# core cycle, after the mark, at which a fast frame requested at cycle 16
# starts to read view row 15, and the cycles it takes per row; both were
# taken from the macro log of the RTL, so the stamps meet the readout
STALE_ROW = 15
STALE_START = 638
STALE_ROW_CYCLES = 37
STALE_ATTEMPTS = 2
STALE_RECENT = 12

# core cycles per view row of a fast frame, and the row and cycle at which
# the table write of the collide run meets the readout
HOLD_ROW_CYCLES = 41
HOLD_ROW = 300
TABLE_ROW = 12
TABLE_WRITE = 16 + 8 + TABLE_ROW * HOLD_ROW_CYCLES + 20


def stale_word(time):
    index = STALE_ROW * 32 + (time - STALE_START) * 32 // STALE_ROW_CYCLES
    return index // 32, index % 32


def stale_readout(case):
    """Advances in fast frames with stamps at once into the words read just before.

    A readout word issued before an advance and still queued must not clear a
    stamp of the new epoch. Each advance follows a clean frame, so no sweep
    runs, and the stamps ahead of it keep the readout banks busy. The checked
    fast frame after each attempt shows every stamp.
    """
    case.reset(RESET_CORE)
    case.ready_wait()
    case.mark()
    case.configure(trail=12)
    case.frame(fast=True)
    for attempt in range(STALE_ATTEMPTS):
        case.program.append(command(OP_DISP_PERIOD, FAST_FRAME_PS))
        case.mark()
        case.until(16)
        frame = case.frame(checked=False, wait=False)
        case.program[frame.command] &= ~(0xFFFFFF << 32)

        # stamps into the words being read; the bench takes the advance
        # one cycle after the last of them
        moment = STALE_START - 24 + attempt
        case.until(moment - 24)
        for time in range(moment - 24, moment):
            vrow, vcol = stale_word(time + 5)
            case.send(stamp_word(vrow, vcol, 0x0101 << (attempt % 8)))

        # advance, then the first words of row 15 in turn, then the words
        # being read
        case.advance()
        for step in range(STALE_RECENT):
            column = (step * 5 + attempt) % STALE_RECENT
            case.send(stamp_word(STALE_ROW, column, 0xF00F >> (attempt % 4)))
        for time in range(moment + STALE_RECENT, moment + 32):
            vrow, vcol = stale_word(time + 5)
            case.send(stamp_word(vrow, vcol, 0x0F0F << (attempt % 4)))
        case.frame_wait()
        case.program.append(command(OP_DISP_PERIOD, int(DISP_NS * 1000)))
        case.frame(fast=True)


def clear_backlog(case):
    """A row commit toward higher oy while a sweep fills the maintenance queues, with stamps
    into the entered row that the router holds until the commit. Every stamp must show."""
    case.advance()
    case.velocity(y=65535)
    start_tick, end_tick = case.next_crossing()
    case.until(start_tick - 2000)
    case.advance()
    case.until(end_tick + 2)
    case.begin_group()
    for column in range(32):
        case.send(stamp_word(511, column, 0x0101 << (column % 8)), after_tick=True)
    case.end_group()
    case.velocity(y=0)


# Every stamp of the load case goes to a word that is empty, one per macro
# in turn, and must be written within the uncontended 7 edges plus the 9
# cycles that a stamp may wait at its queue head under the paced sweep and
# readout (Protocol Models, decision 7).
WAIT_ROUNDS = 4
WAIT_LIMIT = 7 + 9


def case_stamp_wait():
    """Stamps timed against the sweep and a fast frame together."""
    case = start("stamp_wait")
    stamp_wait_load(case)
    case.end()
    return case


def stamp_wait_after_reset(case):
    """The load case of stamp_wait after a core reset, which gives it an empty plane and a
    sweep at its advance. It follows the latency case in latency_wait (release 1.1)."""
    case.reset(RESET_CORE)
    case.ready_wait()
    case.mark()
    case.configure()
    stamp_wait_load(case)


def stamp_wait_load(case):
    case.velocity(y=65535)
    case.run_to_offset([0, 1])
    case.velocity(y=0)
    calibrate(case)
    case.fence()
    case.wait_sweep()
    case.advance()
    fast_frame_open(case, checked=False)
    for round in range(WAIT_ROUNDS):
        for identity in range(16):
            word, address = identity_stamp(case, identity, rows_down=10 + 10 * round)
            case.send(word, watch=(identity, address, 0, WAIT_LIMIT))
    fast_frame_close(case)
    case.frame(fast=True)


def blank_rows(case):
    """pix_ready held low near the end of a row, so that the reorder buffer holds words of two
    rows, while ox rises. Stamps into view column 511 right after the commit land in the column
    that entered, which the rows read under the old offset must show blank."""
    case.velocity(x=65535)
    case.fence()
    case.program.append(command(OP_DISP_PERIOD, FAST_FRAME_PS))
    case.mark()
    start_tick, end_tick = case.next_crossing()
    row = HOLD_ROW
    case.until(start_tick - 600 - HOLD_ROW_CYCLES * row)
    frame = fast_frame_open(case, at=None)
    frame.held = True
    release = end_tick + COMMIT_MAX + 200
    case.program.append(command(OP_PIX_HOLD, (128 * row + 104) | (release << 32)))
    frame.end = (frame.end[0], frame.end[1] + release)
    case.until(end_tick + 2)
    case.begin_group()
    for vrow in range(row - 4, row + 8):
        case.send(stamp_word(vrow, 31, 0x8000), after_tick=True)
    case.end_group()
    case.until(release)
    fast_frame_close(case)
    case.velocity(x=0)


def table_between_reads(case):
    """A table write of entry 1 while a fast frame reads a band of rows in which every pixel is
    at age 0. A row read across the write shows the old entry up to a word and the new one after it."""
    case.fence()
    case.wait_sweep()
    case.advance()
    case.burst(model.BURST_FILL, 0, 32 * 16, rows=(TABLE_ROW - 8, 16), columns=(0, 32))
    case.table_in_frame = True
    fast_frame_open(case)
    case.until(TABLE_WRITE)
    case.send(table_word(1, TABLE[1] ^ 0xFF))
    fast_frame_close(case)
    case.table_in_frame = False


def case_random(seed):
    rng = random.Random(seed)
    case = start("random_%d" % seed, trail=rng.choice((0, 4, 12)))
    case.burst(model.BURST_RANDOM, rng.getrandbits(32), 4000)
    actions = 0
    while actions < 16:
        saved = copy.deepcopy(case)
        choice = rng.choice(["burst", "burst", "fill", "table", "trail", "advance", "advance",
                             "velocity", "frame", "frame", "reset_disp", "reset_core", "bist"])
        try:
            moving = case.plane.velocity != [0, 0]
            if choice in ("burst", "fill"):
                count = rng.randrange(200, 3000)
                if moving:
                    case.until_free(2 * count + 2100)
                if choice == "burst":
                    case.burst(rng.choice((model.BURST_RANDOM, model.BURST_SPARSE)), rng.getrandbits(32), count)
                else:
                    row = rng.randrange(512)
                    case.burst(model.BURST_FILL, 0, min(count, 512), rows=(row, 16), columns=(rng.randrange(32), 32))
            elif choice == "table":
                index = rng.randrange(16)
                case.send(table_word(index, rng.randrange(256)))
            elif choice == "trail":
                case.fence()
                case.wait_sweep()
                case.send(trail_word(rng.randrange(16)))
            elif choice == "advance":
                for _ in range(rng.choice((1, 1, 2, 3))):
                    case.advance()
            elif choice == "velocity":
                values = (0, 0, 65535, -65535, 40000, -30000)
                case.velocity(x=rng.choice(values), y=rng.choice(values))
            elif choice == "frame":
                if moving:
                    start_tick, end_tick = case.next_crossing()
                    case.until(end_tick + 3000)
                    case.frame()
                else:
                    case.frame(stall=rng.choice((0, 0, 20, 40)))
            elif choice == "reset_disp":
                if moving:
                    continue
                case.frame(wait=False)
                case.reset(RESET_DISP, trigger=TRIGGER_BEAT, argument=rng.randrange(1000, 60000))
                case.ready_wait()
                case.mark()
            elif choice == "reset_core":
                case.reset(RESET_CORE)
                case.ready_wait()
                case.mark()
                case.configure(trail=rng.choice((0, 6, 12)))
            elif choice == "bist":
                if moving:
                    continue
                case.fence()
                case.wait_sweep()
                bist_session(case, [], 0x0000, quick=True, background=rng.randrange(256))
                case.program.append(command(OP_BIST_EXIT, CLEAR_MAX))
                case.plane.memory_test()
                case.ready_wait()
                case.now = None
                case.open = []
                case.tick_base = None
                case.mark()
        except PlanError:
            case = saved
            continue
        actions += 1
    case.velocity(x=0, y=0)
    case.frame()
    case.end()
    return case


SCENARIOS = {
    "workload": case_workload,
    "latency": case_latency,
    "scroll": case_scroll,
    "epochs": case_epochs,
    "trim": case_trim,
    "bist": case_bist,
    "reset_core": case_reset_core,
    "reset_disp": case_reset_disp,
    "reset_both": case_reset_both,
    "standby": case_standby,
    "collide": case_collide,
    "random_1": lambda: case_random(1),
    "random_2": lambda: case_random(2),
    "random_3": lambda: case_random(3),
    "stamp_wait": case_stamp_wait,
    "latency_wait": lambda: case_latency("latency_wait", more=stamp_wait_after_reset),
    "bist_reset": case_bist_reset,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench programs and expected frames")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="write to a scratch folder and compare with the files in --out")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or list(SCENARIOS)
    folder = tempfile.mkdtemp() if args.check else args.out
    os.makedirs(folder, exist_ok=True)
    for name in names:
        case = SCENARIOS[name]()
        program, expect = case.write(folder)
        print("%-12s %6d program words, %7d expected words, %d frames"
              % (case.name, program, expect, len(case.frames)))
    if not args.check:
        return 0
    stale = []
    for name in sorted(os.listdir(folder)):
        fresh = os.path.join(folder, name)
        kept = os.path.join(args.out, name)
        with open(fresh, "rb") as handle:
            wanted = handle.read()
        if not os.path.exists(kept) or open(kept, "rb").read() != wanted:
            stale.append(name)
    shutil.rmtree(folder)
    for name in stale:
        print("stale or missing:", name)
    print("case files %s: %d of %d stale" % ("differ" if stale else "match", len(stale), 2 * len(names)))
    return 1 if stale else 0


# ----------------------------------------------------------------------------
# Standby with one expire sweep (check-standby-sweep)
# ----------------------------------------------------------------------------

def case_standby_sweep():
    """The standby case's set-up, then a window that covers exactly one sweep.

    The window opens before an advance and closes once a second advance,
    held behind that advance's sweep, has been decoded: the second of the
    two dropped words behind it is taken only then. The window lies between
    two commits, and the stream waits behind the held advance as it does
    with advances back to back. The second sweep ends before the frame.
    """
    case = start("standby_sweep")
    case.mark(1000)
    case.burst(model.BURST_FILL, 0, 16384)
    case.program.append(command(OP_IDLE_CHECK, 4000))
    case.velocity(x=65535, y=-65535)
    case.until(case.now[1] + 100)
    case.until_free(SWEEP_MAX)
    case.program.append(command(OP_FIGURE_TIME, 0))
    case.advance()
    case.advance()
    case.fence()
    case.program.append(command(OP_FIGURE_TIME, 1))
    case.wait_sweep()
    case.velocity(x=0, y=0)
    case.frame(fast=True)
    case.end()
    return case


SCENARIOS["standby_sweep"] = case_standby_sweep


if __name__ == "__main__":
    sys.exit(main())
