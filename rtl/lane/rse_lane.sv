// ------------------------------------------------------------------
// rse_lane.sv    one ring lane, hardened once and placed four times
// ------------------------------------------------------------------

module rse_lane
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---- ring ingress, west ----------------------------------------
  input  logic                  ring_in_valid,
  input  logic [HDR_W-1:0]      ring_in_hdr,
  input  logic [FLIT_W-1:0]     ring_in_data,
  output logic                  ring_in_credit,
  output logic                  ring_in_rx_ready,
  input  logic                  ring_in_tx_ready,

  // ---- staging fill, west ----------------------------------------
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [FILL_W-1:0]     fill_data,
  input  logic [CHUNK_W-1:0]    fill_chunk,
  input  logic                  fill_last,

  // ---- ring egress, east -----------------------------------------
  output logic                  ring_out_valid,
  output logic [HDR_W-1:0]      ring_out_hdr,
  output logic [FLIT_W-1:0]     ring_out_data,
  input  logic                  ring_out_credit,
  input  logic                  ring_out_rx_ready,
  output logic                  ring_out_tx_ready,

  // ---- tracker, west ---------------------------------------------
  output logic                  trk_req_valid,
  output logic [CHUNK_W-1:0]    trk_req_chunk,
  output logic [1:0]            trk_req_kind,
  output logic                  trk_cmp_valid,
  output logic [CHUNK_W-1:0]    trk_cmp_chunk,
  input  logic                  trk_ready,
  input  logic                  trk_rel_valid,
  input  logic [CHUNK_W-1:0]    trk_rel_chunk,

  // ---- configuration and status ----------------------------------
  input  logic                  csr_enable,
  output logic                  csr_busy,
  output logic [PARK_W:0]       csr_parked,
  output logic                  csr_error,

  // ---- memory test -----------------------------------------------
  input  logic                  mbist_start,
  output logic                  mbist_done,
  output logic                  mbist_fail,

  // ---- scan ------------------------------------------------------
  input  logic                  test_mode,
  input  logic                  scan_enable,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

endmodule
