`verilator_config
// ------------------------------------------------------------------
// lint.vlt    lint waivers for the tracker and scheduler
// ------------------------------------------------------------------

// The shared package serves every block, so most of its sizes are
// unused in any one module.
lint_off -rule UNUSEDPARAM -file "*rtl/common/rse_pkg.sv"
