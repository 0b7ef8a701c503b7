// ------------------------------------------------------------------
// rse_parking.sv    parking buffer, release marking and release register
// ------------------------------------------------------------------

module rse_parking
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  scan_enable,

  // ---- release from the tracker ----------------------------------
  input  logic                  trk_rel_valid,
  input  logic [CHUNK_W-1:0]    trk_rel_chunk,

  // ---- park in DEC, write in RD ----------------------------------
  input  logic                  park_take,
  input  logic [HDR_W-1:0]      park_hdr,
  output logic                  park_free,
  output logic [PARK_W-1:0]     park_index,
  input  logic                  rd_park,
  input  logic [PARK_W-1:0]     rd_park_index,
  input  logic [FLIT_W-1:0]     rd_data,

  // ---- release register ------------------------------------------
  input  logic [1:0]            bank_staged_next,
  input  logic [CHUNK_W-1:0]    bank_chunk_next [2],
  input  logic                  rel_enter,
  output logic                  rel_valid,
  output logic [HDR_W-1:0]      rel_hdr,
  output logic [FLIT_W-1:0]     rel_data,
  output logic [1:0]            rel_hit,

  // ---- released flits toward the bank state ----------------------
  output logic                  released_add,
  output logic [CHUNK_W-1:0]    released_chunk,
  output logic [PARK_W:0]       released_count,

  // ---- status ----------------------------------------------------
  output logic [PARK_W:0]       parked_count,
  output logic                  busy,

  // ---- memory test -----------------------------------------------
  input  logic                  bist_en,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [PARK_W-1:0]     bist_addr,
  input  logic                  bist_bit,
  output logic [FLIT_W-1:0]     bist_rdata
);

  localparam int DEPTH = PARK_DEPTH;

  // ---- search helpers --------------------------------------------
  function automatic logic [PARK_W-1:0] onehot_index(input logic [DEPTH-1:0] onehot);
    logic [PARK_W-1:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      index = index | (PARK_W'(i) & {PARK_W{onehot[i]}});
    end
    return index;
  endfunction

  function automatic logic [1:0] bank_match(input logic [CHUNK_W-1:0] chunk,
                                            input logic [1:0]         staged,
                                            input logic [CHUNK_W-1:0] chunk_a,
                                            input logic [CHUNK_W-1:0] chunk_b);
    return {staged[1] & (chunk == chunk_b), staged[0] & (chunk == chunk_a)};
  endfunction

  // ---- release input registers -----------------------------------
  logic               mark_valid_q;
  logic [CHUNK_W-1:0] mark_chunk_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid_q <= 1'b0;
    end else begin
      mark_valid_q <= trk_rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    mark_chunk_q <= trk_rel_chunk;
  end

  // ---- header table ----------------------------------------------
  logic [HDR_W-1:0] entry_hdr [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] released_q;
  logic [DEPTH-1:0] free_onehot_q;
  logic [DEPTH-1:0] take_onehot;
  logic [DEPTH-1:0] entry_clk;

  assign take_onehot = free_onehot_q & {DEPTH{park_take}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_onehot[i]),
      .scan_enable (scan_enable),
      .gclk        (entry_clk[i])
    );

    logic [HDR_W-1:0] hdr_q;

    always_ff @(posedge entry_clk[i]) begin
      hdr_q <= park_hdr;
    end

    assign entry_hdr[i] = hdr_q;
  end

  // ---- release marking -------------------------------------------
  logic [DEPTH-1:0] mark;

  for (genvar i = 0; i < DEPTH; i++) begin : g_mark
    assign mark[i] = mark_valid_q & valid_q[i]
                   & (entry_hdr[i][HDR_CHUNK_LSB +: CHUNK_W] == mark_chunk_q);
  end

  // ---- free entry search -----------------------------------------
  // The candidate is registered. In a cycle that takes it, the next
  // candidate comes from the same registered mask with the taken entry
  // left out, so no search sits behind the DEC decision.
  logic             free_valid_q;
  logic [DEPTH-1:0] free_mask;
  logic [DEPTH-1:0] free_rest;

  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] free_next;
  logic             free_any;
  logic             free_next_any;

  assign free_mask = ~valid_q;
  assign free_rest = free_mask & ~free_onehot_q;

  rse_find_first #(.WIDTH(DEPTH)) u_free_first (
    .mask   (free_mask),
    .onehot (free_first),
    .any    (free_any)
  );

  rse_find_first #(.WIDTH(DEPTH)) u_free_next (
    .mask   (free_rest),
    .onehot (free_next),
    .any    (free_next_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free_onehot_q <= '0;
      free_valid_q  <= 1'b0;
    end else if (park_take) begin
      free_onehot_q <= free_next;
      free_valid_q  <= free_next_any;
    end else begin
      free_onehot_q <= free_first;
      free_valid_q  <= free_any;
    end
  end

  assign park_free  = free_valid_q;
  assign park_index = onehot_index(free_onehot_q);

  // ---- release search --------------------------------------------
  // Like the free search, the pick for the next cycle leaves out the
  // entry that this cycle's read takes, so a read can issue every cycle.
  logic [DEPTH-1:0] pick_onehot_q;
  logic             pick_valid_q;
  logic [DEPTH-1:0] pick_rest;
  logic             inflight_q;
  logic             release_valid_q;
  logic             issue;
  logic [DEPTH-1:0] issue_onehot;

  logic [DEPTH-1:0] pick_first;
  logic [DEPTH-1:0] pick_next;
  logic             pick_any;
  logic             pick_next_any;

  assign pick_rest = released_q & ~pick_onehot_q;

  rse_find_first #(.WIDTH(DEPTH)) u_pick_first (
    .mask   (released_q),
    .onehot (pick_first),
    .any    (pick_any)
  );

  rse_find_first #(.WIDTH(DEPTH)) u_pick_next (
    .mask   (pick_rest),
    .onehot (pick_next),
    .any    (pick_next_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pick_onehot_q <= '0;
      pick_valid_q  <= 1'b0;
    end else if (issue) begin
      pick_onehot_q <= pick_next;
      pick_valid_q  <= pick_next_any;
    end else begin
      pick_onehot_q <= pick_first;
      pick_valid_q  <= pick_any;
    end
  end

  // A read issues only when its flit will find the release register
  // empty, so the read data in flight and the register never both hold
  // a flit.
  assign issue        = pick_valid_q & ~rd_park & ~bist_en & (rel_enter | (~release_valid_q & ~inflight_q));
  assign issue_onehot = pick_onehot_q & {DEPTH{issue}};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      inflight_q <= 1'b0;
    end else begin
      inflight_q <= issue;
    end
  end

  // ---- entry state -----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_q    <= '0;
      released_q <= '0;
    end else begin
      valid_q    <= (valid_q | take_onehot) & ~issue_onehot;
      released_q <= (released_q | mark) & ~issue_onehot;
    end
  end

  // ---- released count --------------------------------------------
  logic [DEPTH-1:0]   fresh_q;
  logic               fresh_valid_q;
  logic [CHUNK_W-1:0] fresh_chunk_q;
  logic [PARK_W:0]    fresh_count;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fresh_valid_q <= 1'b0;
      released_add  <= 1'b0;
    end else begin
      fresh_valid_q <= mark_valid_q;
      released_add  <= fresh_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fresh_q        <= mark & ~released_q;
    fresh_chunk_q  <= mark_chunk_q;
    released_chunk <= fresh_chunk_q;
    released_count <= fresh_count;
  end

  // Adder tree over the 64 newly released bits.
  logic [PARK_W:0] tree [1:2*DEPTH-1];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      tree[DEPTH+i] = (PARK_W + 1)'(fresh_q[i]);
    end
    for (int i = DEPTH - 1; i > 0; i--) begin
      tree[i] = tree[2*i] + tree[2*i+1];
    end
  end

  assign fresh_count = tree[1];

  // ---- parking SRAM ----------------------------------------------
  logic [FLIT_W-1:0] sram_rdata;

  rse_sram #(
    .DEPTH (DEPTH),
    .WIDTH (FLIT_W)
  ) u_sram (
    .clk        (clk),
    .ce         (rd_park | issue),
    .we         (rd_park),
    .addr       (rd_park ? rd_park_index : onehot_index(pick_onehot_q)),
    .wdata      (rd_data),
    .rdata      (sram_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({FLIT_W{bist_bit}})
  );

  assign bist_rdata = sram_rdata;

  // ---- read in flight --------------------------------------------
  // The flit read in one cycle is offered to DEC straight from the SRAM
  // in the next, with its header and bank match taken at the read.
  logic [HDR_W-1:0] pick_hdr;
  logic [HDR_W-1:0] inflight_hdr_q;
  logic [1:0]       inflight_hit_q;

  always_comb begin
    pick_hdr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_hdr = pick_hdr | (entry_hdr[i] & {HDR_W{pick_onehot_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    inflight_hdr_q <= pick_hdr;
    inflight_hit_q <= bank_match(pick_hdr[HDR_CHUNK_LSB +: CHUNK_W], bank_staged_next,
                                 bank_chunk_next[0], bank_chunk_next[1]);
  end

  // ---- release register ------------------------------------------
  logic [HDR_W-1:0]  release_hdr_q;
  logic [FLIT_W-1:0] release_data_q;
  logic [1:0]        release_hit_q;
  logic              release_load;
  logic              release_clk;

  assign release_load = inflight_q & ~rel_enter;

  rse_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_load),
    .scan_enable (scan_enable),
    .gclk        (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_hdr_q  <= inflight_hdr_q;
    release_data_q <= sram_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      release_valid_q <= 1'b0;
      release_hit_q   <= 2'b00;
    end else if (release_load) begin
      release_valid_q <= 1'b1;
      release_hit_q   <= bank_match(inflight_hdr_q[HDR_CHUNK_LSB +: CHUNK_W], bank_staged_next,
                                    bank_chunk_next[0], bank_chunk_next[1]);
    end else begin
      release_valid_q <= release_valid_q & ~rel_enter;
      release_hit_q   <= bank_match(release_hdr_q[HDR_CHUNK_LSB +: CHUNK_W], bank_staged_next,
                                    bank_chunk_next[0], bank_chunk_next[1]);
    end
  end

  // ---- release toward DEC ----------------------------------------
  assign rel_valid = release_valid_q | inflight_q;
  assign rel_hdr   = release_valid_q ? release_hdr_q  : inflight_hdr_q;
  assign rel_data  = release_valid_q ? release_data_q : sram_rdata;
  assign rel_hit   = release_valid_q ? release_hit_q  : inflight_hit_q;

  // ---- parked count ----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      parked_count <= '0;
    end else begin
      parked_count <= parked_count + (PARK_W + 1)'(park_take) - (PARK_W + 1)'(issue);
    end
  end

  assign busy = (parked_count != '0) | rel_valid;

endmodule
