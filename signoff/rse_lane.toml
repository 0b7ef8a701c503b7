# ------------------------------------------------------------------
# rse_lane.toml    lane partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/rse_lane.limits.toml"
design  = "designs/rse_lane.json"

# ---- layout ------------------------------------------------------
# The signed-off layout is the one after the ECO's ninth round (make
# lane-eco), in the eco9 variant. A trial run in its own folder, or the
# layout before its ECO, is judged with -D work=FOLDER or -D
# variant=base (-D variant=eco to eco8 for the earlier rounds).
[vars]
work    = "main"
variant = "eco9"

[files]
synth = "build/rse_lane/$work/results/asap7/rse_lane/base/1_2_yosys.v"
odb   = "build/rse_lane/$work/results/asap7/rse_lane/$variant/6_final.odb"
gds   = "build/rse_lane/$work/results/asap7/rse_lane/$variant/6_final.gds"

# ---- test logic --------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and their lockup latches are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane's scan needs only scan_enable, and test_mode is kept in the partition's port list for the top's test control"

# ---- memories ----------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ---- modes -------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/rse_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rse_lane/shift.sdc"]

# ---- port budgets ------------------------------------------------
# The lane's own budgets, derived in the flow's SDC from the block
# budgets and the top-level wire to each lane pin.
[[timing.port]]
name      = "ring_in*"
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "fill*"
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_out*"
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "trk_*"
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "csr_*"
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "mbist_*"
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
