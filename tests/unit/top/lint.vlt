// ------------------------------------------------------------------
// lint.vlt    lint waivers for the block top
// ------------------------------------------------------------------

`verilator_config

// ---- rse_top ---------------------------------------------------
// PARKED reads the lanes' own counts, so the tracker's copy is left open.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/rse_top.sv" -match "*parked_count*"
// The top's ten chains are stitched by the flow after synthesis.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rse_top.sv" -match "*scan_in*[9:0]*"

// ---- rse_axi_slave ---------------------------------------------
// Registers are word-aligned, so the byte offset is not decoded.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/rse_axi_slave.sv" -match "*addr*[1:0]*"

// ---- bench models ----------------------------------------------
lint_off -rule DECLFILENAME -file "*tests/unit/top/icg_model.sv"
