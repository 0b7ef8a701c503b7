#!/bin/sh
# ------------------------------------------------------------------
# run.sh    lint, bench seeds and mutant runs of the tracker
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../../.."
out=build/tracker
mkdir -p $out
status=0

sources="rtl/common/rse_pkg.sv rtl/common/rse_sram.sv rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x32.sv"
bench=tests/unit/tracker/tb_tracker.sv

# ---- lint --------------------------------------------------------
for top in rse_tracker rse_scheduler; do
  if timeout 300 verilator --lint-only -Wall --top-module $top tests/unit/tracker/lint.vlt \
       $sources rtl/top/$top.sv > $out/lint_$top.txt 2>&1; then
    echo "lint $top: clean"
  else
    echo "lint $top: FAIL (see $out/lint_$top.txt)"
    status=1
  fi
done

# ---- build -------------------------------------------------------
# build NAME TRACKER SCHEDULER
build() {
  timeout 900 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_tracker -Mdir $out/$1 -o sim \
    $sources $2 $3 $bench > $out/$1.build.txt 2>&1
}

# ---- seeds -------------------------------------------------------
if build obj rtl/top/rse_tracker.sv rtl/top/rse_scheduler.sv; then
  for seed in ${SEEDS:-1 2 3}; do
    if timeout 900 $out/obj/sim +verilator+seed+$seed > $out/seed_$seed.txt 2>&1 \
       && grep -q '^PASS' $out/seed_$seed.txt; then
      echo "seed $seed: $(grep '^PASS' $out/seed_$seed.txt)"
    else
      echo "seed $seed: FAIL (see $out/seed_$seed.txt)"
      status=1
    fi
  done
else
  echo "build: FAIL (see $out/obj.build.txt)"
  status=1
fi

# ---- mutants -----------------------------------------------------
# Each mutant breaks one rule in a copy of the RTL, and the bench must
# reject every one of them.
mutant() {
  name=$1
  file=$2
  expression=$3
  dir=$out/mutant_$name
  mkdir -p $dir
  sed "$expression" rtl/top/$file > $dir/$file
  if cmp -s rtl/top/$file $dir/$file; then
    echo "mutant $name: FAIL (the edit did not apply)"
    status=1
    return
  fi
  tracker=rtl/top/rse_tracker.sv
  scheduler=rtl/top/rse_scheduler.sv
  [ $file = rse_tracker.sv ] && tracker=$dir/$file
  [ $file = rse_scheduler.sv ] && scheduler=$dir/$file
  if ! build mutant_$name/obj $tracker $scheduler; then
    echo "mutant $name: FAIL (did not build)"
    status=1
    return
  fi
  if timeout 900 $out/mutant_$name/obj/sim +verilator+seed+1 > $dir/run.txt 2>&1 \
     && grep -q '^PASS' $dir/run.txt; then
    echo "mutant $name: FAIL (not detected)"
    status=1
  else
    echo "mutant $name: detected, $(grep -m1 -E 'ERROR|Error|FAIL' $dir/run.txt | cut -c1-90)"
  fi
}

if [ "${MUTANTS:-1}" = 1 ]; then
  mutant reload_hit   rse_tracker.sv   's/hit\[e\] ? reload_sum_hit : reload_sum;/reload_sum;/'
  mutant ready_state  rse_tracker.sv   's/alloc_lane\[l\] ? (free_count\[l\] >= 4) : !few_free\[l\]/!few_free[l]/'
  mutant release_late rse_tracker.sv   's/rel_valid\[l\]            <= cmp_valid\[l\];/rel_valid[l]            <= rel_valid[l] | cmp_valid[l];/'
  mutant merge_lost   rse_tracker.sv   's/assign wb_base = arr_word_held ? arr_rd_data : .0;/assign wb_base = 0;/'
  mutant take_always  rse_tracker.sv   's/(|arr_read) \&\& arr_word_held \&\& arr_other_empty;/(|arr_read) \&\& arr_word_held;/'
  mutant expect_ag    rse_scheduler.sv 's/(ag_done\[judge_chunk\] || !desc_word_data\[DESC_EXPECT_AG\])/1'"'"'b1/'
  mutant hold_refused rse_scheduler.sv 's/access_write \&\& !access_word \&\& !access_busy/access_write \&\& !access_word/'
fi

[ $status = 0 ] && echo "PASS" || echo "FAIL"
exit $status
