// ------------------------------------------------------------------
// rse_tb_ring_sink.sv    next ring hop with a peer lane's credit delay
// ------------------------------------------------------------------

module rse_tb_ring_sink
  import rse_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  longint            edge_count,
  input  logic              run,

  input  logic              valid,
  input  logic [HDR_W-1:0]  hdr,
  input  logic [FLIT_W-1:0] data,
  output logic              credit,
  output logic              rx_ready,
  input  logic              tx_ready,
  output logic              take
);

  localparam realtime DRIVE_DELAY = 100ps;

  localparam int START_WAIT = 8;

  longint buffer_arrival [$];

  int   errors       = 0;
  int   stall_pct    = 0;
  int   owed         = INGRESS_DEPTH;
  int   to_send      = 0;
  int   outstanding  = 0;
  int   up_for       = 0;
  logic tx_seen      = 1'b0;

  initial begin
    credit   = 1'b0;
    rx_ready = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL sink %0d: %s (edge %0d)", LANE, text, edge_count);
  endfunction

  // ---- acceptance ------------------------------------------------
  assign take = valid && rx_ready && tx_seen;

  // ---- buffer and credits ----------------------------------------
  // A flit sampled at edge e leaves the buffer at e+1 at the soonest
  // and its credit leaves the credit register at e+2, as in a lane.
  always @(posedge clk) begin
    bit link_up;
    link_up = rx_ready && tx_seen;

    if (link_up && to_send > 0) begin
      credit <= #(DRIVE_DELAY) 1'b1;
      to_send--;
      outstanding++;
    end else begin
      credit <= #(DRIVE_DELAY) 1'b0;
    end

    if (buffer_arrival.size() > 0 && buffer_arrival[0] < edge_count
        && $urandom_range(99) >= stall_pct) begin
      void'(buffer_arrival.pop_front());
      if (link_up && up_for >= START_WAIT) begin
        to_send++;
      end else begin
        owed++;
      end
    end

    if (take) begin
      outstanding--;
      if (outstanding < 0) begin
        fail("flit received without a credit");
        outstanding = 0;
      end
      if (buffer_arrival.size() >= INGRESS_DEPTH) begin
        fail("flit overran the ingress buffer");
      end else begin
        buffer_arrival.push_back(edge_count);
      end
    end

    if (link_up) begin
      if (up_for < START_WAIT) begin
        up_for++;
      end else if (owed > 0) begin
        to_send = to_send + owed;
        owed    = 0;
      end
    end else begin
      if (!run) begin
        buffer_arrival.delete();
      end
      up_for      = 0;
      owed        = INGRESS_DEPTH - buffer_arrival.size();
      to_send     = 0;
      outstanding = 0;
    end

    tx_seen  <= tx_ready;
    rx_ready <= #(DRIVE_DELAY) run;
  end

endmodule
