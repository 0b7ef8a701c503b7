#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    continuous-integration steps and their tally
# ------------------------------------------------------------------
set -uo pipefail

passed=0
failed=0
failures=()

# ---- step runner ---------------------------------------------------
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "==== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name FAILED in $((SECONDS - start)) s"
  fi
}

# ---- tools ---------------------------------------------------------
tools_present() {
  local missing=0
  for tool in signoff verilator yosys openroad python3 make; do
    if ! command -v "$tool" >/dev/null; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  return $missing
}

step tools tools_present
step model-self-test python3 -m model.test_model
step lane-function scripts/run_signoff.sh rse_lane function --only lock,design,bench
step top-function scripts/run_signoff.sh rse_top function --only lock,design,bench
step lane-place make lane-ci
step lane-early scripts/run_signoff.sh rse_lane early --early build/rse_lane/ci/results/asap7/rse_lane/base/3_3_place_gp.odb

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
