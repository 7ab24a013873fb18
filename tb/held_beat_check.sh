#!/usr/bin/env bash
# ============================================================================
# held_beat_check.sh
# Verdict of a run of the held beat case
# ============================================================================
#
# held_beat_check.sh LOG PROGRAM [COMMAND..]: runs COMMAND into LOG when
# given, then passes only on BENCH PASS with trm_held_beat.sv's summary
# present, no failure of it, and every planned hold of PROGRAM (one
# OP_PIX_HOLD word each) run as a whole round. A run at REORDER_DEPTH 2
# must say so.
set -uo pipefail

log=$1
program=$2
shift 2
if [ $# -gt 0 ]; then
    mkdir -p "$(dirname "$log")"
    "$@" > "$log" 2>&1
    command_line="$*"
else
    command_line=""
fi
[ -f "$log" ] || { echo "HELD BEAT CHECK: $log missing"; exit 1; }
[ -f "$program" ] || { echo "HELD BEAT CHECK: $program missing"; exit 1; }

figure() {
    awk -v name="$1" '$1 == "MONITOR" && $2 == name { print $3 }' "$log" | tail -1
}

status=0
grep "^HELD BEAT FAIL" "$log" | head -20
grep "^BENCH FAIL" "$log" | head -5

# OP_PIX_HOLD is command 1a in the top byte of a program word
planned=$(grep -c '^1a' "$program")
rounds=$(figure held_beat_rounds)
taken=$(figure held_beat_taken)
frames=$(figure held_beat_frames)
errors=$(figure held_beat_errors)
if [ -z "$rounds" ] || [ -z "$taken" ] || [ -z "$frames" ] || [ -z "$errors" ]; then
    echo "HELD BEAT CHECK: summary missing (rounds '$rounds', taken '$taken', frames '$frames', errors '$errors')"
    status=1
else
    [ "$errors" -eq 0 ] || { echo "HELD BEAT CHECK: $errors failures"; status=1; }
    [ "$planned" -gt 0 ] || { echo "HELD BEAT CHECK: no hold planned in $program"; status=1; }
    if [ "$rounds" -ne "$planned" ] || [ "$taken" -ne "$planned" ] || [ "$frames" -ne "$planned" ]; then
        echo "HELD BEAT CHECK: $planned holds planned, $taken held beats taken, $frames frames whole, $rounds rounds ended"
        status=1
    fi
fi
case "$command_line" in
    *trm_reorder_depth_2.sv*)
        [ "$(figure reorder_depth)" = "2" ] || { echo "HELD BEAT CHECK: REORDER_DEPTH 2 not applied"; status=1; } ;;
esac
grep -q "^BENCH PASS" "$log" || { echo "HELD BEAT CHECK: the run did not pass"; status=1; }
echo "$(basename "$log" .log): $rounds of $planned rounds, held beats taken $taken, frames whole $frames," \
     "core reset $(figure held_beat_reset_smallest_ns) to $(figure held_beat_reset_largest_ns) ns after the hold," \
     "request taken $(figure held_beat_accept_clocks) display clocks after the reset, $errors failures"
exit $status
