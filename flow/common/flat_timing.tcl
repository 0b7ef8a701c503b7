# ------------------------------------------------------------------
# flat_timing.tcl    top and lane netlists timed as one design
# ------------------------------------------------------------------

# ---- design ------------------------------------------------------
# The lane's Liberty view is not read, so each u_laneN links to the
# lane netlist and is timed through its own cells.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rse_top

# ---- constraints -------------------------------------------------
read_sdc $::env(FLAT_SDC)

# The SRAMs have a typical view only and carry 10% on their delays
# at every corner, as sign-off's typical_view_derate_percent does.
set srams [get_lib_cells $::env(FLAT_SRAM_CELLS)]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

if {$::env(FLAT_IDEAL_CLOCKS) == 0} {
  set_propagated_clock [all_clocks]
}

# ---- parasitics --------------------------------------------------
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach {instance spef} $::env(FLAT_LANE_SPEFS) {
    read_spef -path $instance $spef
  }
}
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).annotation

# ---- figures -----------------------------------------------------
# One line a figure, in ps, for the script that runs this session.
set lane_pins [get_pins {u_lane0/* u_lane1/* u_lane2/* u_lane3/*}]
puts "FLAT instances [llength [get_cells -hierarchical *]]"
puts "FLAT lane_pins [llength $lane_pins]"
foreach {side name} {max setup min hold} {
  puts "FLAT ${name}_wns [worst_slack -$side]"
  puts "FLAT ${name}_tns [total_negative_slack -$side]"
  set crossing [find_timing_paths -through $lane_pins -path_delay $side -group_path_count 1]
  puts "FLAT ${name}_crossing [expr {[llength $crossing] ? [get_property [lindex $crossing 0] slack] : "none"}]"
}

# ---- paths -------------------------------------------------------
set file $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
foreach side {max min} {
  set handle [open $file a]
  puts $handle "\n==== worst $side paths through a lane boundary"
  close $handle
  report_checks -through $lane_pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $file
  report_checks -through $lane_pins -path_delay $side -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 >> $file
}
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
puts "FLAT done 1"
