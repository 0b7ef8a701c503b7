// ------------------------------------------------------------------
// rse_tb_link_watch.sv    ring link rules seen at the block's ports
// ------------------------------------------------------------------

module rse_tb_link_watch
  import rse_pkg::*;
(
  input  logic                         clk,
  input  longint                       edge_count,
  input  logic                         judge,

  // ---- design inputs as driven -----------------------------------
  input  logic [LANES-1:0]             in_valid,
  input  logic [LANES-1:0][HDR_W-1:0]  in_hdr,
  input  logic [LANES-1:0][FLIT_W-1:0] in_data,
  input  logic [LANES-1:0]             in_tx_ready,
  input  logic [LANES-1:0]             out_credit,
  input  logic [LANES-1:0]             out_rx_ready,
  input  logic [LANES-1:0]             out_take,

  // ---- design outputs as seen at the falling edge ----------------
  input  logic [LANES-1:0]             in_credit,
  input  logic [LANES-1:0]             in_rx_ready,
  input  logic [LANES-1:0]             out_valid,
  input  logic [LANES-1:0][HDR_W-1:0]  out_hdr,
  input  logic [LANES-1:0]             out_tx_ready
);

  // A flit sampled at edge n that enters DEC at once is on the egress
  // ports in cycle n+7. STEADY such flits must come before a link down.
  localparam int TO_OUT  = 7;
  localparam int STEADY  = 12;

  // per-cycle states
  localparam int EGRESS  = 0;
  localparam int INGRESS = 1;
  localparam int TX      = 2;
  localparam int NEXT    = 3;
  localparam int CREDIT  = 4;
  localparam int GRANT   = 5;
  localparam int STATES  = 6;

  int errors = 0;

  // link state sampled at the edge that begins the current cycle
  bit tx_sampled [LANES];
  bit rx_sampled [LANES];

  // ---- rule breaks -----------------------------------------------
  longint valid_down [LANES][$];

  // ---- record ----------------------------------------------------
  // Entry n of a per-cycle record is cycle first[lane] + n.
  bit     recording [LANES];
  bit     started   [LANES];
  longint first     [LANES];
  bit     state     [LANES][STATES][$];

  logic [HDR_W-1:0]  arrival_hdr  [LANES][$];
  logic [FLIT_W-1:0] arrival_data [LANES][$];
  longint            arrival_edge [LANES][$];
  longint            shown_cycle  [LANES][$];
  logic [HDR_W-1:0]  shown_hdr    [LANES][$];
  logic [HDR_W-1:0]  taken_hdr    [LANES][$];

  // fates, filled by judge_down
  bit     fate_written [LANES][$];
  longint fate_exit    [LANES][$];
  bit     fate_lost    [LANES][$];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      tx_sampled[l] = 1'b0;
      rx_sampled[l] = 1'b0;
      recording[l]  = 1'b0;
      started[l]    = 1'b0;
      first[l]      = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 24) begin
      $display("BENCH FAIL link watch: %s (edge %0d)", text, edge_count);
    end
  endfunction

  // ---- monitor ---------------------------------------------------
  // At edge k the outputs seen are those of cycle k-1, and the inputs
  // as driven are those that edge k samples.
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      longint cycle;
      bit     ingress;
      bit     egress;
      cycle   = edge_count - 1;
      ingress = in_rx_ready[l] && tx_sampled[l];
      egress  = out_tx_ready[l] && rx_sampled[l];

      // rules of every cycle
      if (judge && out_valid[l] && !egress) begin
        valid_down[l].push_back(cycle);
        fail($sformatf("ring_out%0d_valid at 1 in cycle %0d, with the egress link down", l,
                       cycle));
      end
      if (judge && in_credit[l] && !ingress) begin
        fail($sformatf("ring_in%0d_credit at 1 in cycle %0d, with the ingress link down", l,
                       cycle));
      end

      // cycle record
      if (recording[l]) begin
        if (!started[l]) begin
          started[l] = 1'b1;
          first[l]   = cycle;
        end
        state[l][EGRESS].push_back(egress);
        state[l][INGRESS].push_back(ingress);
        state[l][TX].push_back(out_tx_ready[l]);
        state[l][NEXT].push_back(out_rx_ready[l]);
        state[l][CREDIT].push_back(in_credit[l]);
        state[l][GRANT].push_back(out_credit[l]);
        if (out_valid[l]) begin
          shown_cycle[l].push_back(cycle);
          shown_hdr[l].push_back(out_hdr[l]);
        end
        if (out_take[l]) begin
          taken_hdr[l].push_back(out_hdr[l]);
        end
        if (in_valid[l]) begin
          arrival_hdr[l].push_back(in_hdr[l]);
          arrival_data[l].push_back(in_data[l]);
          arrival_edge[l].push_back(edge_count);
        end
      end

      tx_sampled[l] = in_tx_ready[l];
      rx_sampled[l] = out_rx_ready[l];
    end
  end

  // ---- record control --------------------------------------------
  function automatic void open(int lane);
    for (int s = 0; s < STATES; s++) begin
      state[lane][s].delete();
    end
    arrival_hdr[lane].delete();
    arrival_data[lane].delete();
    arrival_edge[lane].delete();
    shown_cycle[lane].delete();
    shown_hdr[lane].delete();
    taken_hdr[lane].delete();
    fate_written[lane].delete();
    fate_exit[lane].delete();
    fate_lost[lane].delete();
    started[lane]   = 1'b0;
    recording[lane] = 1'b1;
  endfunction

  function automatic void close(int lane);
    recording[lane] = 1'b0;
  endfunction

  // ---- record access ---------------------------------------------
  function automatic bit state_in(int lane, int kind, longint cycle);
    longint n;
    n = cycle - first[lane];
    return (started[lane] && n >= 0 && n < state[lane][kind].size()) ? state[lane][kind][n] : 1'b0;
  endfunction

  function automatic bit recorded(int lane, longint cycle);
    return started[lane] && cycle >= first[lane] && cycle < first[lane] + state[lane][EGRESS].size();
  endfunction

  // first recorded cycle from on in which a state has a value
  function automatic longint find(int lane, int kind, bit value, longint from);
    if (!started[lane]) begin
      return -1;
    end
    for (longint n = (from > first[lane]) ? from - first[lane] : 0; n < state[lane][kind].size(); n++) begin
      if (state[lane][kind][n] == value) begin
        return first[lane] + n;
      end
    end
    return -1;
  endfunction

  // cycles from low to high with a state at 1
  function automatic int count(int lane, int kind, longint low, longint high);
    int total;
    total = 0;
    for (longint c = low; c <= high; c++) begin
      total += int'(state_in(lane, kind, c));
    end
    return total;
  endfunction

  function automatic longint egress_turns(int lane, bit up, longint from);
    return find(lane, EGRESS, up, from);
  endfunction

  function automatic longint ingress_turns(int lane, bit up, longint from);
    return find(lane, INGRESS, up, from);
  endfunction

  function automatic longint tx_ready_turns(int lane, bit value, longint from);
    return find(lane, TX, value, from);
  endfunction

  function automatic bit egress_up_in(int lane, longint cycle);
    return state_in(lane, EGRESS, cycle);
  endfunction

  function automatic longint first_credit(int lane, longint from);
    return find(lane, CREDIT, 1'b1, from);
  endfunction

  function automatic int credits(int lane, longint low, longint high);
    return count(lane, CREDIT, low, high);
  endfunction

  function automatic int valid_breaks(int lane, longint low, longint high);
    int total;
    total = 0;
    foreach (valid_down[lane][n]) begin
      total += int'(valid_down[lane][n] >= low && valid_down[lane][n] <= high);
    end
    return total;
  endfunction

  // flits on ring_out with the egress link up, from a cycle on
  function automatic int exits(int lane, longint from);
    int total;
    total = 0;
    foreach (shown_cycle[lane][n]) begin
      total += int'(shown_cycle[lane][n] >= from && state_in(lane, EGRESS, shown_cycle[lane][n]));
    end
    return total;
  endfunction

  function automatic int arrivals(int lane);
    return arrival_hdr[lane].size();
  endfunction

  function automatic logic [HDR_W-1:0] hdr_of(int lane, int k);
    return arrival_hdr[lane][k];
  endfunction

  function automatic logic [FLIT_W-1:0] data_of(int lane, int k);
    return arrival_data[lane][k];
  endfunction

  function automatic bit written_of(int lane, int k);
    return fate_written[lane][k];
  endfunction

  function automatic bit lost_of(int lane, int k);
    return fate_lost[lane][k];
  endfunction

  // ---- flits around a link down ----------------------------------
  // The egress link goes down in cycle down and DEC takes no flit from
  // cycle stop on. A flit in DEC in cycle t shows in cycle t+6, so the
  // flits sampled at edges down-7 to stop-2 are dropped past DEC, and
  // every later one that was written must leave once, in order, after
  // the next hop's first new credit. The timing holds only for a stream
  // that entered DEC at once, so any other stream fails as undecided.
  function automatic int judge_down(string name, int lane, longint down, longint stop);
    longint up;
    longint granted;
    longint last_exit;
    int     dropped;
    int     index [longint];
    bit     taken [longint];

    fate_written[lane].delete();
    fate_exit[lane].delete();
    fate_lost[lane].delete();
    dropped = 0;

    foreach (taken_hdr[lane][n]) begin
      taken[longint'(taken_hdr[lane][n])] = 1'b1;
    end

    // link back up and first new credit
    up      = find(lane, EGRESS, 1'b1, down);
    granted = (up < 0) ? -1 : find(lane, GRANT, 1'b1, up);
    if (!recorded(lane, down - STEADY - TO_OUT) || up < 0 || granted < 0) begin
      fail($sformatf("%s: lane %0d, link down in cycle %0d, back up in cycle %0d, first credit in cycle %0d: the record cannot judge it",
                     name, lane, down, up, granted));
      return 0;
    end

    // ingress state of each flit
    for (int k = 0; k < arrival_hdr[lane].size(); k++) begin
      bit written;
      written = state_in(lane, INGRESS, arrival_edge[lane][k]);
      if (!recorded(lane, arrival_edge[lane][k])) begin
        fail($sformatf("%s: flit %h sampled at edge %0d on ring_in%0d past the record", name,
                       arrival_hdr[lane][k], arrival_edge[lane][k], lane));
      end
      if (written && index.exists(longint'(arrival_hdr[lane][k]))) begin
        fail($sformatf("%s: flit %h written twice into the ingress buffer of lane %0d", name,
                       arrival_hdr[lane][k], lane));
      end
      if (written) begin
        index[longint'(arrival_hdr[lane][k])] = k;
      end
      fate_written[lane].push_back(written);
      fate_exit[lane].push_back(-1);
      fate_lost[lane].push_back(1'b0);
    end

    // flits on ring_out
    foreach (shown_cycle[lane][n]) begin
      longint h;
      int     k;
      h = longint'(shown_hdr[lane][n]);
      if (!index.exists(h)) begin
        fail($sformatf("%s: lane %0d had flit %h on ring_out in cycle %0d, a flit it never took in",
                       name, lane, shown_hdr[lane][n], shown_cycle[lane][n]));
        continue;
      end
      k = index[h];
      if (!state_in(lane, EGRESS, shown_cycle[lane][n])) begin
        continue;
      end
      if (fate_exit[lane][k] >= 0) begin
        fail($sformatf("%s: lane %0d had flit %h on ring_out in cycles %0d and %0d", name, lane,
                       shown_hdr[lane][n], fate_exit[lane][k], shown_cycle[lane][n]));
        continue;
      end
      fate_exit[lane][k] = shown_cycle[lane][n];
    end

    // a stream at line rate into DEC at once before the link down
    for (longint s = down - STEADY - TO_OUT; s <= stop - 2; s++) begin
      int k;
      k = -1;
      for (int j = 0; j < arrival_edge[lane].size(); j++) begin
        if (arrival_edge[lane][j] == s && fate_written[lane][j]) begin
          k = j;
        end
      end
      if (k < 0) begin
        fail($sformatf("%s: no flit was written into the ingress buffer of lane %0d at edge %0d, so the stream around the link down in cycle %0d cannot be judged",
                       name, lane, s, down));
        return 0;
      end
      if (s <= down - TO_OUT - 1 && fate_exit[lane][k] != s + TO_OUT) begin
        fail($sformatf("%s: flit sampled at edge %0d left lane %0d in cycle %0d, not %0d, so its DEC cycle before the link down in cycle %0d cannot be judged",
                       name, s, lane, fate_exit[lane][k], s + TO_OUT, down));
        return 0;
      end
    end

    // each flit against the rules
    last_exit = -1;
    for (int k = 0; k < arrival_hdr[lane].size(); k++) begin
      longint s;
      longint left;
      bit     gone;
      s    = arrival_edge[lane][k];
      left = fate_exit[lane][k];
      gone = !taken.exists(longint'(arrival_hdr[lane][k]));
      if (!fate_written[lane][k]) begin
        fate_lost[lane][k] = 1'b1;
        continue;
      end
      if (s >= down - TO_OUT && s <= stop - 2) begin
        if (left >= 0) begin
          fail($sformatf("%s: flit sampled at edge %0d, in DEC in cycle %0d, left lane %0d in cycle %0d; it meets the link down of cycle %0d and is dropped",
                         name, s, s + 1, lane, left, down));
        end else begin
          dropped++;
        end
        fate_lost[lane][k] = gone;
      end else if (s >= stop - 1) begin
        if (left < 0) begin
          fail($sformatf("%s: flit sampled at edge %0d, held in the ingress buffer of lane %0d at the link down in cycle %0d, never left",
                         name, s, lane, down));
        end else if (left <= granted) begin
          fail($sformatf("%s: flit sampled at edge %0d left lane %0d in cycle %0d, before the next hop's first credit in cycle %0d",
                         name, s, lane, left, granted));
        end
      end else begin
        if (left < 0) begin
          fail($sformatf("%s: flit sampled at edge %0d never left lane %0d", name, s, lane));
        end
        fate_lost[lane][k] = gone && left >= 0 && !state_in(lane, NEXT, left);
      end
      if (left >= 0) begin
        if (left <= last_exit) begin
          fail($sformatf("%s: flit sampled at edge %0d left lane %0d in cycle %0d, after a later flit in cycle %0d",
                         name, s, lane, left, last_exit));
        end
        last_exit = left;
      end
    end

    if (dropped != stop - down + 6) begin
      fail($sformatf("%s: lane %0d dropped %0d flits past DEC at the link down in cycle %0d, expected the %0d sampled at edges %0d to %0d",
                     name, lane, dropped, down, stop - down + 6, down - TO_OUT, stop - 2));
    end
    $display("%s: lane %0d link down in cycles %0d to %0d, first new credit in cycle %0d, %0d flits in, %0d left, %0d dropped past DEC",
             name, lane, down, up - 1, granted, arrival_hdr[lane].size(), exits(lane, first[lane]),
             dropped);
    return dropped;
  endfunction

endmodule
