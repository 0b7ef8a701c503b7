// ------------------------------------------------------------------
// rse_top.sv    four-lane ring reduce-scatter engine, block top
// ------------------------------------------------------------------

module rse_top
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_axi_en,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,

  // ---- lane 0 ring ingress and staging fill, west ----------------
  input  logic                  ring_in0_valid,
  input  logic [HDR_W-1:0]      ring_in0_hdr,
  input  logic [FLIT_W-1:0]     ring_in0_data,
  output logic                  ring_in0_credit,
  output logic                  ring_in0_rx_ready,
  input  logic                  ring_in0_tx_ready,
  input  logic                  fill0_valid,
  output logic                  fill0_ready,
  input  logic [FILL_W-1:0]     fill0_data,
  input  logic [CHUNK_W-1:0]    fill0_chunk,
  input  logic                  fill0_last,

  // ---- lane 0 ring egress, east ----------------------------------
  output logic                  ring_out0_valid,
  output logic [HDR_W-1:0]      ring_out0_hdr,
  output logic [FLIT_W-1:0]     ring_out0_data,
  input  logic                  ring_out0_credit,
  input  logic                  ring_out0_rx_ready,
  output logic                  ring_out0_tx_ready,

  // ---- lane 1 ring ingress and staging fill, west ----------------
  input  logic                  ring_in1_valid,
  input  logic [HDR_W-1:0]      ring_in1_hdr,
  input  logic [FLIT_W-1:0]     ring_in1_data,
  output logic                  ring_in1_credit,
  output logic                  ring_in1_rx_ready,
  input  logic                  ring_in1_tx_ready,
  input  logic                  fill1_valid,
  output logic                  fill1_ready,
  input  logic [FILL_W-1:0]     fill1_data,
  input  logic [CHUNK_W-1:0]    fill1_chunk,
  input  logic                  fill1_last,

  // ---- lane 1 ring egress, east ----------------------------------
  output logic                  ring_out1_valid,
  output logic [HDR_W-1:0]      ring_out1_hdr,
  output logic [FLIT_W-1:0]     ring_out1_data,
  input  logic                  ring_out1_credit,
  input  logic                  ring_out1_rx_ready,
  output logic                  ring_out1_tx_ready,

  // ---- lane 2 ring ingress and staging fill, west ----------------
  input  logic                  ring_in2_valid,
  input  logic [HDR_W-1:0]      ring_in2_hdr,
  input  logic [FLIT_W-1:0]     ring_in2_data,
  output logic                  ring_in2_credit,
  output logic                  ring_in2_rx_ready,
  input  logic                  ring_in2_tx_ready,
  input  logic                  fill2_valid,
  output logic                  fill2_ready,
  input  logic [FILL_W-1:0]     fill2_data,
  input  logic [CHUNK_W-1:0]    fill2_chunk,
  input  logic                  fill2_last,

  // ---- lane 2 ring egress, east ----------------------------------
  output logic                  ring_out2_valid,
  output logic [HDR_W-1:0]      ring_out2_hdr,
  output logic [FLIT_W-1:0]     ring_out2_data,
  input  logic                  ring_out2_credit,
  input  logic                  ring_out2_rx_ready,
  output logic                  ring_out2_tx_ready,

  // ---- lane 3 ring ingress and staging fill, west ----------------
  input  logic                  ring_in3_valid,
  input  logic [HDR_W-1:0]      ring_in3_hdr,
  input  logic [FLIT_W-1:0]     ring_in3_data,
  output logic                  ring_in3_credit,
  output logic                  ring_in3_rx_ready,
  input  logic                  ring_in3_tx_ready,
  input  logic                  fill3_valid,
  output logic                  fill3_ready,
  input  logic [FILL_W-1:0]     fill3_data,
  input  logic [CHUNK_W-1:0]    fill3_chunk,
  input  logic                  fill3_last,

  // ---- lane 3 ring egress, east ----------------------------------
  output logic                  ring_out3_valid,
  output logic [HDR_W-1:0]      ring_out3_hdr,
  output logic [FLIT_W-1:0]     ring_out3_data,
  input  logic                  ring_out3_credit,
  input  logic                  ring_out3_rx_ready,
  output logic                  ring_out3_tx_ready,

  // ---- AXI4-Lite and interrupt, north, on clk_axi ----------------
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [AXI_ADDR_W-1:0] axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [AXI_DATA_W-1:0] axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [AXI_DATA_W-1:0] axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  irq,

  // ---- pass-through bus, north to south ----------------------------
  input  logic [PASS_W-1:0]     pass_in,
  output logic [PASS_W-1:0]     pass_out,

  // ---- scan, south -------------------------------------------------
  input  logic                  test_mode,
  input  logic                  scan_enable,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

endmodule
