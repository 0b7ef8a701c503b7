#!/usr/bin/env bash
# ------------------------------------------------------------------
# timing.sh    reduction array synthesis and stage slack at SS
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
top=${1:-rse_reduce_slot}
margin=${MARGIN:-150}
work=$root/build/reduce/syn
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/lib"

for tool in yosys sta timeout; do
  command -v "$tool" >/dev/null || { echo "timing.sh: FAIL, $tool not found"; exit 1; }
done

# ---- libraries, SS corner, RVT and LVT ---------------------------
for vt in RVT LVT; do
  for group in SIMPLE AO OA INVBUF; do
    for lib in "$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz; do
      target=$work/lib/$(basename "$lib" .gz)
      [ -s "$target" ] || zcat "$lib" >"$target"
    done
  done
  cp -u "$kit"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib "$work/lib/"
done

# ---- synthesis and timing ----------------------------------------
mkdir -p "$work/tmp"
export REDUCE_ROOT=$root REDUCE_SYN=$work REDUCE_TOP=$top TMPDIR=$work/tmp
timeout 1800 yosys -q -l "$work/$top.yosys.log" -c "$root/tests/unit/reduce/synth.tcl"
timeout 600 sta -no_splash -exit "$root/tests/unit/reduce/timing.tcl" >"$work/$top.sta.log"

# ---- summary -----------------------------------------------------
cells=$(awk '$NF == "cells" {count = $1} END {print count}' "$work/$top.stat.txt")
grep '^stage ' "$work/$top.sta.log" | tee "$work/$top.slack.txt"
echo "cells $cells"
[ -n "$cells" ] || { echo "timing.sh: FAIL, no cell count"; exit 1; }
[ "$(grep -c '^stage ' "$work/$top.slack.txt")" -eq 4 ] || { echo "timing.sh: FAIL, stage missing"; exit 1; }
awk -v margin="$margin" '$4 < margin {bad = 1} END {exit bad}' "$work/$top.slack.txt" ||
  { echo "timing.sh: FAIL, a stage has less than $margin ps slack"; exit 1; }
echo "timing.sh: PASS, every stage has at least $margin ps slack"
