// ------------------------------------------------------------------
// rse_tb_ring_source.sv    previous ring hop, sends only with credits
// ------------------------------------------------------------------

module rse_tb_ring_source
  import rse_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  longint            edge_count,
  input  logic              run,
  input  logic              hold,

  output logic              valid,
  output logic [HDR_W-1:0]  hdr,
  output logic [FLIT_W-1:0] data,
  input  logic              credit,
  input  logic              rx_ready,
  output logic              tx_ready
);

  localparam realtime DRIVE_DELAY = 100ps;

  logic [HDR_W-1:0]  queue_hdr      [$];
  logic [FLIT_W-1:0] queue_data     [$];
  longint            queue_earliest [$];
  int                queue_gap      [$];

  longint session_credit [$];
  longint session_sample [$];

  logic [HDR_W-1:0]  stray_hdr   = '0;
  logic [FLIT_W-1:0] stray_data  = '0;
  longint            stray_first = 0;
  longint            stray_last  = -1;
  int                stray_taken = 0;

  longint last_sent    = 0;
  int     errors       = 0;
  int     credits      = 0;
  int     credits_peak = 0;
  int     sent         = 0;
  logic   rx_seen      = 1'b0;
  bit     link_up;

  initial begin
    valid    = 1'b0;
    hdr      = '0;
    data     = '0;
    tx_ready = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL source %0d: %s (edge %0d)", LANE, text, edge_count);
  endfunction

  // ---- queue -----------------------------------------------------
  // earliest is the soonest edge at which the DUT may sample the flit,
  // gap the fewest edges after the flit before it.
  function automatic void push(logic [HDR_W-1:0] flit_hdr, logic [FLIT_W-1:0] flit_data, longint earliest,
                      int gap);
    queue_hdr.push_back(flit_hdr);
    queue_data.push_back(flit_data);
    queue_earliest.push_back(earliest);
    queue_gap.push_back(gap);
  endfunction

  function automatic int pending();
    return queue_hdr.size();
  endfunction

  function automatic void clear();
    queue_hdr.delete();
    queue_data.delete();
    queue_earliest.delete();
    queue_gap.delete();
  endfunction

  // Flits outside the protocol, sampled at edges first to last whatever
  // the link and the credits. A lane must discard each of them.
  function automatic void stray(logic [HDR_W-1:0] flit_hdr, logic [FLIT_W-1:0] flit_data,
                                longint first, longint last);
    stray_hdr   = flit_hdr;
    stray_data  = flit_data;
    stray_first = first;
    stray_last  = last;
    stray_taken = 0;
  endfunction

  // ---- verdict cycles --------------------------------------------
  // A session's first INGRESS_DEPTH credits grant the empty buffer, and
  // each later one answers the next flit to leave it. Past the grant a
  // flit's credit is on the port in the cycle after the flit's DEC cycle,
  // which is the cycle in which its verdict reaches the tracker.
  function automatic longint verdict_cycle(longint sampled);
    for (int n = session_sample.size() - 1; n >= 0; n--) begin
      if (session_sample[n] == sampled) begin
        return (n + INGRESS_DEPTH < session_credit.size()) ? session_credit[n + INGRESS_DEPTH] : -1;
      end
    end
    return -1;
  endfunction

  // ---- link, credits and sending ---------------------------------
  always @(posedge clk) begin
    link_up = tx_ready && rx_seen;
    if (!link_up) begin
      credits = 0;
      session_credit.delete();
      session_sample.delete();
    end else if (credit) begin
      credits++;
      session_credit.push_back(edge_count - 1);
    end
    if (credits > INGRESS_DEPTH) begin
      fail($sformatf("granted %0d credits, more than the %0d-flit ingress buffer",
                     credits, INGRESS_DEPTH));
      credits = INGRESS_DEPTH;
    end
    if (credits > credits_peak) begin
      credits_peak = credits;
    end

    if (edge_count + 1 >= stray_first && edge_count + 1 <= stray_last) begin
      valid <= #(DRIVE_DELAY) 1'b1;
      hdr   <= #(DRIVE_DELAY) stray_hdr;
      data  <= #(DRIVE_DELAY) stray_data;
      stray_taken++;
      if (rx_ready) begin
        fail($sformatf("ingress ready at 1 while a stray flit for edge %0d was sent",
                       edge_count + 1));
      end
    end else if (link_up && run && !hold && credits > 0 && queue_hdr.size() > 0
        && edge_count + 1 >= queue_earliest[0]
        && edge_count + 1 >= last_sent + 1 + queue_gap[0]) begin
      valid <= #(DRIVE_DELAY) 1'b1;
      hdr   <= #(DRIVE_DELAY) queue_hdr.pop_front();
      data  <= #(DRIVE_DELAY) queue_data.pop_front();
      void'(queue_earliest.pop_front());
      void'(queue_gap.pop_front());
      last_sent = edge_count + 1;
      session_sample.push_back(edge_count + 1);
      credits--;
      sent++;
    end else begin
      valid <= #(DRIVE_DELAY) 1'b0;
    end

    rx_seen  <= rx_ready;
    tx_ready <= #(DRIVE_DELAY) run;
    if (!run) begin
      credits = 0;
    end
  end

endmodule
