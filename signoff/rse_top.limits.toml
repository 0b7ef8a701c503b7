# ------------------------------------------------------------------
# rse_top.limits.toml    block top limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the top's own 16,000-cell estimate, because
# synthesis settings alone move the count by half.
cells = 32000

[limits]
size_ratio  = 1.0
# 3% at 1.25 times peak is 2.4% at the peak workload; the top's share.
ir_drop_pct = 1.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---- clocks ------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---- ring ingress and staging fill ---------------------------------
[[timing.port]]
name      = "ring_in*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "fill*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- ring egress ---------------------------------------------------
[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- pass-through bus ----------------------------------------------
[[timing.port]]
name      = "pass_in*"
modes     = ["func"]
input_ns  = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pass_out*"
modes     = ["func"]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- AXI4-Lite, on clk_axi -----------------------------------------
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- SRAM power estimates, macro active every cycle ----------------
[power]
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_256x32 = 1.2

# ---- bench figures from the sustained workload ----------------------
# lane_gbps_min: the slowest lane's egress rate over the steady window
[[goal]]
figure = "bench_lane_gbps_min"
min    = 281.6

# reduce_latency_cycles: longest ingress-to-egress time of a reduce
# flit whose contribution was staged before it arrived
[[goal]]
figure = "bench_reduce_latency_cycles"
max    = 11

# ---- outline at RTL freeze ------------------------------------------
# Four lanes of 334.908 x 71.28 um at 53% starting utilization, three
# channels and the west column give 391.5 x 313.2 um, a 5:4 rectangle.
[[goal]]
figure = "die_area_um2"
max    = 122618
