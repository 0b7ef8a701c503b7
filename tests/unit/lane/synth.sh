#!/usr/bin/env bash
# ------------------------------------------------------------------
# synth.sh    quick lane synthesis for cell and flop counts
# ------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lane/synth
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# ---- SS libraries ----------------------------------------------
libs=()
for name in SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122; do
  gunzip -c "$nldm/asap7sc7p5t_$name.lib.gz" > "$out/lib/$name.lib"
  libs+=("$out/lib/$name.lib")
done
libs+=("$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")

reads=""
for lib in "${libs[@]}"; do
  reads+="read_liberty -lib $lib; "
done

# ---- script ----------------------------------------------------
cat > "$out/synth.ys" <<YS
$reads
read_liberty -lib $nldm/fakeram7_128x64.lib
read_liberty -lib $nldm/fakeram7_64x256.lib
read_slang --top rse_lane $root/rtl/common/rse_pkg.sv $root/rtl/common/rse_clock_gate.sv $root/rtl/common/rse_sram.sv $(ls $root/rtl/lane/*.sv | tr '\n' ' ')
hierarchy -check -top rse_lane
synth -flatten -top rse_lane
dfflibmap -liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc -D 909 $(for lib in "${libs[@]}"; do printf -- '-liberty %s ' "$lib"; done)
opt_clean -purge
tee -o $out/stat.txt stat $(for lib in "${libs[@]}"; do printf -- '-liberty %s ' "$lib"; done)
write_verilog -noattr $out/rse_lane.v
YS

timeout 3600 yosys -q -l "$out/yosys.log" -s "$out/synth.ys"
grep -E "cells|DFF|ICG|fakeram|Chip area" "$out/stat.txt" | head -40
