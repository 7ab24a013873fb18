#!/usr/bin/env bash
# ============================================================================
# signoff_steps_fails.sh
# Bad inputs of the verdict of `make signoff` (scripts/signoff_steps.py)
# ============================================================================
# signoff_steps_fails.sh WORK_DIR
# Writes a steps folder whose only failed steps are the misses of
# signoff/pending, with log lines in the form their checks print and the
# listed figures, beside a copy of signoff/pending: it must pass, and its
# last line must say that the run is open and the design not signed off.
# A folder in which every step passed, beside a pending list without the
# project's rows, must pass as signed off. Each copy of the first with one
# fault must fail with its message.
set -euo pipefail

work=$1
steps_check="python3 scripts/signoff_steps.py"

# $(good DIR): a steps folder with the four misses that must pass
good() {
    local dir=$1
    rm -rf "$dir" && mkdir -p "$dir/top_1_3" "$dir/top_1_6"
    cp signoff/pending "$dir/pending"
    printf '%s\n' "part14-signoff passed 2300 s" "part14-depth FAILED 20 s" "part14-scan passed 60 s" \
        > "$dir/results"
    printf '%s\n' "top-layout passed 91 s" "top-spef passed 19 s" > "$dir/top_1_3/results"
    printf '%s\n' "top-signoff passed 2400 s" "part14-eco-overflow FAILED 3 s" "top-glitch FAILED 300 s" \
        "part-glitch FAILED 900 s" "si-timing passed 400 s" > "$dir/top_1_6/results"
    printf '%s\n' "SIGNOFF PASS  part-28" > "$dir/part14-signoff.log"
    printf '%s\n' "SIGNOFF PASS  top-44" > "$dir/top_1_6/top-signoff.log"
    printf '%s\n' "chain ends by levels: 1: 900, 2: 300, 3: 20, 4: 6, 5: 2" \
        "BUFFER DEPTH FAILED: 2 chain ends from 2 sources above 4 levels, deepest 5 on n1 from hold1" \
        > "$dir/part14-depth.log"
    printf '%s\n' "r0/eco.log: 33 tracks over on 33 gcell edges" "r1/eco.log: 0 tracks over on 0 gcell edges" \
        "r2/eco.log: 0 tracks over on 0 gcell edges" "ECO OVERFLOW CHECK FAILED" > "$dir/top_1_6/part14-eco-overflow.log"
    printf '%s\n' "GLITCH CHECK FAILED: 450 nets over the limit, worst n1 1.200 of VDD" \
        "GLITCH CHECK FAILED: 460 nets over the limit, worst n1 1.220 of VDD" \
        "GLITCH CHECK FAILED: 462 nets over the limit, worst n2 1.236 of VDD" > "$dir/top_1_6/top-glitch.log"
    printf '%s\n' "GLITCH CHECK FAILED: 4,726 nets over the limit, worst n3 1.090 of VDD" \
        "GLITCH CHECK FAILED: 4,732 nets over the limit, worst n3 1.100 of VDD" \
        "GLITCH CHECK FAILED: 4,546 nets over the limit, worst n4 1.104 of VDD" > "$dir/top_1_6/part-glitch.log"
}

run() {
    local dir=$1
    $steps_check --pending "$dir/pending" --steps "$dir" --results results top_1_3/results top_1_6/results \
        --verdict "$dir/part14-signoff.log" "$dir/top_1_6/top-signoff.log"
}

# $(expect_pass NAME LAST_LINE): the folder NAME must pass with LAST_LINE
expect_pass() {
    local name=$1 last=$2
    run "$work/$name" > "$work/$name.log" || { cat "$work/$name.log"; echo "the $name steps folder failed"; exit 1; }
    if ! tail -1 "$work/$name.log" | grep -qF -- "$last"; then
        cat "$work/$name.log"; echo "the $name steps folder passed without '$last'"; exit 1
    fi
    echo "passes as it must: $(tail -1 "$work/$name.log")"
}

mkdir -p "$work"
good "$work/good"
expect_pass good "SIGN-OFF STEPS OPEN (not signed off)"

# Every step passed and no project row stands: signed off
good "$work/met"
sed -i 's/ FAILED / passed /' "$work/met/results" "$work/met/top_1_6/results"
sed -i '/^[^#: ]\+ /d' "$work/met/pending"
expect_pass met "SIGN-OFF STEPS PASSED (signed off)"

# $(fault NAME MESSAGE EDIT): a copy of the good folder, edited, must fail
fault() {
    local name=$1 message=$2 edit=$3
    local dir=$work/$name
    good "$dir"
    (cd "$dir" && eval "$edit")
    scripts/expect_fail.sh "$message" run "$dir"
}
export -f run
export steps_check

fault unlisted "top_1_6/si-timing FAILED and has no row in" \
    "sed -i 's/^si-timing passed/si-timing FAILED/' top_1_6/results"
fault row_removed "top_1_6/top-glitch FAILED and has no row in" \
    "sed -i '/^top-glitch /d' pending"
fault passing "pending row part14-depth: steps/part14-depth passed" \
    "sed -i 's/^part14-depth FAILED/part14-depth passed/' results"
fault worse "top_1_6/top-glitch: glitch_nets (nets over the bound, worst corner) 463, listed 462" \
    "sed -i 's/: 462 nets/: 463 nets/' top_1_6/top-glitch.log"
fault worse_bound "top_1_6/part-glitch: glitch_worst_vdd (worst bound in VDD, worst corner) 1.105" \
    "sed -i 's/1.104 of VDD/1.105 of VDD/' top_1_6/part-glitch.log"
fault corner_missing "top_1_6/part-glitch: glitch_nets (nets over the bound, worst corner): 2 lines" \
    "sed -i '2s/.*/GLITCH CHECK FAILED: KeyError: n3/' top_1_6/part-glitch.log"
fault not_run "pending row part14-eco-overflow: the step did not run" \
    "sed -i '/^part14-eco-overflow /d' top_1_6/results"
fault no_log "pending row part14-depth: log" "rm part14-depth.log"
fault unknown_figure "figure 'glitch_count' is not one this check reads" \
    "sed -i '/^top-glitch /s/glitch_nets=/glitch_count=/' pending"
fault no_figure "part14-depth gives no figure" \
    "sed -i 's/^part14-depth .* |/part14-depth  |/' pending"
fault unparsed_row "unparsed row" "sed -i '/^part-glitch /s/ |.*//' pending"
fault two_folders "step part14-depth is in more than one results file" \
    "echo 'part14-depth FAILED 20 s' >> top_1_6/results"
fault no_pending "pending list $work/no_pending/pending" "rm pending"
fault unparsed "unparsed line 'top-spef passed'" "sed -i 's/^top-spef passed 19 s/top-spef passed/' top_1_3/results"
fault no_results "results $work/no_results/top_1_3/results" "rm top_1_3/results"
fault no_verdict "holds no SIGNOFF PASS" "echo 'SIGNOFF FAIL  top-44' > top_1_6/top-signoff.log"
