#!/bin/sh
# ============================================================================
# glitch_trial.sh
# Layout trials of glitch fixes on a routed level
# ============================================================================
# glitch_trial.sh layout KIND DIR | victims DIR | timing DIR | compare DIR | summary DIR
#                 | overflow LOG | converged REPORT
# KIND is baseline, drivers, spacing, repeaters or both. LEVEL is top or part.
set -u

fail() {
    echo "GLITCH TRIAL FAILED: $*"
    exit 1
}

# Wall time of each step, for the summary
timed() {
    label=$1
    shift
    begin=$(date +%s)
    "$@" || return 1
    echo "$label $(( $(date +%s) - begin ))" >> "$dir/times.txt"
}

session() {
    log=$1
    shift
    env "$@" > "$log" 2>&1 || { tail -10 "$log"; fail "session of $log ended in an error"; }
}

trial() {
    log=$1
    shift
    session "$log" PLATFORM_DIR="$PLATFORM_DIR" TRIAL_KIND="$kind" TRIAL_REPORT="$dir/cells.rpt" \
        TRIAL_LIBS="$LIBS_SLOW" TRIAL_FASTROUTE="${FASTROUTE:-}" "$@" $PNR_RUN flow/glitch_trial.tcl
}

# ----------------------------------------------------------------------------
# Global and detailed route judged from the edit and route sessions
# ----------------------------------------------------------------------------
# Tracks and gcell edges over the adjusted capacity at the end of a
# session's global route, and the overflow that its first pass left
tracks_over() {
    : "${ECO_OVERFLOW:?} ${ROUTE_LOG:?}"
    line=$($ECO_OVERFLOW "$1" | grep " tracks over on ")
    [ -n "$line" ] || fail "no complete incremental global route in $1"
    first=$($ROUTE_LOG first "$1") || fail "no first pass read from $1"
    echo "$line ${first:-0}" | sed -E 's/.*: ([0-9]+) tracks over on ([0-9]+) gcell edges ([0-9]+)$/\1 \2 \3/'
}

# OVERFLOW_BASE gives the figures of the same session with the changed
# nets routed again unchanged, where the start is itself over capacity, and
# the limit then counts from its tracks. A trial whose router gave up a
# net's spacing rule stops as well: the rule stays in the database, and the
# detailed route must keep it where the guides have no room for it.
overflow() {
    : "${OVERFLOW_LIMIT:?}"
    figures=$(tracks_over "$1") || { echo "$figures"; exit 1; }
    set -- $figures "$1"
    tracks=$1
    edges=$2
    first=$3
    log=$4
    if [ -n "${OVERFLOW_BASE:-}" ]; then
        set -- $OVERFLOW_BASE
        echo "global route: $tracks tracks over on $edges gcell edges (first pass $first),\
 against $1 on $2 (first pass $3) with the same nets unchanged"
        limit=$(( $1 + OVERFLOW_LIMIT ))
    else
        echo "global route: $tracks tracks over on $edges gcell edges"
        limit=$OVERFLOW_LIMIT
    fi

    # The router tells of the first 1,000 rules that it gives up.
    given_up=$($ROUTE_LOG dropped "$log") || fail "no count of given-up rules read from $log"
    dropped=${given_up%% *}
    more=${given_up#$dropped}
    [ "$dropped" -eq 0 ] || echo "global route: rule given up on $dropped$more nets"

    if [ "$tracks" -gt "$limit" ]; then
        echo "GLITCH TRIAL STOPPED: the global route ends $tracks tracks over, the limit is $limit"
        exit 1
    fi
    if [ "$dropped" -gt 0 ]; then
        echo "GLITCH TRIAL STOPPED: the global route gave up the rule on $dropped$more nets"
        exit 1
    fi
}

converged() {
    count=$(sed -n 's/^# detailed route: \([0-9]*\) violations$/\1/p' "$1" | tail -1)
    [ -n "$count" ] || fail "no count of detailed route violations in $1"
    if [ "$count" -gt 0 ]; then
        echo "GLITCH TRIAL STOPPED: the detailed route ends with $count violations"
        exit 1
    fi
}

# ----------------------------------------------------------------------------
# Netlist, DEF and corner extractions of a trial's database
# ----------------------------------------------------------------------------
extract() {
    session "$dir/netlist.log" STAGE_ODB="$dir/$name.odb" OUT_NETLIST="$dir/$name.v" \
        $PNR_RUN flow/write_netlist.tcl
    session "$dir/extract.log" EXTRACT_LEFS="$EXTRACT_LEFS" \
        STAGE_DEF="$dir/$name.def" EXTRACT_RULES="$PLATFORM_DIR/rcx_patterns.rules" \
        OUT_SPEF="$dir/parasitics/nominal.spef" $OPENROAD -exit -no_init -threads 4 scripts/extract_def.tcl

    # Sign-off's corner SPEFs are its nominal extraction under a capacitance
    # unit of 1.12 pF (slow) and 0.88 pF (fast), resistance kept.
    python3 scripts/scale_spef.py --factor 1.12 "$dir/parasitics/nominal.spef" \
        "$dir/parasitics/slow_1p08V_125C.spef" > /dev/null || fail "slow SPEF of $dir"
    python3 scripts/scale_spef.py --factor 0.88 "$dir/parasitics/nominal.spef" \
        "$dir/parasitics/fast_1p32V_m40C.spef" > /dev/null || fail "fast SPEF of $dir"
}

layout() {
    : "${PNR_RUN:?} ${OPENROAD:?} ${PLATFORM_DIR:?} ${LEVEL:?} ${START_ODB:?} ${EXTRACT_LEFS:?} ${LIBS_SLOW:?} ${BASELINE:?}"
    kind=$1
    rm -rf "$dir" && mkdir -p "$dir/parasitics"
    : > "$dir/times.txt"

    if [ "$kind" = baseline ]; then
        cp "$START_ODB" "$dir/$name.odb"
        session "$dir/def.log" STAGE_ODB="$dir/$name.odb" STAGE_DEF="$dir/$name.def" $PNR_RUN flow/write_def.tcl
        timed extraction extract || exit 1
        return
    fi

    : "${FASTROUTE:?} ${TOP_LAYER:?}"
    [ -s "$BASELINE/victims.txt" ] || fail "$BASELINE/victims.txt missing: run the baseline first"
    cp "$BASELINE/victims.txt" "$dir/victims.txt"
    timed edit trial "$dir/edit.log" TRIAL_STEP=edit TRIAL_IN="$START_ODB" TRIAL_OUT="$dir/grt.odb" \
        TRIAL_VICTIMS="$dir/victims.txt" TRIAL_NETS="$dir/nets.txt" TRIAL_CHANGED="$dir/changed.txt" \
        TRIAL_LANES="$dir/lanes.txt" TRIAL_ACTED="$dir/acted.txt" TRIAL_FAMILIES="${FAMILIES:-}" \
        TRIAL_SPACING="${SPACING:-}" TRIAL_SPACED="${SPACED:-}" TRIAL_SEGMENT="${SEGMENT:-}" \
        TRIAL_MIN_LENGTH="${MIN_LENGTH:-}" TRIAL_REACH="${REACH:-}" TRIAL_REPEATER="${REPEATER:-}" || exit 1
    grep -h "^#" "$dir/cells.rpt"

    # Where the start itself is over capacity, the same session routes the
    # changed nets of the start again unchanged, and the limit counts from
    # its overflow.
    if [ -n "${REFERENCE_ROUTE:-}" ]; then
        timed reference trial "$dir/reference.log" TRIAL_STEP=reference TRIAL_IN="$START_ODB" \
            TRIAL_CHANGED="$dir/changed.txt" || exit 1
        OVERFLOW_BASE=$(tracks_over "$dir/reference.log") || { echo "$OVERFLOW_BASE"; exit 1; }
        export OVERFLOW_BASE
    fi
    ( overflow "$dir/edit.log" ) > "$dir/overflow.txt"
    status=$?
    cat "$dir/overflow.txt"
    [ $status -eq 0 ] || exit 1
    timed route trial "$dir/route.log" TRIAL_STEP=route TRIAL_IN="$dir/grt.odb" TRIAL_OUT="$dir/$name.odb" \
        TRIAL_DEF="$dir/$name.def" TRIAL_DRC="$dir/drc.rpt" TRIAL_TOP_LAYER="$TOP_LAYER" || exit 1
    grep -h "^# detailed" "$dir/cells.rpt"
    ( converged "$dir/cells.rpt" ) || exit 1
    timed extraction extract || exit 1
}

# ----------------------------------------------------------------------------
# Victims of the baseline
# ----------------------------------------------------------------------------
# Nets over the limit at the fast or the slow corner, with their worst
# aggressor, in the order of the fast corner's report. A net at a port has
# a place of two words.
victims() {
    for corner in fast slow; do
        [ -s "$dir/glitch/glitch_$corner.rpt" ] || fail "$dir/glitch/glitch_$corner.rpt missing"
    done
    awk 'FNR == 1 { rows = 0 }
         /^net / { rows = 1; getline; next }
         rows && NF == 0 { rows = 0 }
         rows && $1 != "skipped," {
             offset = ($3 == "port")
             if ($(3 + offset) + 0 > limit && !seen[$1]++) print $1, $(6 + offset) }' limit="${GLITCH_LIMIT:-0.30}" \
        "$dir/glitch/glitch_fast.rpt" "$dir/glitch/glitch_slow.rpt" > "$dir/victims.txt"
    [ -s "$dir/victims.txt" ] || fail "no victim over the limit in $dir/glitch"
    cut -d' ' -f1 "$dir/victims.txt" > "$dir/nets.txt"
    : > "$dir/changed.txt"
    echo "glitch trial: $(wc -l < "$dir/victims.txt") victims over the limit at the fast or slow corner"
}

# ----------------------------------------------------------------------------
# Timing by the tables, setup at slow and hold at fast, in both modes
# ----------------------------------------------------------------------------
timing() {
    : "${PNR_RUN:?} ${PLATFORM_DIR:?} ${LEVEL:?} ${LIBS_SLOW:?} ${LIBS_FAST:?} ${SDC:?}"
    [ -s "$dir/nets.txt" ] && [ -f "$dir/changed.txt" ] || fail "$dir/nets.txt or changed.txt missing"
    for mode in func shift; do
        for corner in slow fast; do
            spef=$dir/parasitics/$( [ $corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef
            libs=$( [ $corner = slow ] && echo "$LIBS_SLOW" || echo "$LIBS_FAST" )
            session "$dir/timing_$mode.$corner.log" PLATFORM_DIR="$PLATFORM_DIR" TIMING_CORNER=$corner TIMING_MODE=$mode \
                TIMING_LIBS="$libs" TIMING_ODB="$dir/$name.odb" TIMING_SPEF="$spef" \
                TIMING_SDC=$(echo "$SDC" | sed s/MODE/$mode/) TIMING_NETS="$dir/nets.txt" TIMING_CHANGED="$dir/changed.txt" \
                TIMING_REPORT="$dir/timing_$mode.$corner.rpt" $PNR_RUN flow/glitch_trial_timing.tcl
            grep -h "^timing " "$dir/timing_$mode.$corner.log" || fail "no timing line in $dir/timing_$mode.$corner.log"
        done
    done
}

# ----------------------------------------------------------------------------
# Bounds against the baseline
# ----------------------------------------------------------------------------
# The victims that the trial changed, and the other nets that crossed the
# limit either way. A net missing from a report is under a tenth of the
# limit and counts as 0, and a victim cut by repeaters takes its worst part.
compare() {
    : "${BASELINE:?}"
    [ -f "$dir/acted.txt" ] || fail "$dir/acted.txt missing"
    lanes=$dir/lanes.txt
    [ -f "$lanes" ] || lanes=/dev/null
    out=$dir/compare.part
    : > "$out"
    for corner in fast slow; do
        for report in "$BASELINE/glitch/glitch_$corner.rpt" "$dir/glitch/glitch_$corner.rpt"; do
            [ -s "$report" ] || fail "$report missing"
        done
        awk -v limit="${GLITCH_LIMIT:-0.30}" -v corner=$corner -v acted_list="$dir/acted.txt" -v lane_list="$lanes" \
            -v start="$BASELINE/glitch/glitch_$corner.rpt" '
             FNR == 1 { rows = 0 }
             FILENAME == acted_list { acted[$1] = 1; next }
             FILENAME == lane_list { lane[$1] = $2; next }
             /^net / { rows = 1; getline; next }
             rows && NF == 0 { rows = 0 }
             rows && $1 != "skipped," {
                 offset = ($3 == "port")
                 stage = FILENAME == start ? "before" : "after"
                 name = (stage == "after" && $1 in lane) ? lane[$1] : $1
                 if ($(3 + offset) > bound[stage, name] + 0) bound[stage, name] = $(3 + offset)
                 names[name] = 1 }
             END {
                 for (name in names) {
                     before = bound["before", name] + 0
                     after = bound["after", name] + 0
                     if (name in acted) {
                         changed++
                         sum_before += before
                         sum_after += after
                         if (after > limit) still++
                     } else if (before <= limit && after > limit) {
                         rose++
                     } else if (before > limit && after <= limit) {
                         fell++
                     }
                 }
                 if (changed)
                     printf "glitch %s: %d of the %d victims changed still over, mean bound %.3f to %.3f of VDD\n",
                         corner, still, changed, sum_before / changed, sum_after / changed
                 printf "glitch %s: %d other nets went over the limit and %d came under\n", corner, rose, fell }' \
            "$dir/acted.txt" "$lanes" "$BASELINE/glitch/glitch_$corner.rpt" "$dir/glitch/glitch_$corner.rpt" >> "$out"
    done
    mv "$out" "$dir/compare.txt"
    cat "$dir/compare.txt"
}

# ----------------------------------------------------------------------------
# Summary of a trial
# ----------------------------------------------------------------------------
figure() {
    sed -n "s/^glitch $LEVEL $2: $3//p" "$1" | head -1
}

summary() {
    : "${LEVEL:?}"
    out=$dir/summary.part
    : > "$out"
    for corner in fast slow; do
        log=$dir/glitch/glitch_$corner.log
        [ -s "$log" ] || fail "$log missing"
        over=$(figure "$log" $corner "over the limit: " | sed 's/ nets$//')
        worst=$(figure "$log" $corner "worst bound: ")
        alone=$(figure "$log" $corner "over the limit on the SPEF's capacitors alone: " | sed 's/ nets$//')
        seconds=$(figure "$log" $corner "run time: ")
        [ -n "$over" ] && [ -n "$worst" ] && [ -n "$alone" ] || fail "$log holds no count of nets over the limit"
        echo "glitch $corner: $over nets over ($alone on the SPEF's capacitors alone), worst $worst, check $seconds" >> "$out"

        # A victim cut by repeaters counts once, over the limit where any
        # of its parts is.
        if [ -s "$dir/lanes.txt" ]; then
            awk 'NR == FNR { lane[$1] = $2; next }
                 /^net / { rows = 1; getline; next }
                 rows && NF == 0 { rows = 0 }
                 rows && $1 != "skipped," {
                     offset = ($3 == "port")
                     name = ($1 in lane) ? lane[$1] : $1
                     if (!(name in worst) || $(3 + offset) > worst[name]) worst[name] = $(3 + offset) }
                 END { for (name in worst) if (worst[name] > limit) over++
                       printf "glitch %s: %d nets of the start over, each repeated lane counted once\n", corner, over }' \
                limit="${GLITCH_LIMIT:-0.30}" corner=$corner "$dir/lanes.txt" "$dir/glitch/glitch_$corner.rpt" >> "$out"
        fi
    done
    [ -f "$dir/compare.txt" ] && cat "$dir/compare.txt" >> "$out"
    [ -f "$dir/cells.rpt" ] && grep -h "^#" "$dir/cells.rpt" | sed 's/^# //' >> "$out"
    [ -f "$dir/overflow.txt" ] && cat "$dir/overflow.txt" >> "$out"
    for run in func.slow func.fast shift.slow shift.fast; do
        [ -f "$dir/timing_$run.log" ] && grep -h "^timing " "$dir/timing_$run.log" >> "$out"
    done
    [ -s "$dir/times.txt" ] && echo "wall time: $(awk '{ printf "%s%s %d s", (NR > 1 ? ", " : ""), $1, $2 }' "$dir/times.txt")" >> "$out"
    mv "$out" "$dir/summary.txt"
    sed "s|^|$(basename "$dir"): |" "$dir/summary.txt"
}

name=trm_${LEVEL:-}
case ${1:-} in
layout)    dir=$3; layout "$2" ;;
victims)   dir=$2; victims ;;
timing)    dir=$2; timing ;;
compare)   dir=$2; compare ;;
summary)   dir=$2; summary ;;
overflow)  overflow "$2" ;;
converged) converged "$2" ;;
*)         echo "usage: glitch_trial.sh layout KIND DIR | victims DIR | timing DIR | compare DIR | summary DIR | overflow LOG | converged REPORT"; exit 2 ;;
esac
