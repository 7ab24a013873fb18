#!/bin/sh
# ============================================================================
# route_log.sh
# Figures of the router's global-route messages in a log
# ============================================================================
# route_log.sh first LOG          overflow left by the last incremental
#                                 route's first pass (GRT-0752), 0 if none
# route_log.sh dropped LOG        nets whose non-default rule the global
#                                 route gave up (GRT-0273), with " or more"
#                                 once the message limit is reached
# route_log.sh plant LOG OUT N    LOG with N given-up rules after its last
#                                 overflow line (GRT-9010), for bad inputs

set -eu
[ $# -ge 2 ] && [ -f "$2" ] || { echo "route_log: usage: route_log.sh first|dropped|plant LOG [OUT N]"; exit 1; }

case $1 in
first)
    first=$(sed -n 's/.*GRT-0752\] Incremental routing of [0-9]* nets left an overflow of \([0-9]*\)\..*/\1/p' "$2" | tail -1)
    echo "${first:-0}"
    ;;
dropped)
    dropped=$(grep -c "GRT-0273\] Disabled NDR" "$2" || true)
    more=$(grep -q "GRT-0273\] message limit" "$2" && echo " or more" || true)
    echo "$dropped$more"
    ;;
plant)
    [ $# -eq 4 ] || { echo "route_log: plant needs LOG OUT N"; exit 1; }
    grep -q "GRT-9010" "$2" || { echo "route_log: $2 holds no overflow line"; exit 1; }
    awk -v count="$4" '{ print } /GRT-9010/ && !done { for (net = 1; net <= count; net++) \
        print "[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: _0000" net "_"; done = 1 }' "$2" > "$3"
    ;;
*)
    echo "route_log: unknown command $1"; exit 1
    ;;
esac
