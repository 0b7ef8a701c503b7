// ------------------------------------------------------------------
// lint.vlt    Verilator waivers for the lane lint run
// ------------------------------------------------------------------

`verilator_config

// The shared package also sizes the top level.
lint_off -rule UNUSEDPARAM -file "*rtl/common/rse_pkg.sv"

// The cell model carries the kit's cell name.
lint_off -rule DECLFILENAME -file "*tests/unit/lane/icg_model.sv"

// The reduction array is linted with its own unit bench.
lint_off -file "*rtl/lane/rse_reduce*.sv"

// Scan ports are used by the flow's chain stitching only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/rse_lane.sv" -match "*test_mode*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/rse_lane.sv" -match "*scan_in*"
