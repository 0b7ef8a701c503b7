// ------------------------------------------------------------------
// rse_clock_reset.sv    AXI clock gate and reset synchronizers
// ------------------------------------------------------------------

module rse_clock_reset
  import rse_pkg::*;
(
  input  logic             clk,
  input  logic             clk_axi_en,
  input  logic             rst_n,
  input  logic             axi_rst_n,
  input  logic             test_mode,
  input  logic             scan_enable,

  output logic             clk_axi,
  output logic             top_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic             axi_slave_rst_n
);

  logic core_rst_synced;
  logic core_rst_selected;
  logic core_rst_stage1;
  logic axi_rst_synced;

  // ---- AXI clock -------------------------------------------------
  rse_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (clk_axi_en),
    .scan_enable (scan_enable),
    .gclk        (clk_axi)
  );

  // ---- core reset ------------------------------------------------
  rse_sync2 u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_synced)
  );

  assign core_rst_selected = test_mode ? rst_n : core_rst_synced;

  // Every destination sits exactly two registers behind the
  // synchronizer, so the top and all four lanes leave reset together.
  always_ff @(posedge clk) begin
    core_rst_stage1 <= core_rst_selected;
    top_rst_n       <= core_rst_stage1;
    lane_rst_n      <= {LANES{core_rst_stage1}};
  end

  // ---- AXI reset -------------------------------------------------
  rse_sync2 u_axi_sync (
    .clk (clk_axi),
    .d   (axi_rst_n),
    .q   (axi_rst_synced)
  );

  assign axi_slave_rst_n = test_mode ? axi_rst_n : axi_rst_synced;

  // ---- clock controller contract ---------------------------------
  // The parent raises clk_axi_en on alternate core cycles. Any other
  // pattern moves the shared AXI edge and breaks the request handshake
  // between the AXI slave and the register file. The reset port also
  // disables the check, because after a random start the synchronized
  // reset and the sampled enable hold no real history yet.
  axi_enable_alternates : assert property (
    @(posedge clk) disable iff (!rst_n || !top_rst_n || test_mode)
      clk_axi_en != $past(clk_axi_en)
  ) else $error("clk_axi_en did not alternate on a core cycle");

endmodule
