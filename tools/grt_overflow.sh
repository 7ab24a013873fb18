#!/bin/sh
# ============================================================================
# grt_overflow.sh
# Overflow of each global route in the log of the global-routing stage
# ============================================================================
# grt_overflow.sh LOG
#     One line per global route of LOG (laypnr's log of 5_1_grt): the
#     congestion report that the route names and the tracks over the derated
#     capacity at its end. Exits 1 if a route ends over capacity, if LOG
#     holds no route, or if the stage did not end (no write_db of
#     5_1_grt.odb after the last route).
# grt_overflow.sh --report LOG NAME OUT
#     Copies the congestion report NAME that the route of LOG wrote to OUT.
#     A route that ends inside capacity writes none, while the flow's report
#     folder may still hold an earlier run's, so OUT is then left empty.
# grt_overflow.sh --plant LOG OUT
#     Bad input: a copy of LOG whose first route ends one track over.

set -eu

routes() {
    awk '/^global_route .*-congestion_report_file/ {
             match($0, /-congestion_report_file [^ ]+/)
             path[++routes] = substr($0, RSTART + 24, RLENGTH - 24); over[routes] = 0 }
         /GRT-9010/ && routes { match($0, /by [0-9]+ tracks/); over[routes] = substr($0, RSTART + 3, RLENGTH - 10) }
         /^write_db .*\/5_1_grt\.odb$/ && routes { ended = 1 }
         END { for (route = 1; route <= routes; route++) print path[route], over[route], ended + 0 }' "$1"
}

case ${1:-} in
--report)
    log=$2 name=$3 out=$4
    [ -f "$log" ] || { echo "grt_overflow: $log not found"; exit 1; }
    line=$(routes "$log" | awk -v name="$name" '{ n = split($1, part, "/") } part[n] == name')
    [ -n "$line" ] || { echo "grt_overflow: no route of $log names $name"; exit 1; }
    set -- $line
    if grep -q "^wrote $1 " "$log"; then
        cp "$1" "$out"
    elif [ "$2" -eq 0 ] && [ "$3" -eq 1 ]; then
        : > "$out"
    else
        echo "grt_overflow: the route of $name ended $2 tracks over but $log says no report was written"
        exit 1
    fi
    ;;
--plant)
    log=$2 out=$3
    awk '{ print } /^global_route .*-congestion_report_file/ && !done {
             print "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks."; done = 1 }' \
        "$log" > "$out"
    ;;
*)
    log=${1:?"usage: grt_overflow.sh LOG"}
    [ -f "$log" ] || { echo "grt_overflow: $log not found"; echo "GRT OVERFLOW CHECK FAILED"; exit 1; }
    routes "$log" | awk '
        { n = split($1, part, "/"); name = part[n]; count++
          if (!$3) { printf "route %s: the stage did not end\n", name; bad++; next }
          printf "route %s: %d tracks over\n", name, $2; if ($2 > 0) bad++ }
        END {
          if (!count) { print "grt_overflow: no global route in the log"; bad++ }
          if (bad) { print "GRT OVERFLOW CHECK FAILED"; exit 1 }
          printf "GRT OVERFLOW CHECK PASSED: %d routes inside capacity\n", count }'
    ;;
esac
