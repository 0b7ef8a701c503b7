// ------------------------------------------------------------------
// rse_pkg.sv    shared sizes, header fields and request codes
// ------------------------------------------------------------------

package rse_pkg;

  // ---- sizes -----------------------------------------------------
  localparam int LANES         = 4;
  localparam int FLIT_W        = 256;
  localparam int HDR_W         = 32;
  localparam int FILL_W        = 128;
  localparam int CHUNK_W       = 8;
  localparam int INDEX_W       = 7;
  localparam int HOPS_W        = 4;
  localparam int BANK_FLITS    = 128;
  localparam int INGRESS_DEPTH = 16;
  localparam int PARK_DEPTH    = 64;
  localparam int PARK_W        = 6;
  localparam int REDUCE_SLOTS  = 8;
  localparam int LANE_ENTRIES  = 8;
  localparam int CHUNKS        = 256;
  localparam int PASS_W        = 530;
  localparam int LANE_CHAINS   = 17;
  localparam int TOP_CHAINS    = 10;
  localparam int SCAN_PORTS    = TOP_CHAINS + LANES * LANE_CHAINS;
  localparam int AXI_ADDR_W    = 16;
  localparam int AXI_DATA_W    = 32;

  // ---- header fields ---------------------------------------------
  localparam int HDR_CHUNK_LSB  = 0;
  localparam int HDR_INDEX_LSB  = 8;
  localparam int HDR_PHASE_BIT  = 15;
  localparam int HDR_FORMAT_BIT = 16;
  localparam int HDR_HOPS_LSB   = 17;

  localparam logic PHASE_RS = 1'b0;
  localparam logic PHASE_AG = 1'b1;

  localparam logic FORMAT_FP32 = 1'b0;
  localparam logic FORMAT_BF16 = 1'b1;

  // ---- tracker verdict codes -------------------------------------
  localparam logic [1:0] KIND_REDUCE  = 2'd0;
  localparam logic [1:0] KIND_PARK    = 2'd1;
  localparam logic [1:0] KIND_PASS    = 2'd2;
  localparam logic [1:0] KIND_RELEASE = 2'd3;

endpackage
