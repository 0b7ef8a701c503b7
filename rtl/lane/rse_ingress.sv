// ------------------------------------------------------------------
// rse_ingress.sv    lane ingress register, buffer, head and link start
// ------------------------------------------------------------------

module rse_ingress
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  enable,

  // ---- ring ingress ports ----------------------------------------
  input  logic                  ring_in_valid,
  input  logic [HDR_W-1:0]      ring_in_hdr,
  input  logic [FLIT_W-1:0]     ring_in_data,
  output logic                  ring_in_credit,
  output logic                  ring_in_rx_ready,
  input  logic                  ring_in_tx_ready,

  // ---- bank state of the next cycle ------------------------------
  input  logic [1:0]            bank_staged_next,
  input  logic [CHUNK_W-1:0]    bank_chunk_next [2],

  // ---- head toward DEC -------------------------------------------
  output logic                  head_valid,
  output logic [HDR_W-1:0]      head_hdr,
  output logic [FLIT_W-1:0]     head_data,
  output logic [1:0]            head_hit,
  input  logic                  head_leave,
  output logic                  buffer_empty,
  output logic                  link_up,

  // ---- status ----------------------------------------------------
  output logic                  overflow,
  output logic                  busy
);

  localparam int DEPTH   = INGRESS_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int WAIT    = 8;

  // ---- link start ------------------------------------------------
  logic rx_ready_q;
  logic tx_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_q <= 1'b0;
      tx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= enable;
      tx_ready_q <= ring_in_tx_ready;
    end
  end

  // The link state of the next cycle, which the same edge loads into
  // the two ready registers.
  logic link_up_next;

  assign ring_in_rx_ready = rx_ready_q;
  assign link_up          = rx_ready_q & tx_ready_q;
  assign link_up_next     = enable & ring_in_tx_ready;

  // ---- IN register -----------------------------------------------
  logic              in_valid_q;
  logic [HDR_W-1:0]  in_hdr_q;
  logic [FLIT_W-1:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_hdr_q  <= ring_in_hdr;
    in_data_q <= ring_in_data;
  end

  // ---- occupancy -------------------------------------------------
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic               full;
  logic               two_or_more_q;
  logic               write;
  logic               leave;

  assign full     = count_q == COUNT_W'(DEPTH);
  assign write    = in_valid_q & link_up & ~full;
  assign overflow = in_valid_q & link_up & full;
  assign leave    = head_leave & head_valid;

  always_comb begin
    count_next = count_q;
    if (write && !leave) begin
      count_next = count_q + 1'b1;
    end else if (leave && !write) begin
      count_next = count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q       <= '0;
      head_valid    <= 1'b0;
      two_or_more_q <= 1'b0;
    end else begin
      count_q       <= count_next;
      head_valid    <= count_next != '0;
      two_or_more_q <= count_next > COUNT_W'(1);
    end
  end

  assign buffer_empty = ~head_valid;

  // ---- pointers --------------------------------------------------
  // The write pointer and the entry after the head are kept one-hot, so
  // the buffer needs no decoder and the next-head mux has a registered
  // select.
  logic [DEPTH-1:0] write_onehot_q;
  logic [DEPTH-1:0] next_onehot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_onehot_q <= DEPTH'(1);
      next_onehot_q  <= DEPTH'(2);
    end else begin
      if (write) begin
        write_onehot_q <= {write_onehot_q[DEPTH-2:0], write_onehot_q[DEPTH-1]};
      end
      if (leave) begin
        next_onehot_q <= {next_onehot_q[DEPTH-2:0], next_onehot_q[DEPTH-1]};
      end
    end
  end

  // ---- buffer entries --------------------------------------------
  logic [HDR_W-1:0]  entry_hdr  [DEPTH];
  logic [FLIT_W-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0]  entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rse_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & write_onehot_q[i]),
      .scan_enable (scan_enable),
      .gclk        (entry_clk[i])
    );

    logic [HDR_W-1:0]  hdr_q;
    logic [FLIT_W-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      hdr_q  <= in_hdr_q;
      data_q <= in_data_q;
    end

    assign entry_hdr[i]  = hdr_q;
    assign entry_data[i] = data_q;
  end

  // ---- next head -------------------------------------------------
  logic [HDR_W-1:0]  next_hdr;
  logic [FLIT_W-1:0] next_data;

  always_comb begin
    next_hdr  = '0;
    next_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_hdr  = next_hdr  | (entry_hdr[i]  & {HDR_W{next_onehot_q[i]}});
      next_data = next_data | (entry_data[i] & {FLIT_W{next_onehot_q[i]}});
    end
  end

  // ---- head register ---------------------------------------------
  // The head loads from the entry after it when two or more flits are
  // held, else from the IN register, so the data select is a register
  // and only the clock gate's enable sees the late DEC decision.
  logic load_next;
  logic load_in;
  logic head_load;
  logic head_clk;

  assign load_next = leave & two_or_more_q;
  assign load_in   = write & (~head_valid | (leave & ~two_or_more_q));
  assign head_load = load_next | load_in;

  rse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .scan_enable (scan_enable),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_hdr  <= two_or_more_q ? next_hdr  : in_hdr_q;
    head_data <= two_or_more_q ? next_data : in_data_q;
  end

  // ---- bank match ------------------------------------------------
  function automatic logic [1:0] bank_match(input logic [HDR_W-1:0]   hdr,
                                            input logic [1:0]         staged,
                                            input logic [CHUNK_W-1:0] chunk_a,
                                            input logic [CHUNK_W-1:0] chunk_b);
    logic [CHUNK_W-1:0] chunk;
    logic               rs;
    chunk = hdr[HDR_CHUNK_LSB +: CHUNK_W];
    rs    = hdr[HDR_PHASE_BIT] == PHASE_RS;
    return {rs & staged[1] & (chunk == chunk_b),
            rs & staged[0] & (chunk == chunk_a)};
  endfunction

  logic [1:0] hit_hold;
  logic [1:0] hit_next;
  logic [1:0] hit_in;

  assign hit_hold = bank_match(head_hdr, bank_staged_next, bank_chunk_next[0], bank_chunk_next[1]);
  assign hit_next = bank_match(next_hdr, bank_staged_next, bank_chunk_next[0], bank_chunk_next[1]);
  assign hit_in   = bank_match(in_hdr_q, bank_staged_next, bank_chunk_next[0], bank_chunk_next[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_hit <= 2'b00;
    end else if (head_load) begin
      head_hit <= two_or_more_q ? hit_next : hit_in;
    end else begin
      head_hit <= hit_hold;
    end
  end

  // ---- credits ---------------------------------------------------
  // While the link is down the owed count tracks the free places, and
  // after the link comes up the credits wait 8 cycles before they flow.
  // The credit register shows a credit only in a cycle in which the
  // link is up; a credit held back at a link down stays owed, since the
  // owed count is rebuilt from the free places.
  logic [COUNT_W-1:0] owed_q;
  logic [3:0]         wait_q;
  logic               credit_q;
  logic               wait_done;
  logic               send;

  assign wait_done = wait_q == 4'(WAIT);
  assign send      = link_up & wait_done & (leave | (owed_q != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q   <= COUNT_W'(DEPTH);
      wait_q   <= '0;
      credit_q <= 1'b0;
    end else if (!link_up) begin
      owed_q   <= COUNT_W'(DEPTH) - count_next;
      wait_q   <= '0;
      credit_q <= 1'b0;
    end else begin
      owed_q   <= owed_q + COUNT_W'(leave) - COUNT_W'(send);
      wait_q   <= wait_done ? wait_q : wait_q + 1'b1;
      credit_q <= send & link_up_next;
    end
  end

  assign ring_in_credit = credit_q;

  // ---- status ----------------------------------------------------
  assign busy = (in_valid_q & link_up) | head_valid;

endmodule
