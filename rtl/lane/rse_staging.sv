// ------------------------------------------------------------------
// rse_staging.sv    staging banks A and B, fill and bank state
// ------------------------------------------------------------------

module rse_staging
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic                  flush,

  // ---- fill ports ------------------------------------------------
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [FILL_W-1:0]     fill_data,
  input  logic [CHUNK_W-1:0]    fill_chunk,
  input  logic                  fill_last,

  // ---- read in DEC, data in RD -----------------------------------
  input  logic                  read_issue,
  input  logic                  read_bank,
  input  logic [INDEX_W-1:0]    read_index,
  output logic [FLIT_W-1:0]     staged_data,

  // ---- released flits of a staged chunk --------------------------
  input  logic                  released_add,
  input  logic [CHUNK_W-1:0]    released_chunk,
  input  logic [PARK_W:0]       released_count,
  input  logic                  rel_enter,
  input  logic                  rel_bank,

  // ---- bank state ------------------------------------------------
  output logic [1:0]            bank_staged_next,
  output logic [CHUNK_W-1:0]    bank_chunk_next [2],
  output logic [1:0]            bank_drain,
  output logic                  cmp_valid,
  output logic [CHUNK_W-1:0]    cmp_chunk,
  output logic                  fill_error,
  output logic                  busy,

  // ---- memory test -----------------------------------------------
  input  logic                  bist_en,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [INDEX_W-1:0]    bist_addr,
  input  logic                  bist_bit,
  output logic [63:0]           bist_rdata [8]
);

  localparam int BEAT_W   = INDEX_W + 1;
  localparam int LENGTH_W = INDEX_W + 1;
  localparam int WORD_W   = 64;

  typedef struct packed {
    logic [FILL_W-1:0]  data;
    logic [CHUNK_W-1:0] chunk;
    logic               last;
  } beat_t;

  // ---- fill input registers --------------------------------------
  logic  fill_valid_q;
  logic  ready_seen_q;
  beat_t arrive_beat;
  logic  arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      ready_seen_q <= fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrive_beat.data  <= fill_data;
    arrive_beat.chunk <= fill_chunk;
    arrive_beat.last  <= fill_last;
  end

  assign arrive = fill_valid_q & ready_seen_q;

  // ---- fill queue ------------------------------------------------
  // A beat is seen a cycle after it is taken, and fill_ready only showed
  // that the bank was free in the cycle the beat was taken. The beat can
  // find its bank staged by then, and the entry holds it. A beat held in
  // the cycle a beat is taken is written in that cycle, because the bank
  // is free, so the entry is always empty when a beat arrives and one
  // entry is enough. Beats bypass the entry when it is empty.
  beat_t      queue_beat_q;
  logic       queue_valid_q;
  logic       queue_valid_next;
  beat_t      beat;
  logic       beat_valid;
  logic       beat_write;
  logic       bank_q;
  logic       fill_bank;
  logic [1:0] staged_q;

  assign beat       = queue_valid_q ? queue_beat_q : arrive_beat;
  assign beat_valid = queue_valid_q | arrive;
  assign beat_write = beat_valid & ~staged_q[fill_bank] & ~bist_en;

  assign queue_valid_next = beat_valid & ~beat_write;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_valid_q <= 1'b0;
    end else begin
      queue_valid_q <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && !beat_write) begin
      queue_beat_q <= arrive_beat;
    end
  end

  // ---- fill sequence ---------------------------------------------
  logic [BEAT_W-1:0]  beat_q;
  logic               filling_q;
  logic [CHUNK_W-1:0] fill_chunk_q;
  logic               beat_last;
  logic               complete;

  // A new chunk takes whichever bank is free, bank A when both are. Strict
  // alternation can wait for a bank whose last flit is queued behind a head
  // that needs the other chunk staged, which deadlocks the lane.
  assign fill_bank = filling_q ? bank_q : staged_q[0];

  assign beat_last = beat.last | (beat_q == '1);
  assign complete  = beat_write & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      bank_q    <= 1'b0;
      beat_q    <= '0;
      filling_q <= 1'b0;
    end else if (beat_write) begin
      bank_q    <= fill_bank;
      beat_q    <= beat_last ? '0 : beat_q + 1'b1;
      filling_q <= ~beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write && !filling_q) begin
      fill_chunk_q <= beat.chunk;
    end
  end

  // ---- fill faults -----------------------------------------------
  // A beat whose chunk differs from the chunk's first beat, a last beat
  // in an even position and a 256th beat without fill_last are faults.
  // The chunk still completes, with the length that its beats cover.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_error <= 1'b0;
    end else begin
      fill_error <= beat_write & ((filling_q & (beat.chunk != fill_chunk_q))
                                | (beat.last & ~beat_q[0])
                                | (~beat.last & (beat_q == '1)));
    end
  end

  // ---- bank state ------------------------------------------------
  logic [CHUNK_W-1:0]  chunk_q    [2];
  logic [LENGTH_W-1:0] length_q   [2];
  logic [LENGTH_W-1:0] reads_q    [2];
  logic [PARK_W:0]     released_q [2];
  logic [1:0]          free_q;
  logic [1:0]          become_staged;
  logic [CHUNK_W-1:0]  complete_chunk;

  assign complete_chunk = filling_q ? fill_chunk_q : beat.chunk;

  for (genvar b = 0; b < 2; b++) begin : g_bank_state
    logic read_here;
    logic rel_here;
    logic add_here;

    assign become_staged[b] = complete & (fill_bank == 1'(b));
    assign read_here        = read_issue & (read_bank == 1'(b));
    assign rel_here         = rel_enter & (rel_bank == 1'(b));
    assign add_here         = released_add & staged_q[b] & (released_chunk == chunk_q[b]);

    // The bank frees in the cycle after the RD read of its last flit.
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        staged_q[b] <= 1'b0;
        free_q[b]   <= 1'b0;
      end else begin
        free_q[b] <= read_here & (reads_q[b] + 1'b1 == length_q[b]);
        if (become_staged[b]) begin
          staged_q[b] <= 1'b1;
        end else if (free_q[b]) begin
          staged_q[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        reads_q[b]    <= '0;
        released_q[b] <= '0;
      end else if (become_staged[b]) begin
        reads_q[b]    <= '0;
        released_q[b] <= '0;
      end else begin
        reads_q[b]    <= reads_q[b] + LENGTH_W'(read_here);
        released_q[b] <= released_q[b] + (add_here ? released_count : '0) - (PARK_W + 1)'(rel_here);
      end
    end

    always_ff @(posedge clk) begin
      if (become_staged[b]) begin
        chunk_q[b]  <= complete_chunk;
        length_q[b] <= LENGTH_W'(beat_q[BEAT_W-1:1]) + 1'b1;
      end
    end

    // The sum only grows, so the one-cycle-old comparison is safe.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_drain[b] <= 1'b0;
      end else begin
        bank_drain[b] <= reads_q[b] + LENGTH_W'(released_q[b]) == length_q[b];
      end
    end

    assign bank_staged_next[b] = become_staged[b] | (staged_q[b] & ~free_q[b]);
    assign bank_chunk_next[b]  = become_staged[b] ? complete_chunk : chunk_q[b];
  end

  assign cmp_valid = complete;
  assign cmp_chunk = complete_chunk;

  // ---- fill ready ------------------------------------------------
  logic bank_next;

  assign bank_next = (beat_write ? ~beat_last : filling_q) ? fill_bank : bank_staged_next[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= enable & ~bist_en & ~flush
                  & ~bank_staged_next[bank_next];
    end
  end

  // ---- SRAMs -----------------------------------------------------
  logic              rd_bank_q;
  logic [WORD_W-1:0] rdata [8];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar j = 0; j < 4; j++) begin : g_sram
      logic               write_here;
      logic               read_here;
      logic [INDEX_W-1:0] addr;

      assign write_here = beat_write & (fill_bank == 1'(b)) & (beat_q[0] == 1'(j / 2));
      assign read_here  = read_issue & (read_bank == 1'(b));
      assign addr       = (beat_write & (fill_bank == 1'(b))) ? beat_q[BEAT_W-1:1] : read_index;

      rse_sram #(
        .DEPTH (BANK_FLITS),
        .WIDTH (WORD_W)
      ) u_sram (
        .clk        (clk),
        .ce         (write_here | read_here),
        .we         (write_here),
        .addr       (addr),
        .wdata      (beat.data[WORD_W*(j%2) +: WORD_W]),
        .rdata      (rdata[4*b+j]),
        .bist_en    (bist_en),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata ({WORD_W{bist_bit}})
      );
    end
  end

  // ---- bank select -----------------------------------------------
  always_ff @(posedge clk) begin
    rd_bank_q <= read_bank;
  end

  assign staged_data = rd_bank_q ? {rdata[7], rdata[6], rdata[5], rdata[4]}
                                 : {rdata[3], rdata[2], rdata[1], rdata[0]};
  assign bist_rdata  = rdata;

  // ---- status ----------------------------------------------------
  assign busy = arrive | queue_valid_q | filling_q | (|staged_q);

endmodule
