#!/bin/sh
# ------------------------------------------------------------------
# synth.sh    quick synthesis and timing of the tracker
# ------------------------------------------------------------------

set -eu
cd "$(dirname "$0")/../../.."
out=build/tracker
mkdir -p $out/lib

# ---- libraries ---------------------------------------------------
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for name in SIMPLE AO OA INVBUF; do
  zcat $nldm/asap7sc7p5t_${name}_RVT_SS_nldm_2*.lib.gz > $out/lib/${name}_RVT_SS.lib
done
cp $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $out/lib/SEQ_RVT_SS.lib

# ---- synthesis and timing ----------------------------------------
timeout 3600 yosys -q -l $out/synth.log -c tests/unit/tracker/synth.tcl
timeout 900 sta -no_init -exit tests/unit/tracker/sta.tcl > $out/sta.txt 2>&1

# ---- verdict -----------------------------------------------------
slack=$(awk '/^worst slack/ {print $NF}' $out/sta.txt)
cells=$(awk '$NF == "cells" {print $1; exit}' $out/synth_stat.txt)
flops=$(awk '/DFF/ {n += $1} END {print n}' $out/synth_stat.txt)
echo "cells $cells, flops $flops, worst slack $slack ps"
if [ -z "$slack" ] || awk "BEGIN {exit !($slack < 0)}"; then
  echo "FAIL: timing not met or not reported"
  exit 1
fi
echo "PASS"
