#!/bin/sh
# ============================================================================
# run_steps.sh
# Make targets in turn, each with its own log
# ============================================================================
# run_steps.sh LOG_DIR TARGET..
# Every target runs, whatever the one before it gave. Each result is added
# to LOG_DIR/results as "target passed" or "target FAILED".

log_dir=$1
shift
mkdir -p "$log_dir"
make=${MAKE:-make}

for target in "$@"; do
    start=$(date +%s)
    if $make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
        result=passed
    else
        result=FAILED
    fi
    echo "$target $result $(( $(date +%s) - start )) s" | tee -a "$log_dir/results"
done
