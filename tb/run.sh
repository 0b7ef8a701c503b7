#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh    build the block bench once and run every entry
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# ---- runs ----------------------------------------------------------
# These entries are the bench plusargs of the block's design file.
RUNS=(
  "+test=workload"
  "+test=loop"
  "+test=park"
  "+test=fillrace"
  "+test=fillstop"
  "+test=release"
  "+test=tracker"
  "+test=vectors"
  "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
  "+test=reset_axi +seed=5"
  "+test=bist_fault +sram_fault=rse_tb.dut.u_lane2.u_staging.g_bank[1].g_sram[2].u_sram.g_128x64.u_ram"
  "+test=bist_fault +sram_fault=rse_tb.dut.u_lane1.u_parking.u_sram.g_64x256.u_ram"
)
PERIOD_NS=0.909
RUN_LIMIT_S=120

if [[ "${1:-}" == "--list" ]]; then
  for entry in "${RUNS[@]}"; do
    printf '"%s"\n' "$entry"
  done
  exit 0
fi

BUILD=build/tb
OBJ=$BUILD/obj
LOGS=$BUILD/logs
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$OBJ" "$LOGS"

# ---- sources -------------------------------------------------------
# The kit's clock-gate cell model stands in for the ICG that the RTL
# instantiates, as sign-off supplies kit cells itself.
FILES=(rtl/common/rse_pkg.sv)
for f in rtl/common/*.sv rtl/models/*.sv rtl/lane/*.sv rtl/top/*.sv tb/*.sv; do
  [[ "$f" == rtl/common/rse_pkg.sv ]] || FILES+=("$f")
done
for f in "${FILES[@]}" "$CELLS"; do
  if [[ ! -f "$f" ]]; then
    echo "run.sh: missing $f"
    exit 1
  fi
done
for f in tests/cases/fp32_add.vec tests/cases/bf16_add.vec tests/cases/flit_cases.vec \
         tests/cases/bf16_shift.vec; do
  if [[ ! -s "$f" ]]; then
    echo "run.sh: missing $f"
    exit 1
  fi
done

# ---- build ---------------------------------------------------------
start=$(date +%s.%N)
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY \
     --top-module rse_tb --Mdir "$OBJ" -o Vrse_tb "${FILES[@]}" "$CELLS" \
     >"$BUILD/build.log" 2>&1; then
  tail -30 "$BUILD/build.log"
  echo "run.sh: build failed"
  exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# ---- runs ----------------------------------------------------------
# A run passes when its last line of its own, Verilator's closing
# lines aside, is BENCH PASS and nothing failed or stopped it.
failed=0
total=0
for entry in "${RUNS[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  name=${name:0:60}
  log="$LOGS/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$RUN_LIMIT_S" "$OBJ/Vrse_tb" $entry "+period_ns=$PERIOD_NS" >"$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %6.2f s  %s\n' "$verdict" "$seconds" "$entry"
  grep -e '^FIGURE' "$log" | sed 's/^/       /'
  if [[ $verdict == FAIL ]]; then
    grep -e 'BENCH FAIL' -e '%Error' -e 'Assertion' "$log" | head -8 | sed 's/^/       /'
  fi
done
printf 'total %.1f s of runs, %d of %d failed\n' "$total" "$failed" "${#RUNS[@]}"
[[ $failed -eq 0 ]]
