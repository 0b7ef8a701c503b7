#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh    lint, build and run the lane unit bench
# ------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lane
out=$root/build/lane/bench
mkdir -p "$out"
cd "$root"

rtl=(rtl/common/rse_pkg.sv rtl/common/rse_clock_gate.sv rtl/common/rse_sram.sv rtl/models/*.sv "$here/icg_model.sv" rtl/lane/*.sv)

# ---- lint ------------------------------------------------------
timeout 300 verilator --lint-only -Wall "$here/lint.vlt" "${rtl[@]}" --top-module rse_lane

# ---- build -----------------------------------------------------
timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rse_lane_tb -Mdir "$out/obj" -o rse_lane_tb \
  "${rtl[@]}" "$here/rse_lane_tb.sv" > "$out/build.log" 2>&1

# ---- runs ------------------------------------------------------
# The second run holds one bit of one staging SRAM at 1 and expects the
# memory test to report the fault.
status=0
run() {
  local name=$1
  shift
  if timeout 120 "$out/obj/rse_lane_tb" "$@" > "$out/$name.log" 2>&1 \
     && grep -q '^BENCH PASS$' "$out/$name.log" \
     && ! grep -q -E '^(ERROR|BENCH FAIL)' "$out/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    grep -m 20 -E "ERROR|FAIL" "$out/$name.log" || tail -n 5 "$out/$name.log"
    status=1
  fi
}

run traffic
run sram_fault +bist_only +sram_fault=rse_lane_tb.dut.u_staging.g_bank[1].g_sram[2].u_sram.g_128x64.u_ram
exit $status
