#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh    lint, control unit bench and smoke run of rse_top
# ------------------------------------------------------------------
set -u

root="$(cd "$(dirname "$0")/../../.." && pwd)"
here="$root/tests/unit/top"
work="$root/build/top/unit"
mkdir -p "$work"
cd "$root"

common=(
  rtl/common/rse_pkg.sv
  rtl/common/rse_sram.sv
  rtl/common/rse_sync2.sv
  rtl/common/rse_clock_gate.sv
  rtl/models/fakeram7_128x64.sv
  rtl/models/fakeram7_64x256.sv
  rtl/models/fakeram7_256x32.sv
  rtl/models/fakeram_256x64.sv
  "$here/icg_model.sv"
)
status=0

fail() {
  echo "FAIL  $1"
  status=1
}

# ---- lint of rse_top -----------------------------------------------
# Warnings of other owners' files are listed but do not fail this run.
lint_log="$work/lint.log"
if ! command -v verilator >/dev/null; then
  fail "verilator not found"
else
  timeout 600 verilator --lint-only -Wall -Wno-fatal --top-module rse_top \
    "$here/lint.vlt" "${common[@]}" rtl/lane/*.sv rtl/top/*.sv >"$lint_log" 2>&1
  lint_rc=$?
  own='rtl/top/rse_(top|axi_slave|regfile|top_bist|pass_stage|clock_reset)\.sv|tests/unit/top/'
  if [ "$lint_rc" -ne 0 ]; then
    fail "lint did not complete (rc $lint_rc), see $lint_log"
  elif grep -E '^%(Warning|Error)' "$lint_log" | grep -Eq "$own"; then
    grep -E '^%(Warning|Error)' "$lint_log" | grep -E "$own"
    fail "lint of own files"
  else
    others=$(grep -cE '^%Warning' "$lint_log")
    echo "PASS  lint of rse_top, own files clean ($others warnings elsewhere)"
  fi
fi

# ---- bench build ---------------------------------------------------
bench="$work/obj/Vtb_control"
timeout 900 verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ps/1ps \
  --top-module tb_control -Mdir "$work/obj" \
  "${common[@]}" \
  rtl/top/rse_clock_reset.sv rtl/top/rse_axi_slave.sv rtl/top/rse_regfile.sv \
  rtl/top/rse_top_bist.sv rtl/top/rse_scheduler.sv \
  "$here/tb_control.sv" >"$work/build.log" 2>&1 || fail "bench build, see $work/build.log"

# ---- bench runs ----------------------------------------------------
run_case() {
  local name="$1" expect="$2"
  shift 2
  local log="$work/$name.log"
  if [ ! -x "$bench" ]; then
    fail "$name: no bench binary"
    return
  fi
  timeout 900 "$bench" "$@" >"$log" 2>&1
  local rc=$?
  if [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q "tb_control PASSED" "$log"; then
      echo "PASS  $name: $(grep -E 'checks, [0-9]+ errors' "$log")"
    else
      grep -E "FAIL|Error" "$log" | head -20
      fail "$name (rc $rc), see $log"
    fi
  else
    if [ "$rc" -ne 0 ] && grep -q "$expect" "$log"; then
      echo "PASS  $name: failed as it must"
    else
      fail "$name: expected a failure with '$expect' (rc $rc), see $log"
    fi
  fi
}

run_case functional pass
run_case fault_desc_lane2 pass \
  +sram_fault=tb_control.u_scheduler.u_desc_ram.g_256x64.u_ram +lane_fail=2
run_case fault_arr pass \
  +sram_fault=tb_control.u_scheduler.u_arr_ram.g_256x32.u_ram
run_case clock_contract "clk_axi_en did not alternate" +tamper_axi_enable

# ---- smoke run of rse_top ------------------------------------------
smoke="$work/smoke/Vtb_top_smoke"
smoke_log="$work/smoke.log"
if timeout 1800 verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ps/1ps \
     --top-module tb_top_smoke -Mdir "$work/smoke" \
     "${common[@]}" rtl/lane/*.sv rtl/top/*.sv "$here/tb_top_smoke.sv" >"$work/smoke_build.log" 2>&1; then
  timeout 1800 "$smoke" >"$smoke_log" 2>&1
  smoke_rc=$?
  if [ "$smoke_rc" -eq 0 ] && grep -q "tb_top_smoke PASSED" "$smoke_log"; then
    echo "PASS  smoke: $(grep -E 'flits through lane 0' "$smoke_log")"
  else
    grep -E "FAIL|Error" "$smoke_log" | head -20
    fail "smoke (rc $smoke_rc), see $smoke_log"
  fi
else
  fail "smoke build, see $work/smoke_build.log"
fi

exit "$status"
