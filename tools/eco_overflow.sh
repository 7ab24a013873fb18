#!/bin/sh
# ============================================================================
# eco_overflow.sh
# Overflow of the incremental global routes of ECO rounds
# ============================================================================
# eco_overflow.sh LOG..
#     One line per ECO log (laypnr's log of flow/si_hold_eco.tcl): the
#     tracks over the capacity at the end of its incremental global route.
#     Exits 1 if a route ends over capacity, or if a log holds no complete
#     incremental route (a start and an end).

set -eu
[ $# -gt 0 ] || { echo "usage: eco_overflow.sh LOG.."; exit 1; }
bad=0
for log in "$@"; do
    if [ ! -f "$log" ]; then
        echo "eco_overflow: $log not found"; bad=1; continue
    fi
    routes=$(grep -c "global_route: wall" "$log" || true)
    if [ "$routes" -lt 2 ]; then
        echo "eco_overflow: $log holds no complete incremental global route"; bad=1; continue
    fi
    over=$(awk '/GRT-9010/ { match($0, /by [0-9]+ tracks/); over = substr($0, RSTART + 3, RLENGTH - 10) }
                END { print over + 0 }' "$log")
    edges=$(awk '/GRT-9010/ { edges = $3 } END { print edges + 0 }' "$log")
    echo "$log: $over tracks over on $edges gcell edges"
    [ "$over" -eq 0 ] || bad=1
done
if [ $bad -ne 0 ]; then
    echo "ECO OVERFLOW CHECK FAILED"
    exit 1
fi
echo "ECO OVERFLOW CHECK PASSED"
