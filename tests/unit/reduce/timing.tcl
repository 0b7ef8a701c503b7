# ------------------------------------------------------------------
# timing.tcl    stage slack of the reduction array at SS
# ------------------------------------------------------------------

set work $::env(REDUCE_SYN)
set top  $::env(REDUCE_TOP)

foreach lib [glob $work/lib/*.lib] {
  read_liberty $lib
}
read_verilog $work/$top.v
link_design $top

# ---- clock clk ---------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_timing_derate -late 1.05

# ---- lane interface ----------------------------------------------
# Inputs are driven from lane flops. The output load and delay stand
# for the D pin and the setup time of the lane's TX register.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_input_delay 0 -clock clk $inputs
set_load 0.6 [all_outputs]
set_output_delay 40 -clock clk [all_outputs]

# ---- stages ------------------------------------------------------
set flops    "ref_name =~ SDFH*"
set stage_in [get_cells -hierarchical -filter $flops -regexp {(.*[./])?al_.*}]
set stage_al [get_cells -hierarchical -filter $flops -regexp {(.*[./])?ad_.*}]
set stage_ad [get_cells -hierarchical -filter $flops -regexp {(.*[./])?nr_.*}]

group_path -name RD -from $inputs -to $stage_in
group_path -name AL -from $stage_in -to $stage_al
group_path -name AD -from $stage_al -to $stage_ad
group_path -name NR -from $stage_ad -to [all_outputs]

report_checks -path_delay max -group_path_count 1 -format full -digits 1
foreach group {RD AL AD NR} {
  set path [lindex [find_timing_paths -path_group $group -path_delay max] 0]
  puts [format "stage %-3s slack %6.1f ps" $group [get_property $path slack]]
}
