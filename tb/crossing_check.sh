#!/usr/bin/env bash
# ============================================================================
# crossing_check.sh
# Verdict of a run with the FIFO crossing monitor
# ============================================================================
#
# crossing_check.sh [--least FIGURE COUNT].. LOG [COMMAND..]: runs COMMAND
# into LOG when given, then passes only on BENCH PASS with the monitor's
# summary present, some beats loaded and no crossing failure. A run with the
# link lag must say so, and a run with the notice split must show its
# summary and no failure of its own. Each --least needs the MONITOR figure
# to be at least COUNT.
set -uo pipefail

least=()
while [ "${1:-}" = "--least" ]; do
    least+=("$2" "$3")
    shift 3
done
log=$1
shift
if [ $# -gt 0 ]; then
    mkdir -p "$(dirname "$log")"
    "$@" > "$log" 2>&1
    command_line="$*"
else
    command_line=""
fi
[ -f "$log" ] || { echo "CROSSING CHECK: $log missing"; exit 1; }

figure() {
    awk -v name="$1" '$1 == "MONITOR" && $2 == name { print $3 }' "$log" | tail -1
}

status=0
grep "^CROSSING FAIL" "$log" | head -20
grep "^NOTICE FAIL" "$log" | head -10
grep "^BENCH FAIL" "$log" | head -5
errors=$(figure crossing_errors)
loads=$(figure crossing_loads)
if [ -z "$errors" ] || [ -z "$loads" ]; then
    echo "CROSSING CHECK: monitor summary missing (errors '$errors', loads '$loads')"
    status=1
elif [ "$errors" -ne 0 ]; then
    echo "CROSSING CHECK: $errors crossing failures"
    status=1
elif [ "$loads" -le 0 ]; then
    echo "CROSSING CHECK: no beat loaded"
    status=1
fi
case "$command_line" in
    *trm_link_lag.sv*)
        [ "$(figure link_lag)" = "1" ] || { echo "CROSSING CHECK: link lag not applied"; status=1; } ;;
esac
case "$command_line" in
    *trm_notice_split.sv*) notice=1 ;;
    *) notice=$(figure notice_split) ;;
esac
if [ "$notice" = "1" ]; then
    notice_errors=$(figure notice_errors)
    if [ "$(figure notice_split)" != "1" ] || [ -z "$notice_errors" ]; then
        echo "CROSSING CHECK: notice split summary missing"
        status=1
    elif [ "$notice_errors" -ne 0 ]; then
        echo "CROSSING CHECK: $notice_errors link_up changes between edges"
        status=1
    fi
fi
for ((index = 0; index < ${#least[@]}; index += 2)); do
    name=${least[index]}
    value=$(figure "$name")
    if [ -z "$value" ] || [ "$value" -lt "${least[index + 1]}" ]; then
        echo "CROSSING CHECK: $name is '$value', at least ${least[index + 1]} needed"
        status=1
    fi
done
grep -q "^BENCH PASS" "$log" || { echo "CROSSING CHECK: the run did not pass"; status=1; }
echo "$(basename "$log" .log): $loads beats loaded, $errors crossing failures, core resets $(figure crossing_core_resets), display resets $(figure crossing_display_resets), loads in core reset windows $(figure crossing_window_loads)"
exit $status
