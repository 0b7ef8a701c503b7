# ------------------------------------------------------------------
# synth.tcl    quick ASAP7 SS synthesis of the tracker
# ------------------------------------------------------------------

set out  build/tracker
set libs {}
foreach name {SIMPLE AO OA INVBUF SEQ} {
  lappend libs -liberty $out/lib/${name}_RVT_SS.lib
}

yosys read_slang --ignore-assertions --top rse_tracker rtl/common/rse_pkg.sv rtl/top/rse_tracker.sv
yosys hierarchy -check -top rse_tracker
yosys synth -flatten -top rse_tracker
yosys opt -full

# ---- flops -------------------------------------------------------
yosys dfflegalize -cell {$_DFF_P_} 01
yosys dfflibmap -liberty $out/lib/SEQ_RVT_SS.lib -dont_use DFFASRHQNx1_ASAP7_75t_R -dont_use DFFHQx4_ASAP7_75t_R -dont_use DFFL*
yosys opt_clean

# ---- logic, with the flow's delay script ---------------------------
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 909 -constr $out/abc.constr {*}$libs \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys setundef -zero
yosys splitnets -ports
yosys opt_clean -purge
yosys autoname

yosys tee -o $out/synth_stat.txt stat {*}$libs
yosys write_verilog -noattr -noexpr $out/rse_tracker.netlist.v
