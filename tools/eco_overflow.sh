#!/bin/sh
# ============================================================================
# eco_overflow.sh
# Overflow of the incremental global routes of ECO rounds
# ============================================================================
# eco_overflow.sh LOG..
#     One line per ECO log (laypnr's log of an ECO script that runs
#     global_route -start_incremental, -end_incremental and then
#     detailed_route): the tracks over the capacity at the end of its
#     incremental global route. Exits 1 if a route ends over capacity, or
#     if a log holds no complete incremental route.
#
#     The route is complete when detailed routing has started (DRT-0194),
#     which each script does only once global_route -end_incremental has
#     returned. Its overflow is the last GRT-9010 line before that start;
#     a route inside capacity prints none. laypnr's resource line
#     (LPN-0001) marks no end: it is left out for a step of less than about
#     0.1 s, as the short incremental routes of later rounds can be.

set -eu
[ $# -gt 0 ] || { echo "usage: eco_overflow.sh LOG.."; exit 1; }
bad=0
for log in "$@"; do
    if [ ! -f "$log" ]; then
        echo "eco_overflow: $log not found"; bad=1; continue
    fi
    if ! grep -q "^\[INFO DRT-0194\] Start detail routing" "$log"; then
        echo "eco_overflow: $log holds no complete incremental global route (no detailed routing after it)"
        bad=1; continue
    fi
    result=$(awk '/^\[INFO DRT-0194\] Start detail routing/ { exit }
                  /GRT-9010/ { edges = $3; match($0, /by [0-9]+ tracks/); over = substr($0, RSTART + 3, RLENGTH - 10) }
                  END { print over + 0, edges + 0 }' "$log")
    over=${result% *}
    edges=${result#* }
    echo "$log: $over tracks over on $edges gcell edges"
    [ "$over" -eq 0 ] || bad=1
done
if [ $bad -ne 0 ]; then
    echo "ECO OVERFLOW CHECK FAILED"
    exit 1
fi
echo "ECO OVERFLOW CHECK PASSED"
