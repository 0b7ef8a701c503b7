# ------------------------------------------------------------------
# rse_lane.limits.toml    lane partition limits from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the 25,000-cell estimate, because synthesis
# settings alone move the count by half.
cells = 50000

[limits]
size_ratio  = 1.0
# 3% at 1.25 times peak is 2.4% at the peak workload; the lane's share.
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ---- clocks ------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---- SRAM power estimates, macro active every cycle ----------------
[power]
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_64x256 = 3.0

# ---- outline at RTL freeze ------------------------------------------
# 334.908 x 71.28 um: the core holds the synthesized lane at 53%
# starting utilization in a 5:1 rectangle, plus the pin and grid margins.
[[goal]]
figure = "die_area_um2"
max    = 23873
