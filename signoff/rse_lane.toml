# ------------------------------------------------------------------
# rse_lane.toml    lane partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/rse_lane.limits.toml"
design  = "designs/rse_lane.json"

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
