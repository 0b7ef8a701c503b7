# ------------------------------------------------------------------
# rse_top.toml    block top sign-off configuration
# ------------------------------------------------------------------

include = "signoff/rse_top.limits.toml"
design  = "designs/rse_top.json"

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

# ---- modes -------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/rse_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rse_top/shift.sdc"]
