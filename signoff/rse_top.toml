# ------------------------------------------------------------------
# rse_top.toml    block top sign-off configuration
# ------------------------------------------------------------------

include  = "signoff/rse_top.limits.toml"
design   = "designs/rse_top.json"

# The top's GDS holds all four lanes, so its decks and extraction run
# several times as long as the lane's.
patience = 3

# ---- lane views --------------------------------------------------
# The signed-off layouts of both levels are those after their ECOs
# (make lane-eco, make top-eco): the lane's ninth round, eco9, and the
# top's last round, eco4. CI points
# lane_views at its own views with -D lane_views=..., a trial top in
# its own folder is judged with -D work=FOLDER, and a top before its
# ECO with -D variant=base.
[vars]
work       = "main"
variant    = "eco4"
lane_views = "build/rse_top/lane"
lane_gds   = "build/rse_lane/main/results/asap7/rse_lane/eco9/6_final.gds"

# ---- test logic --------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan chains and their lockup latches are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so address bits 1 and 0 are ignored (interface, AXI4-Lite slave)"

# ---- resets ------------------------------------------------------
# Each reset port enters a two-flop synchronizer without reset in its
# own clock domain (specification, section 5.2). Test mode bypasses
# both synchronizers, so the entries hold for the function mode.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_core_sync.stage1"]
modes  = ["func"]
reason = "core reset port into the core domain's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_clock_reset.u_axi_sync.stage1"]
modes  = ["func"]
reason = "AXI reset port into the AXI domain's two-flop synchronizer"

# ---- layout ------------------------------------------------------
[files]
synth = "build/rse_top/$work/results/asap7/rse_top/base/1_2_yosys.v"
odb   = "build/rse_top/$work/results/asap7/rse_top/$variant/6_final.odb"
gds   = "build/rse_top/$work/results/asap7/rse_top/$variant/6_final.gds"

# ---- memories ----------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---- lane partition ----------------------------------------------
[[macro]]
name = "rse_lane"
lef  = "$lane_views/rse_lane.lef"
gds  = "$lane_gds"
lib  = { slow = "$lane_views/rse_lane_slow.lib", fast = "$lane_views/rse_lane_fast.lib", typical = "$lane_views/rse_lane_typical.lib" }

# ---- modes -------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/rse_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rse_top/shift.sdc"]

# ---- port budgets ------------------------------------------------
# Budgets of the ports that the locked limits leave open, as written
# in func.sdc and shift.sdc.
[[timing.port]]
name      = "clk_axi_en"
modes     = ["func"]
input_ns  = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.900]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.227]
output_ns = [0.0, 0.227]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# The clock, the asynchronous resets under set_max_delay and the test
# controls held by case analysis carry no budget in function.
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- IR feed points ----------------------------------------------
# The package bumps are the only feed points: 8 x 7 bumps at 50 um,
# VDD and VSS in a checkerboard, each fed at 2 um steps along the M9
# straps of its net under its 16 um pad. 'make top-bumps' writes them
# from the floorplan to build/rse_top/bumps.toml.
[power]
sources.VDD = [
  ["M9", 28.250, 1.600],
  ["M9", 28.250, 3.600],
  ["M9", 28.250, 5.600],
  ["M9", 28.250, 7.600],
  ["M9", 28.250, 9.600],
  ["M9", 28.250, 11.600],
  ["M9", 28.250, 13.600],
  ["M9", 18.250, 1.600],
  ["M9", 18.250, 3.600],
  ["M9", 18.250, 5.600],
  ["M9", 18.250, 7.600],
  ["M9", 18.250, 9.600],
  ["M9", 18.250, 11.600],
  ["M9", 18.250, 13.600],
  ["M9", 28.250, 99.600],
  ["M9", 28.250, 101.600],
  ["M9", 28.250, 103.600],
  ["M9", 28.250, 105.600],
  ["M9", 28.250, 107.600],
  ["M9", 28.250, 109.600],
  ["M9", 28.250, 111.600],
  ["M9", 28.250, 113.600],
  ["M9", 18.250, 99.600],
  ["M9", 18.250, 101.600],
  ["M9", 18.250, 103.600],
  ["M9", 18.250, 105.600],
  ["M9", 18.250, 107.600],
  ["M9", 18.250, 109.600],
  ["M9", 18.250, 111.600],
  ["M9", 18.250, 113.600],
  ["M9", 28.250, 199.600],
  ["M9", 28.250, 201.600],
  ["M9", 28.250, 203.600],
  ["M9", 28.250, 205.600],
  ["M9", 28.250, 207.600],
  ["M9", 28.250, 209.600],
  ["M9", 28.250, 211.600],
  ["M9", 28.250, 213.600],
  ["M9", 18.250, 199.600],
  ["M9", 18.250, 201.600],
  ["M9", 18.250, 203.600],
  ["M9", 18.250, 205.600],
  ["M9", 18.250, 207.600],
  ["M9", 18.250, 209.600],
  ["M9", 18.250, 211.600],
  ["M9", 18.250, 213.600],
  ["M9", 28.250, 299.600],
  ["M9", 28.250, 301.600],
  ["M9", 28.250, 303.600],
  ["M9", 28.250, 305.600],
  ["M9", 28.250, 307.600],
  ["M9", 28.250, 309.600],
  ["M9", 28.250, 311.600],
  ["M9", 18.250, 299.600],
  ["M9", 18.250, 301.600],
  ["M9", 18.250, 303.600],
  ["M9", 18.250, 305.600],
  ["M9", 18.250, 307.600],
  ["M9", 18.250, 309.600],
  ["M9", 18.250, 311.600],
  ["M9", 78.250, 49.600],
  ["M9", 78.250, 51.600],
  ["M9", 78.250, 53.600],
  ["M9", 78.250, 55.600],
  ["M9", 78.250, 57.600],
  ["M9", 78.250, 59.600],
  ["M9", 78.250, 61.600],
  ["M9", 78.250, 63.600],
  ["M9", 68.250, 49.600],
  ["M9", 68.250, 51.600],
  ["M9", 68.250, 53.600],
  ["M9", 68.250, 55.600],
  ["M9", 68.250, 57.600],
  ["M9", 68.250, 59.600],
  ["M9", 68.250, 61.600],
  ["M9", 68.250, 63.600],
  ["M9", 78.250, 149.600],
  ["M9", 78.250, 151.600],
  ["M9", 78.250, 153.600],
  ["M9", 78.250, 155.600],
  ["M9", 78.250, 157.600],
  ["M9", 78.250, 159.600],
  ["M9", 78.250, 161.600],
  ["M9", 78.250, 163.600],
  ["M9", 68.250, 149.600],
  ["M9", 68.250, 151.600],
  ["M9", 68.250, 153.600],
  ["M9", 68.250, 155.600],
  ["M9", 68.250, 157.600],
  ["M9", 68.250, 159.600],
  ["M9", 68.250, 161.600],
  ["M9", 68.250, 163.600],
  ["M9", 78.250, 249.600],
  ["M9", 78.250, 251.600],
  ["M9", 78.250, 253.600],
  ["M9", 78.250, 255.600],
  ["M9", 78.250, 257.600],
  ["M9", 78.250, 259.600],
  ["M9", 78.250, 261.600],
  ["M9", 78.250, 263.600],
  ["M9", 68.250, 249.600],
  ["M9", 68.250, 251.600],
  ["M9", 68.250, 253.600],
  ["M9", 68.250, 255.600],
  ["M9", 68.250, 257.600],
  ["M9", 68.250, 259.600],
  ["M9", 68.250, 261.600],
  ["M9", 68.250, 263.600],
  ["M9", 128.250, 1.600],
  ["M9", 128.250, 3.600],
  ["M9", 128.250, 5.600],
  ["M9", 128.250, 7.600],
  ["M9", 128.250, 9.600],
  ["M9", 128.250, 11.600],
  ["M9", 128.250, 13.600],
  ["M9", 118.250, 1.600],
  ["M9", 118.250, 3.600],
  ["M9", 118.250, 5.600],
  ["M9", 118.250, 7.600],
  ["M9", 118.250, 9.600],
  ["M9", 118.250, 11.600],
  ["M9", 118.250, 13.600],
  ["M9", 128.250, 99.600],
  ["M9", 128.250, 101.600],
  ["M9", 128.250, 103.600],
  ["M9", 128.250, 105.600],
  ["M9", 128.250, 107.600],
  ["M9", 128.250, 109.600],
  ["M9", 128.250, 111.600],
  ["M9", 128.250, 113.600],
  ["M9", 118.250, 99.600],
  ["M9", 118.250, 101.600],
  ["M9", 118.250, 103.600],
  ["M9", 118.250, 105.600],
  ["M9", 118.250, 107.600],
  ["M9", 118.250, 109.600],
  ["M9", 118.250, 111.600],
  ["M9", 118.250, 113.600],
  ["M9", 128.250, 199.600],
  ["M9", 128.250, 201.600],
  ["M9", 128.250, 203.600],
  ["M9", 128.250, 205.600],
  ["M9", 128.250, 207.600],
  ["M9", 128.250, 209.600],
  ["M9", 128.250, 211.600],
  ["M9", 128.250, 213.600],
  ["M9", 118.250, 199.600],
  ["M9", 118.250, 201.600],
  ["M9", 118.250, 203.600],
  ["M9", 118.250, 205.600],
  ["M9", 118.250, 207.600],
  ["M9", 118.250, 209.600],
  ["M9", 118.250, 211.600],
  ["M9", 118.250, 213.600],
  ["M9", 128.250, 299.600],
  ["M9", 128.250, 301.600],
  ["M9", 128.250, 303.600],
  ["M9", 128.250, 305.600],
  ["M9", 128.250, 307.600],
  ["M9", 128.250, 309.600],
  ["M9", 128.250, 311.600],
  ["M9", 118.250, 299.600],
  ["M9", 118.250, 301.600],
  ["M9", 118.250, 303.600],
  ["M9", 118.250, 305.600],
  ["M9", 118.250, 307.600],
  ["M9", 118.250, 309.600],
  ["M9", 118.250, 311.600],
  ["M9", 178.250, 49.600],
  ["M9", 178.250, 51.600],
  ["M9", 178.250, 53.600],
  ["M9", 178.250, 55.600],
  ["M9", 178.250, 57.600],
  ["M9", 178.250, 59.600],
  ["M9", 178.250, 61.600],
  ["M9", 178.250, 63.600],
  ["M9", 168.250, 49.600],
  ["M9", 168.250, 51.600],
  ["M9", 168.250, 53.600],
  ["M9", 168.250, 55.600],
  ["M9", 168.250, 57.600],
  ["M9", 168.250, 59.600],
  ["M9", 168.250, 61.600],
  ["M9", 168.250, 63.600],
  ["M9", 178.250, 149.600],
  ["M9", 178.250, 151.600],
  ["M9", 178.250, 153.600],
  ["M9", 178.250, 155.600],
  ["M9", 178.250, 157.600],
  ["M9", 178.250, 159.600],
  ["M9", 178.250, 161.600],
  ["M9", 178.250, 163.600],
  ["M9", 168.250, 149.600],
  ["M9", 168.250, 151.600],
  ["M9", 168.250, 153.600],
  ["M9", 168.250, 155.600],
  ["M9", 168.250, 157.600],
  ["M9", 168.250, 159.600],
  ["M9", 168.250, 161.600],
  ["M9", 168.250, 163.600],
  ["M9", 178.250, 249.600],
  ["M9", 178.250, 251.600],
  ["M9", 178.250, 253.600],
  ["M9", 178.250, 255.600],
  ["M9", 178.250, 257.600],
  ["M9", 178.250, 259.600],
  ["M9", 178.250, 261.600],
  ["M9", 178.250, 263.600],
  ["M9", 168.250, 249.600],
  ["M9", 168.250, 251.600],
  ["M9", 168.250, 253.600],
  ["M9", 168.250, 255.600],
  ["M9", 168.250, 257.600],
  ["M9", 168.250, 259.600],
  ["M9", 168.250, 261.600],
  ["M9", 168.250, 263.600],
  ["M9", 228.250, 1.600],
  ["M9", 228.250, 3.600],
  ["M9", 228.250, 5.600],
  ["M9", 228.250, 7.600],
  ["M9", 228.250, 9.600],
  ["M9", 228.250, 11.600],
  ["M9", 228.250, 13.600],
  ["M9", 218.250, 1.600],
  ["M9", 218.250, 3.600],
  ["M9", 218.250, 5.600],
  ["M9", 218.250, 7.600],
  ["M9", 218.250, 9.600],
  ["M9", 218.250, 11.600],
  ["M9", 218.250, 13.600],
  ["M9", 228.250, 99.600],
  ["M9", 228.250, 101.600],
  ["M9", 228.250, 103.600],
  ["M9", 228.250, 105.600],
  ["M9", 228.250, 107.600],
  ["M9", 228.250, 109.600],
  ["M9", 228.250, 111.600],
  ["M9", 228.250, 113.600],
  ["M9", 218.250, 99.600],
  ["M9", 218.250, 101.600],
  ["M9", 218.250, 103.600],
  ["M9", 218.250, 105.600],
  ["M9", 218.250, 107.600],
  ["M9", 218.250, 109.600],
  ["M9", 218.250, 111.600],
  ["M9", 218.250, 113.600],
  ["M9", 228.250, 199.600],
  ["M9", 228.250, 201.600],
  ["M9", 228.250, 203.600],
  ["M9", 228.250, 205.600],
  ["M9", 228.250, 207.600],
  ["M9", 228.250, 209.600],
  ["M9", 228.250, 211.600],
  ["M9", 228.250, 213.600],
  ["M9", 218.250, 199.600],
  ["M9", 218.250, 201.600],
  ["M9", 218.250, 203.600],
  ["M9", 218.250, 205.600],
  ["M9", 218.250, 207.600],
  ["M9", 218.250, 209.600],
  ["M9", 218.250, 211.600],
  ["M9", 218.250, 213.600],
  ["M9", 228.250, 299.600],
  ["M9", 228.250, 301.600],
  ["M9", 228.250, 303.600],
  ["M9", 228.250, 305.600],
  ["M9", 228.250, 307.600],
  ["M9", 228.250, 309.600],
  ["M9", 228.250, 311.600],
  ["M9", 218.250, 299.600],
  ["M9", 218.250, 301.600],
  ["M9", 218.250, 303.600],
  ["M9", 218.250, 305.600],
  ["M9", 218.250, 307.600],
  ["M9", 218.250, 309.600],
  ["M9", 218.250, 311.600],
  ["M9", 278.250, 49.600],
  ["M9", 278.250, 51.600],
  ["M9", 278.250, 53.600],
  ["M9", 278.250, 55.600],
  ["M9", 278.250, 57.600],
  ["M9", 278.250, 59.600],
  ["M9", 278.250, 61.600],
  ["M9", 278.250, 63.600],
  ["M9", 268.250, 49.600],
  ["M9", 268.250, 51.600],
  ["M9", 268.250, 53.600],
  ["M9", 268.250, 55.600],
  ["M9", 268.250, 57.600],
  ["M9", 268.250, 59.600],
  ["M9", 268.250, 61.600],
  ["M9", 268.250, 63.600],
  ["M9", 278.250, 149.600],
  ["M9", 278.250, 151.600],
  ["M9", 278.250, 153.600],
  ["M9", 278.250, 155.600],
  ["M9", 278.250, 157.600],
  ["M9", 278.250, 159.600],
  ["M9", 278.250, 161.600],
  ["M9", 278.250, 163.600],
  ["M9", 268.250, 149.600],
  ["M9", 268.250, 151.600],
  ["M9", 268.250, 153.600],
  ["M9", 268.250, 155.600],
  ["M9", 268.250, 157.600],
  ["M9", 268.250, 159.600],
  ["M9", 268.250, 161.600],
  ["M9", 268.250, 163.600],
  ["M9", 278.250, 249.600],
  ["M9", 278.250, 251.600],
  ["M9", 278.250, 253.600],
  ["M9", 278.250, 255.600],
  ["M9", 278.250, 257.600],
  ["M9", 278.250, 259.600],
  ["M9", 278.250, 261.600],
  ["M9", 278.250, 263.600],
  ["M9", 268.250, 249.600],
  ["M9", 268.250, 251.600],
  ["M9", 268.250, 253.600],
  ["M9", 268.250, 255.600],
  ["M9", 268.250, 257.600],
  ["M9", 268.250, 259.600],
  ["M9", 268.250, 261.600],
  ["M9", 268.250, 263.600],
  ["M9", 328.250, 1.600],
  ["M9", 328.250, 3.600],
  ["M9", 328.250, 5.600],
  ["M9", 328.250, 7.600],
  ["M9", 328.250, 9.600],
  ["M9", 328.250, 11.600],
  ["M9", 328.250, 13.600],
  ["M9", 318.250, 1.600],
  ["M9", 318.250, 3.600],
  ["M9", 318.250, 5.600],
  ["M9", 318.250, 7.600],
  ["M9", 318.250, 9.600],
  ["M9", 318.250, 11.600],
  ["M9", 318.250, 13.600],
  ["M9", 328.250, 99.600],
  ["M9", 328.250, 101.600],
  ["M9", 328.250, 103.600],
  ["M9", 328.250, 105.600],
  ["M9", 328.250, 107.600],
  ["M9", 328.250, 109.600],
  ["M9", 328.250, 111.600],
  ["M9", 328.250, 113.600],
  ["M9", 318.250, 99.600],
  ["M9", 318.250, 101.600],
  ["M9", 318.250, 103.600],
  ["M9", 318.250, 105.600],
  ["M9", 318.250, 107.600],
  ["M9", 318.250, 109.600],
  ["M9", 318.250, 111.600],
  ["M9", 318.250, 113.600],
  ["M9", 328.250, 199.600],
  ["M9", 328.250, 201.600],
  ["M9", 328.250, 203.600],
  ["M9", 328.250, 205.600],
  ["M9", 328.250, 207.600],
  ["M9", 328.250, 209.600],
  ["M9", 328.250, 211.600],
  ["M9", 328.250, 213.600],
  ["M9", 318.250, 199.600],
  ["M9", 318.250, 201.600],
  ["M9", 318.250, 203.600],
  ["M9", 318.250, 205.600],
  ["M9", 318.250, 207.600],
  ["M9", 318.250, 209.600],
  ["M9", 318.250, 211.600],
  ["M9", 318.250, 213.600],
  ["M9", 328.250, 299.600],
  ["M9", 328.250, 301.600],
  ["M9", 328.250, 303.600],
  ["M9", 328.250, 305.600],
  ["M9", 328.250, 307.600],
  ["M9", 328.250, 309.600],
  ["M9", 328.250, 311.600],
  ["M9", 318.250, 299.600],
  ["M9", 318.250, 301.600],
  ["M9", 318.250, 303.600],
  ["M9", 318.250, 305.600],
  ["M9", 318.250, 307.600],
  ["M9", 318.250, 309.600],
  ["M9", 318.250, 311.600],
  ["M9", 378.250, 49.600],
  ["M9", 378.250, 51.600],
  ["M9", 378.250, 53.600],
  ["M9", 378.250, 55.600],
  ["M9", 378.250, 57.600],
  ["M9", 378.250, 59.600],
  ["M9", 378.250, 61.600],
  ["M9", 378.250, 63.600],
  ["M9", 368.250, 49.600],
  ["M9", 368.250, 51.600],
  ["M9", 368.250, 53.600],
  ["M9", 368.250, 55.600],
  ["M9", 368.250, 57.600],
  ["M9", 368.250, 59.600],
  ["M9", 368.250, 61.600],
  ["M9", 368.250, 63.600],
  ["M9", 378.250, 149.600],
  ["M9", 378.250, 151.600],
  ["M9", 378.250, 153.600],
  ["M9", 378.250, 155.600],
  ["M9", 378.250, 157.600],
  ["M9", 378.250, 159.600],
  ["M9", 378.250, 161.600],
  ["M9", 378.250, 163.600],
  ["M9", 368.250, 149.600],
  ["M9", 368.250, 151.600],
  ["M9", 368.250, 153.600],
  ["M9", 368.250, 155.600],
  ["M9", 368.250, 157.600],
  ["M9", 368.250, 159.600],
  ["M9", 368.250, 161.600],
  ["M9", 368.250, 163.600],
  ["M9", 378.250, 249.600],
  ["M9", 378.250, 251.600],
  ["M9", 378.250, 253.600],
  ["M9", 378.250, 255.600],
  ["M9", 378.250, 257.600],
  ["M9", 378.250, 259.600],
  ["M9", 378.250, 261.600],
  ["M9", 378.250, 263.600],
  ["M9", 368.250, 249.600],
  ["M9", 368.250, 251.600],
  ["M9", 368.250, 253.600],
  ["M9", 368.250, 255.600],
  ["M9", 368.250, 257.600],
  ["M9", 368.250, 259.600],
  ["M9", 368.250, 261.600],
  ["M9", 368.250, 263.600],
]
sources.VSS = [
  ["M9", 23.250, 49.600],
  ["M9", 23.250, 51.600],
  ["M9", 23.250, 53.600],
  ["M9", 23.250, 55.600],
  ["M9", 23.250, 57.600],
  ["M9", 23.250, 59.600],
  ["M9", 23.250, 61.600],
  ["M9", 23.250, 63.600],
  ["M9", 13.250, 49.600],
  ["M9", 13.250, 51.600],
  ["M9", 13.250, 53.600],
  ["M9", 13.250, 55.600],
  ["M9", 13.250, 57.600],
  ["M9", 13.250, 59.600],
  ["M9", 13.250, 61.600],
  ["M9", 13.250, 63.600],
  ["M9", 23.250, 149.600],
  ["M9", 23.250, 151.600],
  ["M9", 23.250, 153.600],
  ["M9", 23.250, 155.600],
  ["M9", 23.250, 157.600],
  ["M9", 23.250, 159.600],
  ["M9", 23.250, 161.600],
  ["M9", 23.250, 163.600],
  ["M9", 13.250, 149.600],
  ["M9", 13.250, 151.600],
  ["M9", 13.250, 153.600],
  ["M9", 13.250, 155.600],
  ["M9", 13.250, 157.600],
  ["M9", 13.250, 159.600],
  ["M9", 13.250, 161.600],
  ["M9", 13.250, 163.600],
  ["M9", 23.250, 249.600],
  ["M9", 23.250, 251.600],
  ["M9", 23.250, 253.600],
  ["M9", 23.250, 255.600],
  ["M9", 23.250, 257.600],
  ["M9", 23.250, 259.600],
  ["M9", 23.250, 261.600],
  ["M9", 23.250, 263.600],
  ["M9", 13.250, 249.600],
  ["M9", 13.250, 251.600],
  ["M9", 13.250, 253.600],
  ["M9", 13.250, 255.600],
  ["M9", 13.250, 257.600],
  ["M9", 13.250, 259.600],
  ["M9", 13.250, 261.600],
  ["M9", 13.250, 263.600],
  ["M9", 73.250, 1.600],
  ["M9", 73.250, 3.600],
  ["M9", 73.250, 5.600],
  ["M9", 73.250, 7.600],
  ["M9", 73.250, 9.600],
  ["M9", 73.250, 11.600],
  ["M9", 73.250, 13.600],
  ["M9", 63.250, 1.600],
  ["M9", 63.250, 3.600],
  ["M9", 63.250, 5.600],
  ["M9", 63.250, 7.600],
  ["M9", 63.250, 9.600],
  ["M9", 63.250, 11.600],
  ["M9", 63.250, 13.600],
  ["M9", 73.250, 99.600],
  ["M9", 73.250, 101.600],
  ["M9", 73.250, 103.600],
  ["M9", 73.250, 105.600],
  ["M9", 73.250, 107.600],
  ["M9", 73.250, 109.600],
  ["M9", 73.250, 111.600],
  ["M9", 73.250, 113.600],
  ["M9", 63.250, 99.600],
  ["M9", 63.250, 101.600],
  ["M9", 63.250, 103.600],
  ["M9", 63.250, 105.600],
  ["M9", 63.250, 107.600],
  ["M9", 63.250, 109.600],
  ["M9", 63.250, 111.600],
  ["M9", 63.250, 113.600],
  ["M9", 73.250, 199.600],
  ["M9", 73.250, 201.600],
  ["M9", 73.250, 203.600],
  ["M9", 73.250, 205.600],
  ["M9", 73.250, 207.600],
  ["M9", 73.250, 209.600],
  ["M9", 73.250, 211.600],
  ["M9", 73.250, 213.600],
  ["M9", 63.250, 199.600],
  ["M9", 63.250, 201.600],
  ["M9", 63.250, 203.600],
  ["M9", 63.250, 205.600],
  ["M9", 63.250, 207.600],
  ["M9", 63.250, 209.600],
  ["M9", 63.250, 211.600],
  ["M9", 63.250, 213.600],
  ["M9", 73.250, 299.600],
  ["M9", 73.250, 301.600],
  ["M9", 73.250, 303.600],
  ["M9", 73.250, 305.600],
  ["M9", 73.250, 307.600],
  ["M9", 73.250, 309.600],
  ["M9", 73.250, 311.600],
  ["M9", 63.250, 299.600],
  ["M9", 63.250, 301.600],
  ["M9", 63.250, 303.600],
  ["M9", 63.250, 305.600],
  ["M9", 63.250, 307.600],
  ["M9", 63.250, 309.600],
  ["M9", 63.250, 311.600],
  ["M9", 123.250, 49.600],
  ["M9", 123.250, 51.600],
  ["M9", 123.250, 53.600],
  ["M9", 123.250, 55.600],
  ["M9", 123.250, 57.600],
  ["M9", 123.250, 59.600],
  ["M9", 123.250, 61.600],
  ["M9", 123.250, 63.600],
  ["M9", 113.250, 49.600],
  ["M9", 113.250, 51.600],
  ["M9", 113.250, 53.600],
  ["M9", 113.250, 55.600],
  ["M9", 113.250, 57.600],
  ["M9", 113.250, 59.600],
  ["M9", 113.250, 61.600],
  ["M9", 113.250, 63.600],
  ["M9", 123.250, 149.600],
  ["M9", 123.250, 151.600],
  ["M9", 123.250, 153.600],
  ["M9", 123.250, 155.600],
  ["M9", 123.250, 157.600],
  ["M9", 123.250, 159.600],
  ["M9", 123.250, 161.600],
  ["M9", 123.250, 163.600],
  ["M9", 113.250, 149.600],
  ["M9", 113.250, 151.600],
  ["M9", 113.250, 153.600],
  ["M9", 113.250, 155.600],
  ["M9", 113.250, 157.600],
  ["M9", 113.250, 159.600],
  ["M9", 113.250, 161.600],
  ["M9", 113.250, 163.600],
  ["M9", 123.250, 249.600],
  ["M9", 123.250, 251.600],
  ["M9", 123.250, 253.600],
  ["M9", 123.250, 255.600],
  ["M9", 123.250, 257.600],
  ["M9", 123.250, 259.600],
  ["M9", 123.250, 261.600],
  ["M9", 123.250, 263.600],
  ["M9", 113.250, 249.600],
  ["M9", 113.250, 251.600],
  ["M9", 113.250, 253.600],
  ["M9", 113.250, 255.600],
  ["M9", 113.250, 257.600],
  ["M9", 113.250, 259.600],
  ["M9", 113.250, 261.600],
  ["M9", 113.250, 263.600],
  ["M9", 173.250, 1.600],
  ["M9", 173.250, 3.600],
  ["M9", 173.250, 5.600],
  ["M9", 173.250, 7.600],
  ["M9", 173.250, 9.600],
  ["M9", 173.250, 11.600],
  ["M9", 173.250, 13.600],
  ["M9", 163.250, 1.600],
  ["M9", 163.250, 3.600],
  ["M9", 163.250, 5.600],
  ["M9", 163.250, 7.600],
  ["M9", 163.250, 9.600],
  ["M9", 163.250, 11.600],
  ["M9", 163.250, 13.600],
  ["M9", 173.250, 99.600],
  ["M9", 173.250, 101.600],
  ["M9", 173.250, 103.600],
  ["M9", 173.250, 105.600],
  ["M9", 173.250, 107.600],
  ["M9", 173.250, 109.600],
  ["M9", 173.250, 111.600],
  ["M9", 173.250, 113.600],
  ["M9", 163.250, 99.600],
  ["M9", 163.250, 101.600],
  ["M9", 163.250, 103.600],
  ["M9", 163.250, 105.600],
  ["M9", 163.250, 107.600],
  ["M9", 163.250, 109.600],
  ["M9", 163.250, 111.600],
  ["M9", 163.250, 113.600],
  ["M9", 173.250, 199.600],
  ["M9", 173.250, 201.600],
  ["M9", 173.250, 203.600],
  ["M9", 173.250, 205.600],
  ["M9", 173.250, 207.600],
  ["M9", 173.250, 209.600],
  ["M9", 173.250, 211.600],
  ["M9", 173.250, 213.600],
  ["M9", 163.250, 199.600],
  ["M9", 163.250, 201.600],
  ["M9", 163.250, 203.600],
  ["M9", 163.250, 205.600],
  ["M9", 163.250, 207.600],
  ["M9", 163.250, 209.600],
  ["M9", 163.250, 211.600],
  ["M9", 163.250, 213.600],
  ["M9", 173.250, 299.600],
  ["M9", 173.250, 301.600],
  ["M9", 173.250, 303.600],
  ["M9", 173.250, 305.600],
  ["M9", 173.250, 307.600],
  ["M9", 173.250, 309.600],
  ["M9", 173.250, 311.600],
  ["M9", 163.250, 299.600],
  ["M9", 163.250, 301.600],
  ["M9", 163.250, 303.600],
  ["M9", 163.250, 305.600],
  ["M9", 163.250, 307.600],
  ["M9", 163.250, 309.600],
  ["M9", 163.250, 311.600],
  ["M9", 223.250, 49.600],
  ["M9", 223.250, 51.600],
  ["M9", 223.250, 53.600],
  ["M9", 223.250, 55.600],
  ["M9", 223.250, 57.600],
  ["M9", 223.250, 59.600],
  ["M9", 223.250, 61.600],
  ["M9", 223.250, 63.600],
  ["M9", 213.250, 49.600],
  ["M9", 213.250, 51.600],
  ["M9", 213.250, 53.600],
  ["M9", 213.250, 55.600],
  ["M9", 213.250, 57.600],
  ["M9", 213.250, 59.600],
  ["M9", 213.250, 61.600],
  ["M9", 213.250, 63.600],
  ["M9", 223.250, 149.600],
  ["M9", 223.250, 151.600],
  ["M9", 223.250, 153.600],
  ["M9", 223.250, 155.600],
  ["M9", 223.250, 157.600],
  ["M9", 223.250, 159.600],
  ["M9", 223.250, 161.600],
  ["M9", 223.250, 163.600],
  ["M9", 213.250, 149.600],
  ["M9", 213.250, 151.600],
  ["M9", 213.250, 153.600],
  ["M9", 213.250, 155.600],
  ["M9", 213.250, 157.600],
  ["M9", 213.250, 159.600],
  ["M9", 213.250, 161.600],
  ["M9", 213.250, 163.600],
  ["M9", 223.250, 249.600],
  ["M9", 223.250, 251.600],
  ["M9", 223.250, 253.600],
  ["M9", 223.250, 255.600],
  ["M9", 223.250, 257.600],
  ["M9", 223.250, 259.600],
  ["M9", 223.250, 261.600],
  ["M9", 223.250, 263.600],
  ["M9", 213.250, 249.600],
  ["M9", 213.250, 251.600],
  ["M9", 213.250, 253.600],
  ["M9", 213.250, 255.600],
  ["M9", 213.250, 257.600],
  ["M9", 213.250, 259.600],
  ["M9", 213.250, 261.600],
  ["M9", 213.250, 263.600],
  ["M9", 273.250, 1.600],
  ["M9", 273.250, 3.600],
  ["M9", 273.250, 5.600],
  ["M9", 273.250, 7.600],
  ["M9", 273.250, 9.600],
  ["M9", 273.250, 11.600],
  ["M9", 273.250, 13.600],
  ["M9", 263.250, 1.600],
  ["M9", 263.250, 3.600],
  ["M9", 263.250, 5.600],
  ["M9", 263.250, 7.600],
  ["M9", 263.250, 9.600],
  ["M9", 263.250, 11.600],
  ["M9", 263.250, 13.600],
  ["M9", 273.250, 99.600],
  ["M9", 273.250, 101.600],
  ["M9", 273.250, 103.600],
  ["M9", 273.250, 105.600],
  ["M9", 273.250, 107.600],
  ["M9", 273.250, 109.600],
  ["M9", 273.250, 111.600],
  ["M9", 273.250, 113.600],
  ["M9", 263.250, 99.600],
  ["M9", 263.250, 101.600],
  ["M9", 263.250, 103.600],
  ["M9", 263.250, 105.600],
  ["M9", 263.250, 107.600],
  ["M9", 263.250, 109.600],
  ["M9", 263.250, 111.600],
  ["M9", 263.250, 113.600],
  ["M9", 273.250, 199.600],
  ["M9", 273.250, 201.600],
  ["M9", 273.250, 203.600],
  ["M9", 273.250, 205.600],
  ["M9", 273.250, 207.600],
  ["M9", 273.250, 209.600],
  ["M9", 273.250, 211.600],
  ["M9", 273.250, 213.600],
  ["M9", 263.250, 199.600],
  ["M9", 263.250, 201.600],
  ["M9", 263.250, 203.600],
  ["M9", 263.250, 205.600],
  ["M9", 263.250, 207.600],
  ["M9", 263.250, 209.600],
  ["M9", 263.250, 211.600],
  ["M9", 263.250, 213.600],
  ["M9", 273.250, 299.600],
  ["M9", 273.250, 301.600],
  ["M9", 273.250, 303.600],
  ["M9", 273.250, 305.600],
  ["M9", 273.250, 307.600],
  ["M9", 273.250, 309.600],
  ["M9", 273.250, 311.600],
  ["M9", 263.250, 299.600],
  ["M9", 263.250, 301.600],
  ["M9", 263.250, 303.600],
  ["M9", 263.250, 305.600],
  ["M9", 263.250, 307.600],
  ["M9", 263.250, 309.600],
  ["M9", 263.250, 311.600],
  ["M9", 323.250, 49.600],
  ["M9", 323.250, 51.600],
  ["M9", 323.250, 53.600],
  ["M9", 323.250, 55.600],
  ["M9", 323.250, 57.600],
  ["M9", 323.250, 59.600],
  ["M9", 323.250, 61.600],
  ["M9", 323.250, 63.600],
  ["M9", 313.250, 49.600],
  ["M9", 313.250, 51.600],
  ["M9", 313.250, 53.600],
  ["M9", 313.250, 55.600],
  ["M9", 313.250, 57.600],
  ["M9", 313.250, 59.600],
  ["M9", 313.250, 61.600],
  ["M9", 313.250, 63.600],
  ["M9", 323.250, 149.600],
  ["M9", 323.250, 151.600],
  ["M9", 323.250, 153.600],
  ["M9", 323.250, 155.600],
  ["M9", 323.250, 157.600],
  ["M9", 323.250, 159.600],
  ["M9", 323.250, 161.600],
  ["M9", 323.250, 163.600],
  ["M9", 313.250, 149.600],
  ["M9", 313.250, 151.600],
  ["M9", 313.250, 153.600],
  ["M9", 313.250, 155.600],
  ["M9", 313.250, 157.600],
  ["M9", 313.250, 159.600],
  ["M9", 313.250, 161.600],
  ["M9", 313.250, 163.600],
  ["M9", 323.250, 249.600],
  ["M9", 323.250, 251.600],
  ["M9", 323.250, 253.600],
  ["M9", 323.250, 255.600],
  ["M9", 323.250, 257.600],
  ["M9", 323.250, 259.600],
  ["M9", 323.250, 261.600],
  ["M9", 323.250, 263.600],
  ["M9", 313.250, 249.600],
  ["M9", 313.250, 251.600],
  ["M9", 313.250, 253.600],
  ["M9", 313.250, 255.600],
  ["M9", 313.250, 257.600],
  ["M9", 313.250, 259.600],
  ["M9", 313.250, 261.600],
  ["M9", 313.250, 263.600],
  ["M9", 373.250, 1.600],
  ["M9", 373.250, 3.600],
  ["M9", 373.250, 5.600],
  ["M9", 373.250, 7.600],
  ["M9", 373.250, 9.600],
  ["M9", 373.250, 11.600],
  ["M9", 373.250, 13.600],
  ["M9", 363.250, 1.600],
  ["M9", 363.250, 3.600],
  ["M9", 363.250, 5.600],
  ["M9", 363.250, 7.600],
  ["M9", 363.250, 9.600],
  ["M9", 363.250, 11.600],
  ["M9", 363.250, 13.600],
  ["M9", 373.250, 99.600],
  ["M9", 373.250, 101.600],
  ["M9", 373.250, 103.600],
  ["M9", 373.250, 105.600],
  ["M9", 373.250, 107.600],
  ["M9", 373.250, 109.600],
  ["M9", 373.250, 111.600],
  ["M9", 373.250, 113.600],
  ["M9", 363.250, 99.600],
  ["M9", 363.250, 101.600],
  ["M9", 363.250, 103.600],
  ["M9", 363.250, 105.600],
  ["M9", 363.250, 107.600],
  ["M9", 363.250, 109.600],
  ["M9", 363.250, 111.600],
  ["M9", 363.250, 113.600],
  ["M9", 373.250, 199.600],
  ["M9", 373.250, 201.600],
  ["M9", 373.250, 203.600],
  ["M9", 373.250, 205.600],
  ["M9", 373.250, 207.600],
  ["M9", 373.250, 209.600],
  ["M9", 373.250, 211.600],
  ["M9", 373.250, 213.600],
  ["M9", 363.250, 199.600],
  ["M9", 363.250, 201.600],
  ["M9", 363.250, 203.600],
  ["M9", 363.250, 205.600],
  ["M9", 363.250, 207.600],
  ["M9", 363.250, 209.600],
  ["M9", 363.250, 211.600],
  ["M9", 363.250, 213.600],
  ["M9", 373.250, 299.600],
  ["M9", 373.250, 301.600],
  ["M9", 373.250, 303.600],
  ["M9", 373.250, 305.600],
  ["M9", 373.250, 307.600],
  ["M9", 373.250, 309.600],
  ["M9", 373.250, 311.600],
  ["M9", 363.250, 299.600],
  ["M9", 363.250, 301.600],
  ["M9", 363.250, 303.600],
  ["M9", 363.250, 305.600],
  ["M9", 363.250, 307.600],
  ["M9", 363.250, 309.600],
  ["M9", 363.250, 311.600],
]
