# ------------------------------------------------------------------
# func.sdc    block top constraints, functional mode
# ------------------------------------------------------------------

# Units are the ASAP7 libraries' own, ps and fF.

# ==================================================================
# Clocks
# ==================================================================

# ---- core clock --------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]

# ---- AXI clock ---------------------------------------------------
# The ICG under u_clock_reset passes every other core pulse while the
# parent's controller holds clk_axi_en high on alternate cycles, so the
# gated clock rises on core edges 1, 5, 9 and so on.
set axi_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  if {[string match {u_clock_reset[./]*} [get_full_name $cell]]} {
    lappend axi_gates $cell
  }
}
if {[llength $axi_gates] != 1} {
  error "func.sdc: expected one ICGx1_ASAP7_75t_R under u_clock_reset, found [llength $axi_gates]"
}
set axi_gate_output [get_pins -of_objects [lindex $axi_gates 0] -filter "direction == output"]
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $axi_gate_output

# ---- margins -----------------------------------------------------
set_clock_uncertainty -setup 27 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold  8  [get_clocks {clk clk_axi}]

# ==================================================================
# Mode
# ==================================================================

# Functional mode holds both test controls at 0: the reset
# synchronizers are in use and the AXI gate follows clk_axi_en.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# ==================================================================
# Boundary electrical
# ==================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# An output drives a cell of the neighbouring block, whose pins allow
# 320 ps. With no limit at the ports, one lane scan output left the
# block at 448 ps, behind a BUFx3 and a route across the block.
set_max_transition 320 [all_outputs]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they get twice the
# margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ==================================================================
# Interfaces on clk
# ==================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ---- ring ingress and staging fill, west -------------------------
set_input_delay  {*}$core -max 410 [get_ports -filter "direction == input"  {ring_in* fill*}]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input"  {ring_in* fill*}]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" {ring_in* fill*}]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" {ring_in* fill*}]

# ---- ring egress, east -------------------------------------------
set_input_delay  {*}$core -max 410 [get_ports -filter "direction == input"  ring_out*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input"  ring_out*]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" ring_out*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" ring_out*]

# ---- pass-through bus, north to south ----------------------------
set_input_delay  {*}$core -max 455 [get_ports pass_in*]
set_input_delay  {*}$core -min 0   [get_ports pass_in*]
set_output_delay {*}$core -max 455 [get_ports pass_out*]
set_output_delay {*}$core -min 0   [get_ports pass_out*]

# ---- AXI clock enable, north -------------------------------------
# The parent's controller drives clk_axi_en from one core register to
# every block on the chip, a block-to-block hop like the pass-through
# bus, so it gets the same half-period share of 455 ps.
set_input_delay  {*}$core -max 455 [get_ports clk_axi_en]
set_input_delay  {*}$core -min 0   [get_ports clk_axi_en]

# ==================================================================
# Interfaces on clk_axi
# ==================================================================

set axi [at_mean_arrival clk_axi]

# ---- AXI4-Lite and interrupt, north ------------------------------
# axi_rst_n is asynchronous and is bounded further down.
set axi_inputs [get_ports -filter "direction == input && name != axi_rst_n" axi_*]
set_input_delay  {*}$axi -max 900 $axi_inputs
set_input_delay  {*}$axi -min 0   $axi_inputs
set_output_delay {*}$axi -max 900 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi -min 0   [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi -max 900 [get_ports irq]
set_output_delay {*}$axi -min 0   [get_ports irq]

# ==================================================================
# Asynchronous inputs
# ==================================================================

# rst_n reaches only the first stage of the core synchronizer here,
# since test_mode at 0 deselects the bypass. One core period bounds its
# wire, and the synchronizer stands in for the hold check.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n reaches only the first stage of the AXI synchronizer here.
# The same core-period bound keeps it inside one AXI period, and the
# synchronizer stands in for the hold check.
set_max_delay -ignore_clock_latency 909 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# ==================================================================
# Scan
# ==================================================================

# Capture runs at speed with scan_enable at 0 and never reads a chain
# port, so the outside gets a quarter period here. The chains run the
# column's full height to the south edge. The shift mode times them
# against the 10 ns tester clock.
set_input_delay  {*}$core -max 227 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 227 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
