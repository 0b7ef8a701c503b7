# ------------------------------------------------------------------
# sta.tcl    tracker timing at 909 ps, ASAP7 SS, no wires
# ------------------------------------------------------------------

foreach name {SIMPLE AO OA INVBUF SEQ} {
  read_liberty build/tracker/lib/${name}_RVT_SS.lib
}
read_verilog build/tracker/rse_tracker.netlist.v
link_design rse_tracker

# ---- clock, in ps as the kit's libraries --------------------------
set period [expr {[info exists ::env(PERIOD_PS)] ? $::env(PERIOD_PS) : 909}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty 27 [get_clocks clk]

# ---- lane requests ----------------------------------------------
# The lane's output register and some 100 ps of wire from its west edge.
set lane_inputs [get_ports {req_valid* req_chunk* req_kind* cmp_valid* cmp_chunk*}]
set_input_delay 150 -clock clk $lane_inputs

# ---- scheduler ---------------------------------------------------
# SRAM read data leaves the macro 218 ps after the edge. The valid
# vectors are flops in the scheduler.
set_input_delay 260 -clock clk [get_ports {desc_rd_data* arr_rd_data*}]
set_input_delay 60 -clock clk [get_ports {desc_valid* arr_valid*}]

# Requests to the SRAMs pass the port and test muxes before the macro's
# 50 ps setup, and the valid-bit updates a decoder before their flops.
set_output_delay 150 -clock clk [get_ports {desc_rd desc_rd_chunk* arr_rd arr_rd_chunk* arr_wb* arr_take*}]
set_output_delay 50 -clock clk [get_ports {fin_* trk_err_* ready* rel_* parked_count* idle}]

set_input_transition 30 [all_inputs]
set_load 2 [all_outputs]

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from $lane_inputs -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
