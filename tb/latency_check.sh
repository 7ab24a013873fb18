#!/usr/bin/env bash
# ============================================================================
# latency_check.sh
# Compares the latency monitor with the testbench figures
# ============================================================================
#
# latency_check.sh LOG COMMAND..: runs COMMAND into LOG, then passes only on
# BENCH PASS with both monitor figures equal to the bench's.
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=0
grep -q "^BENCH PASS" "$log" || { echo "LATENCY CHECK: the run did not pass"; status=1; }
for figure in stamp_latency readout_latency; do
    bench=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log" | tail -1)
    monitor=$(awk -v name="$figure" '$1 == "MONITOR" && $2 == name { print $3 }' "$log" | tail -1)
    if [ -z "$bench" ] || [ -z "$monitor" ]; then
        echo "LATENCY CHECK: $figure missing (bench '$bench', monitor '$monitor')"
        status=1
    elif [ "$bench" != "$monitor" ]; then
        echo "LATENCY CHECK: $figure differs, bench $bench, monitor $monitor"
        status=1
    else
        echo "$figure: bench $bench, monitor $monitor"
    fi
done
exit $status
