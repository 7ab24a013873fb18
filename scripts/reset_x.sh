#!/usr/bin/env bash
# ============================================================================
# reset_x.sh
# Four-state reset simulation of one level
# ============================================================================
#
# reset_x.sh BENCH LOG FILES..   (SIM_EXE and KIT_DIR from make)
set -uo pipefail

bench=$1
log=$2
shift 2

: "${SIM_EXE:?SIM_EXE is not set}"
: "${KIT_DIR:?KIT_DIR is not set}"
models=("$KIT_DIR/ihp-sg13g2/verilog/sg13g2_stdcell.v"
        "$KIT_DIR/ihp-sg13g2/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
        "$KIT_DIR/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

for file in "$@" "${models[@]}" tb/trm_reset_tb.sv; do
    [ -f "$file" ] || { echo "reset_x: missing $file"; echo "RESET X FAIL: $bench did not run"; exit 1; }
done

# The kit's SRAM model starts with an unknown array. FUNCTIONAL selects its
# model without timing checks, and -nospecify drops the cells' delays.
mkdir -p "$(dirname "$log")"
timeout 600 "$SIM_EXE" sim "$@" "${models[@]}" tb/trm_reset_tb.sv \
    --top "$bench" -DFUNCTIONAL -nospecify --threads 2 > "$log" 2>&1
status=$?

grep -E "^(RESET X|scan_out|stamp_ready first)" "$log"
if [ $status -ne 0 ] || ! grep -q "^RESET X PASS" "$log"; then
    [ $status -eq 124 ] && echo "reset_x: simulation timed out"
    grep -q "^RESET X" "$log" || tail -n 10 "$log"
    echo "RESET X FAIL: $bench, simulator exit $status (log $log)"
    exit 1
fi
