# ------------------------------------------------------------------
# shift.sdc    block top constraints, scan shift mode
# ------------------------------------------------------------------

# Units are the ASAP7 libraries' own, ps and fF.

# ==================================================================
# Clocks
# ==================================================================

# ---- tester clock ------------------------------------------------
# scan_enable opens the AXI gate, so the AXI registers shift on this
# clock too and no second clock is defined.
create_clock -name clk -period 10000 [get_ports clk]

# ---- margins -----------------------------------------------------
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ==================================================================
# Mode
# ==================================================================

# Shift mode holds both test controls at 1: every scan flop takes SI,
# the reset synchronizers are bypassed and the AXI gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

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

# The tester's edges are placed against the block's mean register clock
# arrival, the reference of the function budgets, which the integration
# notes publish per corner. Against the clk pin instead, an input that
# changes at the tester's clock edge would race every register by the
# whole insertion delay. The few registers clocked well away from the
# mean get hold buffers rather than a wider window.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

# ---- scan chains, south ------------------------------------------
# The tester drives and strobes within a fifth of the shift period.
set_input_delay  {*}$tester -max 2000 [get_ports scan_in*]
set_input_delay  {*}$tester -min 0    [get_ports scan_in*]
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0    [get_ports scan_out*]

# ---- functional ports --------------------------------------------
# The tester holds every functional pin during shift with the same
# budget. In test mode rst_n and axi_rst_n bypass their synchronizers
# and are ordinary inputs on clk.
set functional_inputs  [get_ports -filter "direction == input" {ring_* fill* pass_in* axi_* clk_axi_en rst_n}]
set functional_outputs [get_ports -filter "direction == output" {ring_* fill* pass_out* axi_* irq}]
set_input_delay  {*}$tester -max 2000 $functional_inputs
set_input_delay  {*}$tester -min 0    $functional_inputs
set_output_delay {*}$tester -max 2000 $functional_outputs
set_output_delay {*}$tester -min 0    $functional_outputs
