#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh    continuous-integration steps and their tally
# ------------------------------------------------------------------
set -uo pipefail

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

# ---- step runner ---------------------------------------------------
# Each step writes its own log and a result file, so that two groups
# of steps can run side by side and be tallied afterwards.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "==== $name started"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" >"$logs/$name.result"
    echo "==== $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" >"$logs/$name.result"
    echo "==== $name FAILED in $((SECONDS - start)) s"
  fi
}

# ---- tools ---------------------------------------------------------
tools_present() {
  local missing=0
  for tool in signoff verilator iverilog yosys sby openroad python3 make; do
    if ! command -v "$tool" >/dev/null; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  return $missing
}

# ---- groups --------------------------------------------------------
# The function groups run the bench, the reset simulation, mutants and
# coverage from the RTL. Each level's mutants run in a group of their
# own beside its bench and coverage, since with one group a level the
# top's four steps took 45 min in a row (commit 1956e7e) against the
# layout group's 24. The layout group builds the lane and then the top,
# from the lane's views, through global placement and runs sign-off's
# early checks on each.
lane_function_group() {
  step model-self-test python3 -m model.test_model
  step formal make formal
  step lane-function scripts/run_signoff.sh rse_lane function --only lock,design,bench
  step reset-lane make check-reset-lane
  step lane-coverage scripts/run_signoff.sh rse_lane coverage --only coverage
}

lane_mutant_group() {
  step lane-mutants scripts/run_signoff.sh rse_lane mutants --only mutants
}

top_function_group() {
  step top-function scripts/run_signoff.sh rse_top function --only lock,design,bench
  step reset-top make check-reset-top
  step top-coverage scripts/run_signoff.sh rse_top coverage --only coverage
}

top_mutant_group() {
  step top-mutants scripts/run_signoff.sh rse_top mutants --only mutants
}

layout_group() {
  step lane-place make lane-ci
  step lane-early scripts/run_signoff.sh rse_lane early \
    --early build/rse_lane/ci/results/asap7/rse_lane/base/3_3_place_gp.odb
  step top-place make top-ci
  step top-early scripts/run_signoff.sh rse_top early \
    --early build/rse_top/ci/results/asap7/rse_top/base/3_3_place_gp.odb -D lane_views=build/rse_top/ci_lane
}

step tools tools_present
lane_function_group &
lane_mutant_group &
top_function_group &
top_mutant_group &
layout_group &
wait

# ---- tally ---------------------------------------------------------
passed=0
failed=0
for result in "$logs"/*.result; do
  name=$(basename "$result" .result)
  if [[ $(cut -d' ' -f1 "$result") == passed ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo
    echo "==== $name log, last lines"
    tail -n 60 "$logs/$name.log"
  fi
done

echo
for result in "$logs"/*.result; do
  printf '%-18s %s s\n' "$(basename "$result" .result)" "$(cut -d' ' -f1,2 --output-delimiter=' in ' "$result")"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
