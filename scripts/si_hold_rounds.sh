#!/bin/sh
# ============================================================================
# si_hold_rounds.sh
# Rounds of crosstalk-aware hold ECO on one level
# ============================================================================
# si_hold_rounds.sh START_ODB WORK_DIR OUT_ODB
# Each round times the level alone and both levels flat at the fast corner
# in both modes, lists the level's pins under a hold margin of 0.01 ns with
# crosstalk, and gives each a delay cell. It ends when no pin is under it,
# and fails after four rounds. LEVEL is
# part or top; the other level's netlist and fast SPEF join the flat runs.
set -u
start=$1
work=$2
out=$3
: "${PNR:?} ${OPENROAD:?} ${PLATFORM_DIR:?} ${LEVEL:?} ${LEVEL_SDC:?} ${FLAT_SDC:?} ${OTHER_NETLIST:?} ${OTHER_SPEF:?}"
: "${EXTRACT_LEFS:?} ${ECO_LIBS:?} ${ECO_TOP_LAYER:?}"
name=trm_$LEVEL

extract() {
    env EXTRACT_LEFS="$EXTRACT_LEFS" STAGE_DEF=$1/$name.def EXTRACT_RULES=$PLATFORM_DIR/rcx_patterns.rules \
        OUT_SPEF=$1/${name}_nominal.spef $OPENROAD -exit -no_init -threads 4 scripts/extract_def.tcl \
        > $1/extract.log 2>&1 || { tail -5 $1/extract.log; exit 1; }
    python3 scripts/scale_spef.py --factor 0.88 $1/${name}_nominal.spef $1/${name}_fast.spef > /dev/null || exit 1
    env STAGE_ODB=$1/$name.odb OUT_NETLIST=$1/$name.v $PNR -exit -no_init -threads 4 \
        flow/write_netlist.tcl > $1/netlist.log 2>&1 || { tail -5 $1/netlist.log; exit 1; }
}

rm -rf "$work" && mkdir -p "$work/round_0"
cp "$start" "$work/round_0/$name.odb"
env STAGE_ODB=$start STAGE_DEF=$work/round_0/$name.def $PNR -exit -no_init -threads 4 flow/write_def.tcl \
    > $work/round_0/def.log 2>&1 || { tail -5 $work/round_0/def.log; exit 1; }
extract $work/round_0

round=0
while :; do
    dir=$work/round_$round
    : > $dir/endpoints.txt
    if [ $LEVEL = part ]; then
        flat_nets="TOP_NETLIST=$OTHER_NETLIST TOP_SPEF=$OTHER_SPEF PART_NETLIST=$dir/$name.v PART_SPEF=$dir/${name}_fast.spef"
    else
        flat_nets="TOP_NETLIST=$dir/$name.v TOP_SPEF=$dir/${name}_fast.spef PART_NETLIST=$OTHER_NETLIST PART_SPEF=$OTHER_SPEF"
    fi
    for mode in func shift; do
        env PLATFORM_DIR=$PLATFORM_DIR SI_LEVEL=$LEVEL SI_MODE=$mode SI_CORNER=fast REPORT=$dir/$LEVEL.$mode.rpt \
            SI_ENDPOINTS=$dir/$LEVEL.$mode.txt SI_ENDPOINT_MARGIN=0.01 STAGE_ODB=$dir/$name.odb SPEF=$dir/${name}_fast.spef \
            SDC=$(echo $LEVEL_SDC | sed s/MODE/$mode/) PART_LIB=${PART_LIB:-} \
            $PNR -exit -no_init -threads 4 tools/si_timing.tcl > $dir/$LEVEL.$mode.log 2>&1
        grep -h "^si " $dir/$LEVEL.$mode.log || { tail -5 $dir/$LEVEL.$mode.log; exit 1; }
        test -f $dir/$LEVEL.$mode.txt || { echo "si_hold_rounds: no endpoint list of $LEVEL $mode"; exit 1; }
        env PLATFORM_DIR=$PLATFORM_DIR SI_LEVEL=flat SI_MODE=$mode SI_CORNER=fast REPORT=$dir/flat.$mode.rpt \
            SI_ENDPOINTS=$dir/flat.$mode.txt SI_ENDPOINT_MARGIN=0.01 $flat_nets FLAT_SDC=$(echo $FLAT_SDC | sed s/MODE/$mode/) \
            $PNR -exit -no_init -threads 4 tools/si_timing.tcl > $dir/flat.$mode.log 2>&1
        grep -h "^si " $dir/flat.$mode.log || { tail -5 $dir/flat.$mode.log; exit 1; }
        test -f $dir/flat.$mode.txt || { echo "si_hold_rounds: no endpoint list of flat $mode"; exit 1; }
        cat $dir/$LEVEL.$mode.txt >> $dir/endpoints.txt
        # Flat endpoints of this level: inside a partition the master's pins,
        # at the top those outside the partitions
        if [ $LEVEL = part ]; then
            sed -n 's#^u_part[0-9]/##p' $dir/flat.$mode.txt >> $dir/endpoints.txt
        else
            grep -v '^u_part[0-9]/' $dir/flat.$mode.txt >> $dir/endpoints.txt
        fi
    done
    count=$(awk '{ print $1 }' $dir/endpoints.txt | sort -u | wc -l)
    echo "si_hold_rounds: round $round, $count pins of $name under 0.01 ns of hold with crosstalk"
    if [ "$count" -eq 0 ]; then
        break
    fi
    round=$((round + 1))
    if [ $round -gt 4 ]; then
        echo "si_hold_rounds: pins still under the margin after four rounds"
        exit 1
    fi
    next=$work/round_$round
    mkdir -p $next
    env PLATFORM_DIR=$PLATFORM_DIR ECO_IN=$dir/$name.odb ENDPOINTS=$dir/endpoints.txt ECO_ROUND=$round \
        ECO_OUT=$next/$name.odb ECO_DEF=$next/$name.def ECO_REPORT=$next/cells.rpt ECO_LIBS="$ECO_LIBS" \
        ECO_TOP_LAYER=$ECO_TOP_LAYER ECO_FASTROUTE=${ECO_FASTROUTE:-} \
        $PNR -exit -no_init -threads 4 flow/si_hold_eco.tcl > $next/eco.log 2>&1 \
        || { tail -10 $next/eco.log; exit 1; }
    grep -h "^#" $next/cells.rpt | grep -v "no room"
    echo "# $(grep -c "no room" $next/cells.rpt) pins behind hold cells without room to grow"
    extract $next
done

cp $work/round_$round/$name.odb "$out"
cat $work/round_*/cells.rpt 2>/dev/null | grep -v "^#" > $work/cells.txt
echo "si_hold_rounds: $(grep -vc resized $work/cells.txt) delay cells added and $(grep -c resized $work/cells.txt) hold cells resized in $round rounds"
