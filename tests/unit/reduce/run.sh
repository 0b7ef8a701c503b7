#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh    reduction array unit bench against the reference model
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${REDUCE_WORK:-$root/build/reduce/unit}
seed=${SEED:-1}
mkdir -p "$work"

# ---- tools -------------------------------------------------------
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "run.sh: FAIL, $tool not found"; exit 1; }
done

# ---- vectors -----------------------------------------------------
timeout 900 python3 "$root/tests/unit/reduce/reduce_vectors.py" generate "$work" --seed "$seed"

# ---- bench -------------------------------------------------------
timeout 900 verilator --binary --timing -j 2 -Wall -Wno-UNUSEDPARAM \
  --top-module rse_reduce_tb --Mdir "$work/obj" -o rse_reduce_tb \
  "$root/rtl/common/rse_pkg.sv" \
  "$root/rtl/lane/rse_reduce_add.sv" \
  "$root/rtl/lane/rse_reduce_slot.sv" \
  "$root/rtl/lane/rse_reduce.sv" \
  "$root/tests/unit/reduce/rse_reduce_tb.sv" >"$work/verilator.log"

rm -f "$work/results.txt"
timeout 900 "$work/obj/rse_reduce_tb" +vectors="$work/vectors.txt" +results="$work/results.txt"

# ---- compare -----------------------------------------------------
timeout 900 python3 "$root/tests/unit/reduce/reduce_vectors.py" compare "$work"
