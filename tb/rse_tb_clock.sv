// ------------------------------------------------------------------
// rse_tb_clock.sv    core clock, AXI clock enable and edge count
// ------------------------------------------------------------------

module rse_tb_clock (
  output logic   clk        = 1'b0,
  output logic   clk_axi_en = 1'b0,
  output logic   axi_edge   = 1'b0,
  output longint edge_count = 0
);

  localparam realtime DRIVE_DELAY = 100ps;

  real period_ns;
  int  high_ps;
  int  low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
  end

  // ---- clock enable ----------------------------------------------
  // An intra-assignment delay suspends the whole process in this simulator, so the
  // enable flips in a process of its own to keep the clock period exact.
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    clk_axi_en = ~clk_axi_en;
  end

  // ---- clock and enable ------------------------------------------
  // axi_edge is set before the rising edge and holds through the cycle,
  // so every process woken by the edge knows whether clk_axi rose with
  // it. clk_axi_en flips after the edge, as the parent's controller does.
  initial begin
    #1ps;
    forever begin
      #(low_ps * 1ps);
      edge_count = edge_count + 1;
      axi_edge   = clk_axi_en;
      clk        = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

endmodule
