#!/bin/sh
# ============================================================================
# glitch_trial.sh
# Layout trials of glitch fixes on the routed top
# ============================================================================
# glitch_trial.sh layout KIND DIR | victims DIR | timing DIR | overflow LOG | summary DIR
# KIND is baseline, drivers, repeaters or both.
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

# ----------------------------------------------------------------------------
# Global route judged from the edit session's log
# ----------------------------------------------------------------------------
overflow() {
    : "${ECO_OVERFLOW:?} ${OVERFLOW_LIMIT:?}"
    line=$($ECO_OVERFLOW "$1" | grep " tracks over on ")
    [ -n "$line" ] || fail "no complete incremental global route in $1"
    tracks=$(echo "$line" | sed -E 's/.*: ([0-9]+) tracks over on ([0-9]+) gcell edges$/\1/')
    edges=$(echo "$line" | sed -E 's/.*: ([0-9]+) tracks over on ([0-9]+) gcell edges$/\2/')
    echo "global route: $tracks tracks over on $edges gcell edges"
    if [ "$tracks" -gt "$OVERFLOW_LIMIT" ]; then
        echo "GLITCH TRIAL STOPPED: the global route ends $tracks tracks over, the limit is $OVERFLOW_LIMIT"
        exit 1
    fi
}

# ----------------------------------------------------------------------------
# Netlist, DEF and corner extractions of a trial's database
# ----------------------------------------------------------------------------
extract() {
    session "$dir/netlist.log" STAGE_ODB="$dir/trm_top.odb" OUT_NETLIST="$dir/trm_top.v" \
        $PNR_RUN flow/write_netlist.tcl
    session "$dir/extract.log" EXTRACT_LEFS="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $PART_VIEWS/trm_part.lef" \
        STAGE_DEF="$dir/trm_top.def" EXTRACT_RULES="$PLATFORM_DIR/rcx_patterns.rules" \
        OUT_SPEF="$dir/parasitics/nominal.spef" $OPENROAD -exit -no_init -threads 4 scripts/extract_def.tcl

    # Sign-off's corner SPEFs are its nominal extraction under a capacitance
    # unit of 1.12 pF (slow) and 0.88 pF (fast), resistance kept.
    python3 scripts/scale_spef.py --factor 1.12 "$dir/parasitics/nominal.spef" \
        "$dir/parasitics/slow_1p08V_125C.spef" > /dev/null || fail "slow SPEF of $dir"
    python3 scripts/scale_spef.py --factor 0.88 "$dir/parasitics/nominal.spef" \
        "$dir/parasitics/fast_1p32V_m40C.spef" > /dev/null || fail "fast SPEF of $dir"
}

layout() {
    : "${PNR_RUN:?} ${OPENROAD:?} ${PLATFORM_DIR:?} ${START_ODB:?} ${PART_VIEWS:?} ${BASELINE:?}"
    kind=$1
    rm -rf "$dir" && mkdir -p "$dir/parasitics"
    : > "$dir/times.txt"

    if [ "$kind" = baseline ]; then
        cp "$START_ODB" "$dir/trm_top.odb"
        session "$dir/def.log" STAGE_ODB="$dir/trm_top.odb" STAGE_DEF="$dir/trm_top.def" $PNR_RUN flow/write_def.tcl
        timed extraction extract || exit 1
        return
    fi

    : "${FASTROUTE:?} ${SEGMENT:?} ${MIN_LENGTH:?} ${REACH:?} ${REPEATER:?}"
    [ -s "$BASELINE/victims.txt" ] || fail "$BASELINE/victims.txt missing: run the baseline first"
    cp "$BASELINE/victims.txt" "$dir/victims.txt"
    common="PLATFORM_DIR=$PLATFORM_DIR TRIAL_KIND=$kind TRIAL_REPORT=$dir/cells.rpt TRIAL_PART_LIB=$PART_VIEWS/trm_part_slow.lib"
    timed edit session "$dir/edit.log" $common TRIAL_STEP=edit TRIAL_IN="$START_ODB" TRIAL_OUT="$dir/grt.odb" \
        TRIAL_VICTIMS="$dir/victims.txt" TRIAL_NETS="$dir/nets.txt" TRIAL_CHANGED="$dir/changed.txt" TRIAL_LANES="$dir/lanes.txt" TRIAL_FASTROUTE="$FASTROUTE" \
        TRIAL_SEGMENT="$SEGMENT" TRIAL_MIN_LENGTH="$MIN_LENGTH" TRIAL_REACH="$REACH" TRIAL_REPEATER="$REPEATER" \
        $PNR_RUN flow/glitch_trial.tcl || exit 1
    grep -h "^#" "$dir/cells.rpt"
    ( overflow "$dir/edit.log" ) > "$dir/overflow.txt"
    status=$?
    cat "$dir/overflow.txt"
    [ $status -eq 0 ] || exit 1
    timed route session "$dir/route.log" $common TRIAL_STEP=route TRIAL_IN="$dir/grt.odb" TRIAL_OUT="$dir/trm_top.odb" \
        TRIAL_DEF="$dir/trm_top.def" TRIAL_DRC="$dir/drc.rpt" TRIAL_TOP_LAYER=TopMetal1 \
        $PNR_RUN flow/glitch_trial.tcl || exit 1
    grep -h "^# detailed" "$dir/cells.rpt"
    timed extraction extract || exit 1
}

# ----------------------------------------------------------------------------
# Victims of the baseline
# ----------------------------------------------------------------------------
# Nets over the limit at the fast or the slow corner, with their worst
# aggressor, in the order of the fast corner's report
victims() {
    for corner in fast slow; do
        [ -s "$dir/glitch/glitch_$corner.rpt" ] || fail "$dir/glitch/glitch_$corner.rpt missing"
    done
    awk 'FNR == 1 { rows = 0 }
         /^net / { rows = 1; getline; next }
         rows && NF == 0 { rows = 0 }
         rows && $3 + 0 > limit && !seen[$1]++ { print $1, $6 }' limit="${GLITCH_LIMIT:-0.30}" \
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
    : "${PNR_RUN:?} ${PLATFORM_DIR:?} ${PART_VIEWS:?} ${SDC:?}"
    [ -s "$dir/nets.txt" ] && [ -f "$dir/changed.txt" ] || fail "$dir/nets.txt or changed.txt missing"
    for mode in func shift; do
        for corner in slow fast; do
            spef=$dir/parasitics/$( [ $corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef
            session "$dir/timing_$mode.$corner.log" PLATFORM_DIR="$PLATFORM_DIR" TIMING_CORNER=$corner TIMING_MODE=$mode \
                TIMING_PART_LIB="$PART_VIEWS/trm_part_$corner.lib" TIMING_ODB="$dir/trm_top.odb" TIMING_SPEF="$spef" \
                TIMING_SDC=$(echo "$SDC" | sed s/MODE/$mode/) TIMING_NETS="$dir/nets.txt" TIMING_CHANGED="$dir/changed.txt" \
                TIMING_REPORT="$dir/timing_$mode.$corner.rpt" $PNR_RUN flow/glitch_trial_timing.tcl
            grep -h "^timing " "$dir/timing_$mode.$corner.log" || fail "no timing line in $dir/timing_$mode.$corner.log"
        done
    done
}

# ----------------------------------------------------------------------------
# Summary of a trial
# ----------------------------------------------------------------------------
figure() {
    sed -n "s/^glitch top $2: $3//p" "$1" | head -1
}

summary() {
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
                     name = ($1 in lane) ? lane[$1] : $1
                     if (!(name in worst) || $3 > worst[name]) worst[name] = $3 }
                 END { for (name in worst) if (worst[name] > limit) over++
                       printf "glitch %s: %d nets of the start over, each repeated lane counted once\n", corner, over }' \
                limit="${GLITCH_LIMIT:-0.30}" corner=$corner "$dir/lanes.txt" "$dir/glitch/glitch_$corner.rpt" >> "$out"
        fi
    done
    [ -f "$dir/cells.rpt" ] && grep -h "^#" "$dir/cells.rpt" | sed 's/^# //' >> "$out"
    [ -f "$dir/overflow.txt" ] && cat "$dir/overflow.txt" >> "$out"
    for run in func.slow func.fast shift.slow shift.fast; do
        [ -f "$dir/timing_$run.log" ] && grep -h "^timing " "$dir/timing_$run.log" >> "$out"
    done
    [ -s "$dir/times.txt" ] && echo "wall time: $(awk '{ printf "%s%s %d s", (NR > 1 ? ", " : ""), $1, $2 }' "$dir/times.txt")" >> "$out"
    mv "$out" "$dir/summary.txt"
    sed "s|^|$(basename "$dir"): |" "$dir/summary.txt"
}

case ${1:-} in
layout)   dir=$3; layout "$2" ;;
victims)  dir=$2; victims ;;
timing)   dir=$2; timing ;;
overflow) overflow "$2" ;;
summary)  dir=$2; summary ;;
*)        echo "usage: glitch_trial.sh layout KIND DIR | victims DIR | timing DIR | overflow LOG | summary DIR"; exit 2 ;;
esac
