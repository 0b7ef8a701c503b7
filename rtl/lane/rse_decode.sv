// ------------------------------------------------------------------
// rse_decode.sv    entry to DEC, verdict, tracker requests, RD stage
// ------------------------------------------------------------------

module rse_decode
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  link_up,
  input  logic                  credit_ok,

  // ---- head of the ingress buffer --------------------------------
  input  logic                  head_valid,
  input  logic [HDR_W-1:0]      head_hdr,
  input  logic [FLIT_W-1:0]     head_data,
  input  logic [1:0]            head_hit,
  input  logic                  buffer_empty,
  output logic                  head_leave,

  // ---- release register ------------------------------------------
  input  logic                  rel_valid,
  input  logic [HDR_W-1:0]      rel_hdr,
  input  logic [FLIT_W-1:0]     rel_data,
  input  logic [1:0]            rel_hit,
  input  logic [1:0]            bank_drain,
  output logic                  rel_enter,

  // ---- parking entry ---------------------------------------------
  input  logic                  park_free,
  input  logic [PARK_W-1:0]     park_index,
  output logic                  park_take,

  // ---- staging read in DEC ---------------------------------------
  output logic                  read_issue,
  output logic                  read_bank,
  output logic [INDEX_W-1:0]    read_index,

  // ---- tracker ---------------------------------------------------
  input  logic                  cmp_valid,
  input  logic [CHUNK_W-1:0]    cmp_chunk,
  output logic                  trk_req_valid,
  output logic [CHUNK_W-1:0]    trk_req_chunk,
  output logic [1:0]            trk_req_kind,
  output logic                  trk_cmp_valid,
  output logic [CHUNK_W-1:0]    trk_cmp_chunk,
  input  logic                  trk_ready,

  // ---- RD stage --------------------------------------------------
  output logic                  enter,
  output logic                  rd_valid,
  output logic                  rd_park,
  output logic                  rd_add,
  output logic                  rd_format,
  output logic [HDR_W-1:0]      rd_hdr,
  output logic [FLIT_W-1:0]     rd_data,
  output logic [PARK_W-1:0]     rd_park_index
);

  localparam int AHEAD_MAX = 3;

  // ---- tracker ready input register ------------------------------
  logic trk_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_ready_q <= 1'b0;
    end else begin
      trk_ready_q <= trk_ready;
    end
  end

  // ---- entry conditions ------------------------------------------
  logic       base_ok;
  logic       head_ag;
  logic       head_staged;
  logic       head_ok;
  logic       rel_staged;
  logic       rel_ok;
  logic       rel_priority;
  logic       rel_go;
  logic       head_go;
  logic [1:0] ahead_q;

  assign base_ok      = enable & link_up & credit_ok;
  assign head_ag      = head_hdr[HDR_PHASE_BIT] == PHASE_AG;
  assign head_staged  = |head_hit;
  assign head_ok      = head_valid & base_ok & ((head_ag | head_staged) ? trk_ready_q : park_free);
  assign rel_staged   = |rel_hit;
  assign rel_ok       = rel_valid & base_ok & trk_ready_q & rel_staged;
  assign rel_priority = (|(rel_hit & bank_drain)) & (ahead_q != 2'(AHEAD_MAX));
  assign rel_go       = rel_ok & (~head_ok | rel_priority);
  assign head_go      = head_ok & ~rel_go;

  assign head_leave = head_go;
  assign rel_enter  = rel_go;
  assign park_take  = head_go & ~head_ag & ~head_staged;
  assign enter      = head_go | rel_go;

  // ---- cycles taken ahead of heads -------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_q <= '0;
    end else if (buffer_empty) begin
      ahead_q <= '0;
    end else if (rel_go && head_ok) begin
      ahead_q <= ahead_q + 1'b1;
    end
  end

  // ---- verdict ---------------------------------------------------
  logic [1:0] kind;

  always_comb begin
    if (rel_go) begin
      kind = KIND_RELEASE;
    end else if (head_ag) begin
      kind = KIND_PASS;
    end else if (head_staged) begin
      kind = KIND_REDUCE;
    end else begin
      kind = KIND_PARK;
    end
  end

  // ---- staging read ----------------------------------------------
  assign read_issue = rel_go | (head_go & ~head_ag & head_staged);
  assign read_bank  = rel_go ? rel_hit[1] : head_hit[1];
  assign read_index = rel_go ? rel_hdr[HDR_INDEX_LSB +: INDEX_W] : head_hdr[HDR_INDEX_LSB +: INDEX_W];

  // ---- outgoing header -------------------------------------------
  // A reduced flit leaves with hops decremented, and as all-gather when
  // that leaves 0. An RS flit that arrives with hops at 0 stays at 0.
  function automatic logic [HDR_W-1:0] reduced_hdr(input logic [HDR_W-1:0] hdr);
    logic [HDR_W-1:0]  out;
    logic [HOPS_W-1:0] hops;
    hops = hdr[HDR_HOPS_LSB +: HOPS_W];
    if (hops != '0) begin
      hops = hops - 1'b1;
    end
    out                         = hdr;
    out[HDR_HOPS_LSB +: HOPS_W] = hops;
    out[HDR_PHASE_BIT]          = (hops == '0) ? PHASE_AG : PHASE_RS;
    return out;
  endfunction

  logic [HDR_W-1:0] head_out_hdr;
  logic [HDR_W-1:0] rel_out_hdr;

  assign head_out_hdr = (head_ag | ~head_staged) ? head_hdr : reduced_hdr(head_hdr);
  assign rel_out_hdr  = reduced_hdr(rel_hdr);

  // ---- tracker request registers ---------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_req_valid <= 1'b0;
      trk_cmp_valid <= 1'b0;
    end else begin
      trk_req_valid <= enter;
      trk_cmp_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    trk_req_chunk <= rel_go ? rel_hdr[HDR_CHUNK_LSB +: CHUNK_W] : head_hdr[HDR_CHUNK_LSB +: CHUNK_W];
    trk_req_kind  <= kind;
    trk_cmp_chunk <= cmp_chunk;
  end

  // ---- RD stage registers ----------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_park  <= 1'b0;
    end else begin
      rd_valid <= enter & ~park_take;
      rd_park  <= park_take;
    end
  end

  always_ff @(posedge clk) begin
    rd_add        <= read_issue;
    rd_format     <= rel_go ? rel_hdr[HDR_FORMAT_BIT] : head_hdr[HDR_FORMAT_BIT];
    rd_hdr        <= rel_go ? rel_out_hdr : head_out_hdr;
    rd_data       <= rel_go ? rel_data : head_data;
    rd_park_index <= park_index;
  end

endmodule
