#!/bin/sh
# ============================================================================
# study_run.sh
# Keeps one top run's reports, congestion figures and timing
# ============================================================================
#
# PNR_SCRIPT_RUN=COMMAND tools/study_run.sh NAME [PART_VIEW_DIR]
#
# Run from the project's root after a top run has reached global routing,
# with PNR_SCRIPT_RUN holding the router's command for a script of our own,
# as tools/tools.mk defines it.

set -e
name=$1
views=${2:-$PWD/build/trm_part_eco/views}
work=${STUDY_WORK:-$PWD/build/trm_top_1_2_flow}
results=$work/results/ihp-sg13g2/trm_top/base
out=$PWD/build/study/$name
kit=$PWD/build/kit/ihp-sg13g2
pnr=${PNR_SCRIPT_RUN:?"PNR_SCRIPT_RUN must hold the router's command"}

mkdir -p "$out"
cp "$work"/logs/ihp-sg13g2/trm_top/base/[1-4]_*.log "$work"/logs/ihp-sg13g2/trm_top/base/5_1_*.log "$out"/
for report in "$work"/reports/ihp-sg13g2/trm_top/base/*.rpt; do
    case $(basename "$report") in congestion*) ;; *) cp "$report" "$out"/ ;; esac
done

# Congestion reports that this global route wrote, and the overflow of each
# route, read from the log. A route that ends inside capacity writes no
# report, while the flow's folder still holds an earlier run's, so such a
# route gets an empty one.
grep -o 'wrote [^ ]*/congestion[^ ]*\.rpt' "$out/5_1_grt.log" | cut -c7- | while read -r report; do
    cp "$report" "$out"/
done
awk '/^global_route .*-congestion_report_file/ {
         match($0, /-congestion_report_file [^ ]+/)
         count = split(substr($0, RSTART + 24, RLENGTH - 24), path, "/")
         report[++routes] = path[count]; over[routes] = 0 }
     /GRT-9010/ && routes { match($0, /by [0-9]+ tracks/); over[routes] = substr($0, RSTART + 3, RLENGTH - 10) }
     END { for (route = 1; route <= routes; route++) print report[route], over[route] }' \
    "$out/5_1_grt.log" > "$out/overflow.txt"
while read -r report tracks; do
    if [ "$tracks" -eq 0 ]; then : > "$out/$report"; fi
done < "$out/overflow.txt"
cp "$results/route.guide" "$out"/
cp flow/trm_top_1_2/*.tcl flow/trm_top_1_2/config.mk "$out"/ 2>/dev/null || true
mkdir -p "$out/scripts" && mv "$out"/*.tcl "$out"/config.mk "$out/scripts"/

# Global-routed database as DEF
STAGE_ODB=$results/5_1_grt.odb STAGE_DEF=$out/5_1_grt.def $pnr flow/write_def.tcl > "$out/write_def.log" 2>&1

# Demand of the ingress column by net class
adjust=$(awk '$1 == "set_global_routing_layer_adjustment" && $2 ~ /^(Metal2|Metal4|TopMetal1)$/ { share[$2] = $3 }
              $1 == "set_global_routing_region_adjustment" && $2 == "$ingress" { share[$4] = $6 }
              END { for (layer in share) printf " --adjust %s=%s", layer, share[layer] }' flow/trm_top_1_2/fastroute.tcl)
python3 flow/trm_top_1_2/net_classes.py --def "$out/5_1_grt.def" --guide "$out/route.guide" \
    --lef "$kit/lef/sg13g2_stdcell.lef" --lef "$views/trm_part.lef" $adjust \
    --title "run $name: make top-grt, vertical demand of the ingress column by net class" \
    --csv "$out/net_classes.csv" --svg "$out/net_classes.svg" > "$out/net_classes.txt"
convert "$out/net_classes.svg" "$out/net_classes.png"

# Overflowing gcell edges over the floorplan
QT_QPA_PLATFORM=offscreen klayout -zz -r flow/congestion_image.py \
    -rd report="$out/congestion.rpt" -rd floorplan="$out/5_1_grt.def" \
    -rd image="$out/congestion.png" > "$out/congestion_image.log" 2>&1

# Placement with ideal clocks, and the global route with built trees
for stage in "3_6_place_repair_timing placement" "5_1_grt global_route"; do
    set -- $stage
    for corner in slow fast; do
        CORNER=$corner PLATFORM_DIR=$kit PART_VIEW_DIR=$views STAGE_ODB=$results/$1.odb \
        STAGE_SDC=constraints/trm_top_func.sdc STAGE_NAME=$1 PARASITICS=$2 REPORT=$out/timing_$1_$corner.rpt \
            $pnr flow/trm_top_1_2/study_timing.tcl > "$out/timing_$1_$corner.log" 2>&1
        grep -h "^study" "$out/timing_$1_$corner.log"
    done
done

# Overflow of each global route, and by layer at the first
awk '{ printf "overflow %s: %d tracks\n", $1, $2 }' "$out/overflow.txt"
awk '$1 ~ /^(Metal[1-5]|TopMetal1)$/ && $4 ~ /%$/ && !seen[$1]++ { printf "%s %s\n", $1, $NF }' "$out/5_1_grt.log"
head -3 "$out/net_classes.txt"
