# ------------------------------------------------------------------
# flow.sdc    lane constraints for the implementation flow
# ------------------------------------------------------------------

# ---- clock -------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- derates -----------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging and parking SRAMs come with a typical view only, so
# their delays carry a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# ---- mode --------------------------------------------------------
# The flow leaves test_mode and scan_enable free, with no case
# analysis. Shift paths from QN to SI are then timed at the core
# clock and get hold repair with the functional paths, while sign-off
# holds both ports constant in each of its modes.

# ---- drivers and loads --------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Placement repair left a BUFx10 driving 133 scan-enable pins of the
# parking unit. Its routed wire took their slew to 0.54 ns at SS
# (lane_signoff_3), where global routing had estimated it within the
# limit. A fanout limit splits such nets before they are routed.
set_max_fanout 40 [current_design]

# ---- port budgets -------------------------------------------------
# Budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ring ingress and staging fill, west. The block gives 410 ps to the
# outside, and the top's route across the west column to the lane's
# pins takes 40 ps more.
set west_in [get_ports {ring_in_valid ring_in_hdr[*] ring_in_data[*] ring_in_tx_ready
                        fill_valid fill_data[*] fill_chunk[*] fill_last}]
set west_out [get_ports {ring_in_credit ring_in_rx_ready fill_ready}]
set_input_delay  {*}$outside -max 450 $west_in
set_input_delay  {*}$outside -min   0 $west_in
set_output_delay {*}$outside -max 450 $west_out
set_output_delay {*}$outside -min   0 $west_out

# Ring egress, east. The lane reaches the block's east margin, so the
# top's route adds 15 ps to the block's 410.
set east_in  [get_ports {ring_out_credit ring_out_rx_ready}]
set east_out [get_ports {ring_out_valid ring_out_hdr[*] ring_out_data[*] ring_out_tx_ready}]
set_input_delay  {*}$outside -max 425 $east_in
set_input_delay  {*}$outside -min   0 $east_in
set_output_delay {*}$outside -max 425 $east_out
set_output_delay {*}$outside -min   0 $east_out

# Tracker requests feed the tracker's one-cycle lookup with no
# register at the top. The lane keeps 259 ps of the cycle for its
# west output register and port buffer, the top's route takes 40 ps
# and the lookup and update take 610 ps.
set tracker_out [get_ports {trk_req_valid trk_req_chunk[*] trk_req_kind[*]
                            trk_cmp_valid trk_cmp_chunk[*]}]
set_output_delay {*}$outside -max 650 $tracker_out
set_output_delay {*}$outside -min   0 $tracker_out

# Tracker ready and release leave tracker registers in the west
# column. Clock to output, the route and a margin make 200 ps.
set tracker_in [get_ports {trk_ready trk_rel_valid trk_rel_chunk[*]}]
set_input_delay  {*}$outside -max 200 $tracker_in
set_input_delay  {*}$outside -min   0 $tracker_in

# Control, status and memory test run between lane registers and the
# top's register file and memory test in the west column.
set control_in  [get_ports {rst_n csr_enable mbist_start}]
set control_out [get_ports {csr_busy csr_parked[*] csr_error mbist_done mbist_fail}]
set_input_delay  {*}$outside -max 250 $control_in
set_input_delay  {*}$outside -min   0 $control_in
set_output_delay {*}$outside -max 300 $control_out
set_output_delay {*}$outside -min   0 $control_out

# Test ports come straight from the block's pins through the west
# column; scan_out leaves at the east edge. The scan outputs of the
# northern lane reach their south-edge ports down the block's east and
# south margins, some 280 um that take about 210 ps with repeaters, and
# the lanes' registers are clocked about 50 ps after the top's. With
# the block's 227 ps outside that makes 500 ps.
set test_in  [get_ports {test_mode scan_enable scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 250 $test_in
set_input_delay  {*}$outside -min   0 $test_in
set_output_delay {*}$outside -max 500 $test_out
set_output_delay {*}$outside -min   0 $test_out
