// ------------------------------------------------------------------
// rse_tb_scoreboard.sv    egress check, latency, rates and fill record
// ------------------------------------------------------------------

module rse_tb_scoreboard
  import rse_pkg::*;
(
  input  logic                           clk,
  input  longint                         edge_count,
  input  logic                           judge,

  // ---- ring ports ------------------------------------------------
  input  logic [LANES-1:0]               in_valid,
  input  logic [LANES-1:0][HDR_W-1:0]    in_hdr,
  input  logic [LANES-1:0]               out_take,
  input  logic [LANES-1:0][HDR_W-1:0]    out_hdr,
  input  logic [LANES-1:0][FLIT_W-1:0]   out_data,

  // ---- staging fill ----------------------------------------------
  input  logic [LANES-1:0]               fill_valid,
  input  logic [LANES-1:0]               fill_ready,
  input  logic [LANES-1:0]               fill_last,
  input  logic [LANES-1:0][CHUNK_W-1:0]  fill_chunk
);

  localparam int STAGED_LATENCY = 11;
  localparam int QUIET_LIMIT    = 3000;

  // ---- expected flits --------------------------------------------
  int                by_out  [longint][$];
  int                by_in   [longint][$];
  logic [HDR_W-1:0]  expected_hdr_in   [int];
  logic [HDR_W-1:0]  expected_hdr_out  [int];
  logic [FLIT_W-1:0] expected_data_in  [int];
  logic [FLIT_W-1:0] expected_staged   [int];
  logic [FLIT_W-1:0] expected_data_out [int];
  int                expected_lane     [int];
  int                expected_chunk    [int];
  bit                expected_reduce   [int];
  longint            expected_arrival  [int];

  int next_id = 0;

  // ---- chunk records ---------------------------------------------
  int     fill_order  [LANES][$];
  int     fill_number [LANES][$];
  int     fill_length [LANES][$];
  bit     fill_open   [LANES];
  longint first_beat  [int];
  longint staged_at   [int];
  int     arrived     [longint];
  longint arrival_of  [longint];
  longint egress_of   [longint];

  // ---- fill holds --------------------------------------------------
  // A staged chunk keeps its bank at least until the third cycle after
  // the edge that samples its last RS flit, because the flit reaches DEC
  // a cycle after that edge at the soonest and the bank frees two cycles
  // after its last read. While two staged chunks keep their banks so,
  // every beat taken after the second of them waits inside the lane.
  int     chunk_flits   [int];
  longint rs_last       [int];
  int     beats_after   [int];
  int     staged_held   [LANES][$];
  int     beats_taken   [LANES];
  int     hold_one      [LANES];
  int     hold_two      [LANES];

  // ---- results ---------------------------------------------------
  longint egress_at   [LANES][$];
  int     errors          = 0;
  int     max_latency     = 0;
  int     latency_samples = 0;
  bit     latency_bound   = 1'b0;
  longint last_progress   = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      fill_open[l]   = 1'b0;
      beats_taken[l] = 0;
      hold_one[l]    = 0;
      hold_two[l]    = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 12) begin
      $display("BENCH FAIL scoreboard: %s (edge %0d)", text, edge_count);
    end
  endfunction

  function automatic longint key(int lane, logic [HDR_W-1:0] hdr);
    return (longint'(lane) << 32) | longint'(hdr);
  endfunction

  function automatic longint phase_key(int chunk_id, logic phase);
    return (longint'(chunk_id) << 1) | longint'(phase);
  endfunction

  // ---- registration ----------------------------------------------
  function automatic void expect_flit(int lane, int chunk_id, logic [HDR_W-1:0] hdr_in,
                                      logic [FLIT_W-1:0] data_in, logic [FLIT_W-1:0] staged,
                                      bit reduce, logic [HDR_W-1:0] hdr_out,
                                      logic [FLIT_W-1:0] data_out);
    int id;
    id             = next_id++;
    expected_hdr_in[id]   = hdr_in;
    expected_hdr_out[id]  = hdr_out;
    expected_data_in[id]  = data_in;
    expected_staged[id]   = staged;
    expected_data_out[id] = data_out;
    expected_lane[id]     = lane;
    expected_chunk[id]    = chunk_id;
    expected_reduce[id]   = reduce;
    expected_arrival[id]  = -1;
    by_out[key(lane, hdr_out)].push_back(id);
    by_in[key(lane, hdr_in)].push_back(id);
  endfunction

  function automatic void expect_fill(int lane, int chunk_id, int number, int length);
    fill_order[lane].push_back(chunk_id);
    fill_number[lane].push_back(number);
    fill_length[lane].push_back(length);
  endfunction

  function automatic int outstanding();
    return expected_hdr_out.num();
  endfunction

  function automatic int arrivals(int chunk_id, logic phase);
    longint k;
    k = phase_key(chunk_id, phase);
    return arrived.exists(k) ? arrived[k] : 0;
  endfunction

  function automatic longint staged_edge(int chunk_id);
    return staged_at.exists(chunk_id) ? staged_at[chunk_id] : -1;
  endfunction

  function automatic longint first_beat_edge(int chunk_id);
    return first_beat.exists(chunk_id) ? first_beat[chunk_id] : -1;
  endfunction

  function automatic longint flit_key(int chunk_id, int index, logic phase);
    return (longint'(chunk_id) << 8) | (longint'(index) << 1) | longint'(phase);
  endfunction

  function automatic longint arrival_edge(int chunk_id, int index, logic phase);
    longint k;
    k = flit_key(chunk_id, index, phase);
    return arrival_of.exists(k) ? arrival_of[k] : -1;
  endfunction

  function automatic longint egress_edge_of(int chunk_id, int index, logic phase);
    longint k;
    k = flit_key(chunk_id, index, phase);
    return egress_of.exists(k) ? egress_of[k] : -1;
  endfunction

  function automatic int egress_count(int lane);
    return egress_at[lane].size();
  endfunction

  function automatic longint egress_edge(int lane, int number);
    return egress_at[lane][number];
  endfunction

  function automatic int hold_cycles(int lane, int beats);
    return (beats >= 2) ? hold_two[lane] : hold_one[lane];
  endfunction

  // core reset
  function automatic void flush();
    by_out.delete();
    by_in.delete();
    expected_hdr_in.delete();
    expected_hdr_out.delete();
    expected_data_in.delete();
    expected_staged.delete();
    expected_data_out.delete();
    expected_lane.delete();
    expected_chunk.delete();
    expected_reduce.delete();
    expected_arrival.delete();
    for (int l = 0; l < LANES; l++) begin
      fill_order[l].delete();
      fill_number[l].delete();
      fill_length[l].delete();
      staged_held[l].delete();
      fill_open[l] = 1'b0;
    end
  endfunction

  function automatic void forget(int id);
    expected_hdr_in.delete(id);
    expected_hdr_out.delete(id);
    expected_data_in.delete(id);
    expected_staged.delete(id);
    expected_data_out.delete(id);
    expected_lane.delete(id);
    expected_chunk.delete(id);
    expected_reduce.delete(id);
    expected_arrival.delete(id);
  endfunction

  // A flit that the link rules let go. One that the lane discarded at
  // ingress no longer counts as arrived, so that its chunk is complete
  // when it is sent again.
  function automatic void lose(int lane, logic [HDR_W-1:0] hdr_out, bit discarded);
    longint k;
    int     id;
    k = key(lane, hdr_out);
    if (!by_out.exists(k)) begin
      fail($sformatf("lane %0d lost flit %h, which the bench did not expect", lane, hdr_out));
      return;
    end
    id = by_out[k][0];
    if (discarded && expected_arrival[id] >= 0) begin
      arrived[phase_key(expected_chunk[id], expected_hdr_in[id][HDR_PHASE_BIT])]--;
    end
    remove(id);
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    foreach (expected_hdr_out[id]) begin
      if (shown < 6) begin
        fail($sformatf("lane %0d never sent chunk %0d index %0d (hdr in %h, arrived at %0d)",
                       expected_lane[id], expected_hdr_in[id][7:0], expected_hdr_in[id][14:8], expected_hdr_in[id],
                       expected_arrival[id]));
      end
      shown++;
    end
    if (shown > 6) begin
      fail($sformatf("%0d expected flits never left the lanes", shown));
    end
  endfunction

  // ---- mismatch report -------------------------------------------
  function automatic void report_miss(int lane, logic [HDR_W-1:0] hdr, logic [FLIT_W-1:0] data);
    int best;
    best = -1;
    foreach (expected_hdr_out[id]) begin
      if (best < 0 && expected_lane[id] == lane
          && expected_hdr_out[id][HDR_W-1:HDR_HOPS_LSB+HOPS_W] == hdr[HDR_W-1:HDR_HOPS_LSB+HOPS_W]
          && expected_hdr_out[id][14:0] == hdr[14:0]) begin
        best = id;
      end
    end
    if (best < 0) begin
      fail($sformatf("lane %0d sent an unexpected flit, hdr %h data %h", lane, hdr, data));
      return;
    end
    fail($sformatf("lane %0d hdr %h, expected %h (hdr in %h)", lane, hdr, expected_hdr_out[best],
                   expected_hdr_in[best]));
    check_data(best, data);
    remove(best);
  endfunction

  function automatic void remove(int id);
    longint k;
    k = key(expected_lane[id], expected_hdr_out[id]);
    for (int n = 0; n < by_out[k].size(); n++) begin
      if (by_out[k][n] == id) begin
        by_out[k].delete(n);
        break;
      end
    end
    if (by_out[k].size() == 0) begin
      by_out.delete(k);
    end
    forget(id);
  endfunction

  function automatic void check_data(int id, logic [FLIT_W-1:0] data);
    for (int k = 0; k < FLIT_W / 32; k++) begin
      if (data[32*k +: 32] !== expected_data_out[id][32*k +: 32]) begin
        fail($sformatf("lane %0d hdr %h slot %0d: %h, expected %h (flit %h, staged %h)",
                       expected_lane[id], expected_hdr_out[id], k, data[32*k +: 32],
                       expected_data_out[id][32*k +: 32], expected_data_in[id][32*k +: 32],
                       expected_staged[id][32*k +: 32]));
      end
    end
  endfunction

  // ---- monitors --------------------------------------------------
  always @(posedge clk) begin
    if (judge) begin
      for (int l = 0; l < LANES; l++) begin
        watch_ingress(l);
        watch_fill(l);
        watch_hold(l);
        watch_egress(l);
      end
      if (expected_hdr_out.num() == 0) begin
        last_progress = edge_count;
      end else if (edge_count - last_progress > QUIET_LIMIT) begin
        fail($sformatf("no flit left any lane for %0d cycles, %0d still expected",
                       QUIET_LIMIT, expected_hdr_out.num()));
        last_progress = edge_count;
      end
    end
  end

  function automatic void watch_ingress(int lane);
    longint k;
    int     id;
    if (!in_valid[lane]) begin
      return;
    end
    k = key(lane, in_hdr[lane]);
    if (!by_in.exists(k)) begin
      return;
    end
    id = by_in[k].pop_front();
    if (by_in[k].size() == 0) begin
      by_in.delete(k);
    end
    if (expected_arrival.exists(id)) begin
      expected_arrival[id] = edge_count;
      arrived[phase_key(expected_chunk[id], in_hdr[lane][HDR_PHASE_BIT])]++;
      if (in_hdr[lane][HDR_PHASE_BIT] == PHASE_RS) begin
        rs_last[expected_chunk[id]] = edge_count;
      end
      arrival_of[flit_key(expected_chunk[id], int'(in_hdr[lane][HDR_INDEX_LSB +: INDEX_W]),
                          in_hdr[lane][HDR_PHASE_BIT])] = edge_count;
    end
  endfunction

  function automatic void watch_fill(int lane);
    int id;
    if (!(fill_valid[lane] && fill_ready[lane])) begin
      return;
    end
    if (fill_order[lane].size() == 0) begin
      fail($sformatf("lane %0d took a fill beat of chunk %0d that the bench did not send",
                     lane, fill_chunk[lane]));
      return;
    end
    id = fill_order[lane][0];
    beats_taken[lane]++;
    if (!fill_open[lane]) begin
      first_beat[id] = edge_count;
      fill_open[lane] = 1'b1;
    end
    if (fill_last[lane]) begin
      if (int'(fill_chunk[lane]) != fill_number[lane][0]) begin
        fail($sformatf("lane %0d fill of chunk %0d ended as chunk %0d", lane,
                       fill_number[lane][0], fill_chunk[lane]));
      end
      staged_at[id] = edge_count;
      chunk_flits[id] = fill_length[lane][0];
      beats_after[id] = beats_taken[lane];
      staged_held[lane].push_back(id);
      fill_open[lane] = 1'b0;
      void'(fill_order[lane].pop_front());
      void'(fill_number[lane].pop_front());
      void'(fill_length[lane].pop_front());
    end
  endfunction

  function automatic void watch_hold(int lane);
    int held;
    int n;
    n = 0;
    while (n < staged_held[lane].size()) begin
      int id;
      id = staged_held[lane][n];
      if (arrivals(id, PHASE_RS) >= chunk_flits[id] && edge_count >= rs_last[id] + 3) begin
        staged_held[lane].delete(n);
      end else begin
        n++;
      end
    end
    if (staged_held[lane].size() < 2) begin
      return;
    end
    held = beats_taken[lane] - beats_after[staged_held[lane][1]];
    if (held >= 1) begin
      hold_one[lane]++;
    end
    if (held >= 2) begin
      hold_two[lane]++;
    end
  endfunction

  function automatic void watch_egress(int lane);
    longint k;
    int     id;
    int     latency;
    if (!out_take[lane]) begin
      return;
    end
    egress_at[lane].push_back(edge_count);
    last_progress = edge_count;
    k = key(lane, out_hdr[lane]);
    if (!by_out.exists(k)) begin
      report_miss(lane, out_hdr[lane], out_data[lane]);
      return;
    end
    id = by_out[k].pop_front();
    if (by_out[k].size() == 0) begin
      by_out.delete(k);
    end
    check_data(id, out_data[lane]);
    egress_of[flit_key(expected_chunk[id], int'(expected_hdr_in[id][HDR_INDEX_LSB +: INDEX_W]),
                       expected_hdr_in[id][HDR_PHASE_BIT])] = edge_count;

    // Staged means the last fill beat was taken two edges or more
    // before the flit was sampled at ring_in.
    if (expected_reduce[id] && expected_arrival[id] >= 0 && staged_at.exists(expected_chunk[id])
        && staged_at[expected_chunk[id]] <= expected_arrival[id] - 2) begin
      latency = int'(edge_count - expected_arrival[id]);
      latency_samples++;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency_bound && latency > STAGED_LATENCY) begin
        fail($sformatf("lane %0d staged reduce flit %h took %0d cycles, bound %0d (in at %0d)",
                       lane, expected_hdr_in[id], latency, STAGED_LATENCY, expected_arrival[id]));
      end
    end
    forget(id);
  endfunction

endmodule
