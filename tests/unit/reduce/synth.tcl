# ------------------------------------------------------------------
# synth.tcl    reduction array synthesis onto ASAP7 SS cells
# ------------------------------------------------------------------

set root $::env(REDUCE_ROOT)
set work $::env(REDUCE_SYN)
set top  $::env(REDUCE_TOP)
set libs [glob $work/lib/*.lib]

# ---- read --------------------------------------------------------
set stat_args {}
foreach lib $libs {
  yosys read_liberty -lib $lib
  lappend stat_args -liberty $lib
}
yosys read_slang --threads 2 --keep-hierarchy --top $top \
  $root/rtl/common/rse_pkg.sv \
  $root/rtl/lane/rse_reduce_add.sv \
  $root/rtl/lane/rse_reduce_slot.sv \
  $root/rtl/lane/rse_reduce.sv

# ---- generic synthesis -------------------------------------------
# Every slot is kept as a module of its own, as in the lane's
# hierarchical synthesis. ABC maps the flat array with much slower
# adders and compares.
yosys hierarchy -top $top
yosys setattr -mod -set keep_hierarchy 1 rse_reduce_slot*
yosys synth -top $top -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ---- scan flops --------------------------------------------------
# Every flop becomes SDFHx1 with its scan inputs tied low, so the
# stage slack includes the scan flop's clock-to-Q and setup.
yosys dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire t:\$_DFF_P_
yosys techmap -map $root/tests/unit/reduce/scan_flop_map.v
yosys simplemap
yosys opt_clean

# ---- mapping -----------------------------------------------------
# ABC gets a library without inverters, and crashes, unless the SIMPLE
# and INVBUF libraries come first, so the order is fixed here.
set abc_args {}
foreach group {SIMPLE INVBUF AO OA} {
  foreach lib [lsearch -all -inline $libs *_${group}_*] {
    lappend abc_args -liberty $lib
  }
}
set constr [open $work/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.898"
close $constr
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $work/abc.constr \
  {*}$abc_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys opt_clean -purge

# ---- reports -----------------------------------------------------
yosys tee -o $work/$top.stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr $work/$top.v
