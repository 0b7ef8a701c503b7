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

  // ---- lane inputs -----------------------------------------------
  // The reset arrives synchronized and takes one more register here, the
  // lane input stage of the reset length budget.
  logic rst_q;
  logic enable_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= csr_enable;
    end
  end

  // ---- link enable -----------------------------------------------
  // Once a link ready falls it stays low for at least 8 cycles, so that
  // both ends see the link go down and drop credits of the old session.
  // A shorter drop lets the next session count credits granted in the
  // last one. Reset already holds the readies low for longer.
  logic [3:0] link_hold_q;
  logic       link_enable;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      link_hold_q <= '0;
    end else if (!enable_q) begin
      link_hold_q <= 4'd8;
    end else if (link_hold_q != '0) begin
      link_hold_q <= link_hold_q - 1'b1;
    end
  end

  assign link_enable = enable_q & (link_hold_q == '0);

  // ---- lane nets -------------------------------------------------
  logic                  flush;
  logic                  link_up;
  logic                  credit_ok;
  logic                  credit_error;
  logic                  overflow;
  logic                  fill_error;

  logic [1:0]            bank_staged_next;
  logic [CHUNK_W-1:0]    bank_chunk_next [2];
  logic [1:0]            bank_drain;
  logic                  cmp_valid;
  logic [CHUNK_W-1:0]    cmp_chunk;

  logic                  head_valid;
  logic [HDR_W-1:0]      head_hdr;
  logic [FLIT_W-1:0]     head_data;
  logic [1:0]            head_hit;
  logic                  head_leave;
  logic                  buffer_empty;

  logic                  rel_valid;
  logic [HDR_W-1:0]      rel_hdr;
  logic [FLIT_W-1:0]     rel_data;
  logic [1:0]            rel_hit;
  logic                  rel_enter;

  logic                  park_free;
  logic [PARK_W-1:0]     park_index;
  logic                  park_take;
  logic                  released_add;
  logic [CHUNK_W-1:0]    released_chunk;
  logic [PARK_W:0]       released_count;
  logic [PARK_W:0]       parked_count;

  logic                  read_issue;
  logic                  read_bank;
  logic [INDEX_W-1:0]    read_index;
  logic [FLIT_W-1:0]     staged_data;

  logic                  enter;
  logic                  rd_valid;
  logic                  rd_park;
  logic                  rd_add;
  logic                  rd_format;
  logic [HDR_W-1:0]      rd_hdr;
  logic [FLIT_W-1:0]     rd_data;
  logic [PARK_W-1:0]     rd_park_index;
  logic [FLIT_W-1:0]     reduce_data;

  logic                  bist_en;
  logic                  bist_we;
  logic [INDEX_W-1:0]    bist_addr;
  logic                  bist_bit;
  logic                  bist_park_ce;
  logic [63:0]           stage_rdata [8];
  logic [FLIT_W-1:0]     park_rdata;

  logic                  ingress_busy;
  logic                  staging_busy;
  logic                  parking_busy;
  logic                  egress_busy;

  // ---- ingress ---------------------------------------------------
  rse_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_enable      (scan_enable),
    .enable           (link_enable),
    .ring_in_valid    (ring_in_valid),
    .ring_in_hdr      (ring_in_hdr),
    .ring_in_data     (ring_in_data),
    .ring_in_credit   (ring_in_credit),
    .ring_in_rx_ready (ring_in_rx_ready),
    .ring_in_tx_ready (ring_in_tx_ready),
    .bank_staged_next (bank_staged_next),
    .bank_chunk_next  (bank_chunk_next),
    .head_valid       (head_valid),
    .head_hdr         (head_hdr),
    .head_data        (head_data),
    .head_hit         (head_hit),
    .head_leave       (head_leave),
    .buffer_empty     (buffer_empty),
    .link_up          (link_up),
    .overflow         (overflow),
    .busy             (ingress_busy)
  );

  // ---- DEC -------------------------------------------------------
  rse_decode u_decode (
    .clk           (clk),
    .rst_n         (rst_q),
    .enable        (enable_q),
    .link_up       (link_up),
    .credit_ok     (credit_ok),
    .head_valid    (head_valid),
    .head_hdr      (head_hdr),
    .head_data     (head_data),
    .head_hit      (head_hit),
    .buffer_empty  (buffer_empty),
    .head_leave    (head_leave),
    .rel_valid     (rel_valid),
    .rel_hdr       (rel_hdr),
    .rel_data      (rel_data),
    .rel_hit       (rel_hit),
    .bank_drain    (bank_drain),
    .rel_enter     (rel_enter),
    .park_free     (park_free),
    .park_index    (park_index),
    .park_take     (park_take),
    .read_issue    (read_issue),
    .read_bank     (read_bank),
    .read_index    (read_index),
    .cmp_valid     (cmp_valid),
    .cmp_chunk     (cmp_chunk),
    .trk_req_valid (trk_req_valid),
    .trk_req_chunk (trk_req_chunk),
    .trk_req_kind  (trk_req_kind),
    .trk_cmp_valid (trk_cmp_valid),
    .trk_cmp_chunk (trk_cmp_chunk),
    .trk_ready     (trk_ready),
    .enter         (enter),
    .rd_valid      (rd_valid),
    .rd_park       (rd_park),
    .rd_add        (rd_add),
    .rd_format     (rd_format),
    .rd_hdr        (rd_hdr),
    .rd_data       (rd_data),
    .rd_park_index (rd_park_index)
  );

  // ---- staging ---------------------------------------------------
  rse_staging u_staging (
    .clk              (clk),
    .rst_n            (rst_q),
    .enable           (enable_q),
    .flush            (flush),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_chunk       (fill_chunk),
    .fill_last        (fill_last),
    .read_issue       (read_issue),
    .read_bank        (read_bank),
    .read_index       (read_index),
    .staged_data      (staged_data),
    .released_add     (released_add),
    .released_chunk   (released_chunk),
    .released_count   (released_count),
    .rel_enter        (rel_enter),
    .rel_bank         (rel_hit[1]),
    .bank_staged_next (bank_staged_next),
    .bank_chunk_next  (bank_chunk_next),
    .bank_drain       (bank_drain),
    .cmp_valid        (cmp_valid),
    .cmp_chunk        (cmp_chunk),
    .fill_error       (fill_error),
    .busy             (staging_busy),
    .bist_en          (bist_en),
    .bist_ce          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_bit         (bist_bit),
    .bist_rdata       (stage_rdata)
  );

  // ---- parking ---------------------------------------------------
  rse_parking u_parking (
    .clk              (clk),
    .rst_n            (rst_q),
    .flush            (flush),
    .scan_enable      (scan_enable),
    .trk_rel_valid    (trk_rel_valid),
    .trk_rel_chunk    (trk_rel_chunk),
    .park_take        (park_take),
    .park_hdr         (head_hdr),
    .park_free        (park_free),
    .park_index       (park_index),
    .rd_park          (rd_park),
    .rd_park_index    (rd_park_index),
    .rd_data          (rd_data),
    .bank_staged_next (bank_staged_next),
    .bank_chunk_next  (bank_chunk_next),
    .rel_enter        (rel_enter),
    .rel_valid        (rel_valid),
    .rel_hdr          (rel_hdr),
    .rel_data         (rel_data),
    .rel_hit          (rel_hit),
    .released_add     (released_add),
    .released_chunk   (released_chunk),
    .released_count   (released_count),
    .parked_count     (parked_count),
    .busy             (parking_busy),
    .bist_en          (bist_en),
    .bist_ce          (bist_park_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr[PARK_W-1:0]),
    .bist_bit         (bist_bit),
    .bist_rdata       (park_rdata)
  );

  // ---- reduction array -------------------------------------------
  rse_reduce u_reduce (
    .clk       (clk),
    .in_valid  (rd_valid),
    .in_add    (rd_add),
    .in_format (rd_format),
    .in_flit   (rd_data),
    .in_staged (staged_data),
    .out_data  (reduce_data)
  );

  // ---- egress ----------------------------------------------------
  rse_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_q),
    .enable            (link_enable),
    .rd_valid          (rd_valid),
    .rd_hdr            (rd_hdr),
    .reduce_data       (reduce_data),
    .enter             (enter),
    .rd_park           (rd_park),
    .credit_ok         (credit_ok),
    .credit_error      (credit_error),
    .ring_out_valid    (ring_out_valid),
    .ring_out_hdr      (ring_out_hdr),
    .ring_out_data     (ring_out_data),
    .ring_out_credit   (ring_out_credit),
    .ring_out_rx_ready (ring_out_rx_ready),
    .ring_out_tx_ready (ring_out_tx_ready),
    .busy              (egress_busy)
  );

  // ---- memory test -----------------------------------------------
  rse_lane_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_q),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .flush       (flush),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit),
    .park_ce     (bist_park_ce),
    .stage_rdata (stage_rdata),
    .park_rdata  (park_rdata)
  );

  // ---- status registers ------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      csr_busy   <= 1'b0;
      csr_parked <= '0;
      csr_error  <= 1'b0;
    end else begin
      csr_busy   <= ingress_busy | staging_busy | parking_busy | egress_busy | rd_valid | rd_park;
      csr_parked <= parked_count;
      csr_error  <= overflow | fill_error | credit_error;
    end
  end

  // ---- scan ------------------------------------------------------
  // Chains are stitched by the flow after synthesis, which also takes
  // scan_in. The lane has no test-mode behaviour of its own.
  assign scan_out = '0;

endmodule
