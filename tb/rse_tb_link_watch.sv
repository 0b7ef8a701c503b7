// ------------------------------------------------------------------
// rse_tb_link_watch.sv    ring link rules of every lane, cycle by cycle
// ------------------------------------------------------------------

module rse_tb_link_watch
  import rse_pkg::*;
(
  input  logic                          clk,
  input  longint                        edge_count,
  input  logic [LANES-1:0]              watch,

  // ---- design inputs as driven -------------------------------------
  input  logic [LANES-1:0]              in_valid,
  input  logic [LANES-1:0][HDR_W-1:0]   in_hdr,
  input  logic [LANES-1:0][FLIT_W-1:0]  in_data,
  input  logic [LANES-1:0]              in_tx_ready,
  input  logic [LANES-1:0]              out_credit,
  input  logic [LANES-1:0]              out_rx_ready,
  input  logic [LANES-1:0]              out_take,

  // ---- design outputs as seen at the falling edge ------------------
  input  logic [LANES-1:0]              in_credit,
  input  logic [LANES-1:0]              in_rx_ready,
  input  logic [LANES-1:0]              out_valid,
  input  logic [LANES-1:0][HDR_W-1:0]   out_hdr,
  input  logic [LANES-1:0]              out_tx_ready,

  // ---- lane ports inside the block ---------------------------------
  input  logic [LANES-1:0]              verdict_valid,
  input  logic [LANES-1:0][CHUNK_W-1:0] verdict_chunk,
  input  logic [LANES-1:0][1:0]         verdict_kind,
  input  logic [LANES-1:0]              lane_error
);

  localparam int DEC_TO_TX  = 5;
  localparam int DEC_TO_OUT = 6;

  logic [LANES-1:0]              seen_verdict_valid;
  logic [LANES-1:0][CHUNK_W-1:0] seen_verdict_chunk;
  logic [LANES-1:0][1:0]         seen_verdict_kind;
  logic [LANES-1:0]              seen_lane_error;

  int errors = 0;

  // ---- per-cycle record --------------------------------------------
  // Entry n of each record is cycle start[lane] + n.
  bit     open        [LANES];
  longint start       [LANES];
  bit     egress_up   [LANES][$];
  bit     tx_ready    [LANES][$];
  bit     credit_in   [LANES][$];
  bit     credit_out  [LANES][$];

  // ---- flits -------------------------------------------------------
  logic [HDR_W-1:0]   arrival_hdr     [LANES][$];
  logic [FLIT_W-1:0]  arrival_data    [LANES][$];
  longint             arrival_edge    [LANES][$];
  bit                 arrival_written [LANES][$];
  bit                 arrival_waiting [LANES];

  longint             dec_cycle       [LANES][$];
  logic [CHUNK_W-1:0] dec_chunk       [LANES][$];
  logic [1:0]         dec_kind        [LANES][$];

  longint             shown_cycle     [LANES][$];
  logic [HDR_W-1:0]   shown_hdr       [LANES][$];
  int                 taken           [longint];

  // fates, filled by check_flits
  longint             fate_dec        [LANES][$];
  longint             fate_shown      [LANES][$];
  bit                 fate_taken      [LANES][$];

  // ---- egress credits ----------------------------------------------
  int     credits      [LANES];
  int     over_credit  [LANES];
  int     error_cycles [LANES];

  // link state sampled at the edge that begins the current cycle
  bit     tx_sampled   [LANES];
  bit     rx_sampled   [LANES];

  initial begin
    seen_verdict_valid = '0;
    seen_verdict_chunk = '0;
    seen_verdict_kind  = '0;
    seen_lane_error    = '0;
    for (int l = 0; l < LANES; l++) begin
      open[l]            = 1'b0;
      start[l]           = 0;
      arrival_waiting[l] = 1'b0;
      credits[l]         = 0;
      over_credit[l]     = 0;
      error_cycles[l]    = 0;
      tx_sampled[l]      = 1'b0;
      rx_sampled[l]      = 1'b0;
    end
  end

  always @(negedge clk) begin
    seen_verdict_valid = verdict_valid;
    seen_verdict_chunk = verdict_chunk;
    seen_verdict_kind  = verdict_kind;
    seen_lane_error    = lane_error;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 24) begin
      $display("BENCH FAIL link watch: %s (edge %0d)", text, edge_count);
    end
  endfunction

  function automatic longint key(int lane, logic [HDR_W-1:0] hdr);
    return (longint'(lane) << 32) | longint'(hdr);
  endfunction

  // ---- monitor -----------------------------------------------------
  // At edge k the seen outputs are those of cycle k-1, and a verdict
  // seen there belongs to the flit that was in DEC in cycle k-2.
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      longint cycle;
      bit     ingress;
      bit     egress;
      cycle   = edge_count - 1;
      ingress = in_rx_ready[l] && tx_sampled[l];
      egress  = out_tx_ready[l] && rx_sampled[l];

      if (watch[l]) begin
        if (!open[l]) begin
          open[l]  = 1'b1;
          start[l] = cycle;
        end

        // link rules
        if (out_valid[l] && !egress) begin
          fail($sformatf("ring_out%0d_valid at 1 in cycle %0d, with the egress link down", l,
                         cycle));
        end
        if (in_credit[l] && !ingress) begin
          fail($sformatf("ring_in%0d_credit at 1 in cycle %0d, with the ingress link down", l,
                         cycle));
        end

        // cycle record
        egress_up[l].push_back(egress);
        tx_ready[l].push_back(out_tx_ready[l]);
        credit_in[l].push_back(in_credit[l]);
        credit_out[l].push_back(out_credit[l]);
        if (arrival_waiting[l]) begin
          arrival_written[l][arrival_written[l].size() - 1] = ingress;
        end
        if (out_valid[l]) begin
          shown_cycle[l].push_back(cycle);
          shown_hdr[l].push_back(out_hdr[l]);
        end
        if (out_take[l]) begin
          taken[key(l, out_hdr[l])]++;
        end
        if (seen_verdict_valid[l]) begin
          dec_cycle[l].push_back(cycle - 1);
          dec_chunk[l].push_back(seen_verdict_chunk[l]);
          dec_kind[l].push_back(seen_verdict_kind[l]);
        end
        if (seen_lane_error[l]) begin
          error_cycles[l]++;
        end
        if (cycle - 1 >= start[l]) begin
          count_credits(l, cycle - 1, seen_verdict_valid[l], seen_verdict_kind[l] == KIND_PARK);
        end

        // flit sampled at this edge, written if the link is up in its cycle
        arrival_waiting[l] = in_valid[l];
        if (in_valid[l]) begin
          arrival_hdr[l].push_back(in_hdr[l]);
          arrival_data[l].push_back(in_data[l]);
          arrival_edge[l].push_back(edge_count);
          arrival_written[l].push_back(1'b0);
        end
      end

      tx_sampled[l] = in_tx_ready[l];
      rx_sampled[l] = out_rx_ready[l];
    end
  end

  // ---- egress credit count -----------------------------------------
  // The count is 0 while the egress link is down, a flit needs one to
  // enter DEC, and a credit on the port counts from the next cycle. The
  // lane's own count takes it a cycle later still, so this count is
  // never below the lane's.
  function automatic void count_credits(int lane, longint cycle, bit dec, bit park);
    int n;
    n = int'(cycle - start[lane]);
    if (!egress_up[lane][n]) begin
      if (dec) begin
        fail($sformatf("lane %0d: a flit entered DEC in cycle %0d, with the egress link down",
                       lane, cycle));
      end
      credits[lane] = 0;
      return;
    end
    if (dec) begin
      if (credits[lane] == 0) begin
        fail($sformatf("lane %0d: a flit entered DEC in cycle %0d without an egress credit",
                       lane, cycle));
      end else begin
        credits[lane]--;
      end
      if (park) begin
        credits[lane]++;
      end
    end
    if (credit_out[lane][n]) begin
      if (credits[lane] == INGRESS_DEPTH) begin
        over_credit[lane]++;
      end else begin
        credits[lane]++;
      end
    end
  endfunction

  // ---- record access -----------------------------------------------
  function automatic bit egress_up_in(int lane, longint cycle);
    longint n;
    n = cycle - start[lane];
    return (n >= 0 && n < egress_up[lane].size()) ? egress_up[lane][n] : 1'b0;
  endfunction

  function automatic int arrivals(int lane);
    return arrival_hdr[lane].size();
  endfunction

  function automatic int arrival_at(int lane, longint sampled);
    for (int k = 0; k < arrival_edge[lane].size(); k++) begin
      if (arrival_edge[lane][k] == sampled) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic logic [HDR_W-1:0] hdr_of(int lane, int k);
    return arrival_hdr[lane][k];
  endfunction

  function automatic logic [FLIT_W-1:0] data_of(int lane, int k);
    return arrival_data[lane][k];
  endfunction

  function automatic longint edge_of(int lane, int k);
    return arrival_edge[lane][k];
  endfunction

  function automatic bit written_of(int lane, int k);
    return arrival_written[lane][k];
  endfunction

  function automatic longint dec_of(int lane, int k);
    return fate_dec[lane][k];
  endfunction

  function automatic longint shown_of(int lane, int k);
    return fate_shown[lane][k];
  endfunction

  function automatic bit taken_of(int lane, int k);
    return fate_taken[lane][k];
  endfunction

  function automatic int discarded_count(int lane);
    int count;
    count = 0;
    for (int k = 0; k < arrival_written[lane].size(); k++) begin
      count += int'(!arrival_written[lane][k]);
    end
    return count;
  endfunction

  function automatic int shown_count(int lane);
    return shown_cycle[lane].size();
  endfunction

  function automatic int error_count(int lane);
    return error_cycles[lane];
  endfunction

  function automatic int over_count(int lane);
    return over_credit[lane];
  endfunction

  // first cycle at or after from with ring_out_credit at 1
  function automatic longint first_out_credit(int lane, longint from);
    for (longint n = from - start[lane]; n >= 0 && n < credit_out[lane].size(); n++) begin
      if (credit_out[lane][n]) begin
        return start[lane] + n;
      end
    end
    return -1;
  endfunction

  // first cycle at or after from with ring_in_credit at 1
  function automatic longint first_in_credit(int lane, longint from);
    for (longint n = from - start[lane]; n >= 0 && n < credit_in[lane].size(); n++) begin
      if (credit_in[lane][n]) begin
        return start[lane] + n;
      end
    end
    return -1;
  endfunction

  // cycles from first to last with ring_in_credit at 1
  function automatic int in_credits(int lane, longint first, longint last);
    int count;
    count = 0;
    for (longint n = first - start[lane]; n >= 0 && n <= last - start[lane]
         && n < credit_in[lane].size(); n++) begin
      count += int'(credit_in[lane][n]);
    end
    return count;
  endfunction

  // first cycle at or after from with ring_out_tx_ready at 0
  function automatic longint first_low(int lane, longint from);
    for (longint n = from - start[lane]; n >= 0 && n < tx_ready[lane].size(); n++) begin
      if (!tx_ready[lane][n]) begin
        return start[lane] + n;
      end
    end
    return -1;
  endfunction

  // flits past DEC and not yet on ring_out at the start of a cycle
  function automatic int in_pipeline(int lane, longint cycle);
    int count;
    count = 0;
    for (int k = 0; k < fate_dec[lane].size(); k++) begin
      count += int'(fate_dec[lane][k] >= 0 && fate_dec[lane][k] < cycle
                    && fate_dec[lane][k] + DEC_TO_OUT >= cycle);
    end
    return count;
  endfunction

  // ---- flit fates --------------------------------------------------
  // Each flit written into the ingress buffer enters DEC in order, and
  // the verdicts give the DEC cycles. A flit is on ring_out six cycles
  // after DEC when the egress link is up in its TX and OUT cycles, and
  // is dropped otherwise. Returns the number of flits dropped after DEC.
  // Headers are unique among the flits of a lane that this judges.
  function automatic string on_ring_out(longint cycle);
    return (cycle < 0) ? "never on ring_out" : $sformatf("on ring_out in cycle %0d", cycle);
  endfunction

  function automatic int check_flits(int lane);
    int     next;
    int     dropped;
    int     index [longint];
    int     uses  [longint];

    next    = 0;
    dropped = 0;
    fate_dec[lane].delete();
    fate_shown[lane].delete();
    fate_taken[lane].delete();

    // DEC cycles
    for (int k = 0; k < arrival_hdr[lane].size(); k++) begin
      longint           dec;
      logic [HDR_W-1:0] hdr;
      hdr = arrival_hdr[lane][k];
      dec = -1;
      if (arrival_written[lane][k]) begin
        if (next < dec_cycle[lane].size()) begin
          dec = dec_cycle[lane][next];
          if (dec <= arrival_edge[lane][k]) begin
            fail($sformatf("lane %0d flit %h sampled at edge %0d has the verdict of DEC cycle %0d",
                           lane, hdr, arrival_edge[lane][k], dec));
          end
          if (dec_chunk[lane][next] != hdr[HDR_CHUNK_LSB +: CHUNK_W]
              || (hdr[HDR_PHASE_BIT] == PHASE_AG && dec_kind[lane][next] != KIND_PASS)) begin
            fail($sformatf("lane %0d flit %h: verdict %0d for chunk %0d in DEC cycle %0d", lane,
                           hdr, dec_kind[lane][next], dec_chunk[lane][next], dec));
          end
          next++;
        end else begin
          fail($sformatf("lane %0d flit %h, written into the ingress buffer at edge %0d, never entered DEC",
                         lane, hdr, arrival_edge[lane][k]));
        end
      end
      fate_dec[lane].push_back(dec);
      fate_shown[lane].push_back(-1);
      index[longint'(hdr)] = k;
    end
    if (next < dec_cycle[lane].size()) begin
      fail($sformatf("lane %0d had %0d verdicts for %0d flits written into its ingress buffer",
                     lane, dec_cycle[lane].size(), next));
    end

    // flits on ring_out
    for (int n = 0; n < shown_cycle[lane].size(); n++) begin
      longint h;
      int     k;
      h = longint'(shown_hdr[lane][n]);
      if (!index.exists(h)) begin
        fail($sformatf("lane %0d had flit %h on ring_out in cycle %0d, a flit it never took in",
                       lane, shown_hdr[lane][n], shown_cycle[lane][n]));
        continue;
      end
      k = index[h];
      if (fate_shown[lane][k] >= 0) begin
        fail($sformatf("lane %0d had flit %h on ring_out in cycles %0d and %0d", lane,
                       shown_hdr[lane][n], fate_shown[lane][k], shown_cycle[lane][n]));
        continue;
      end
      fate_shown[lane][k] = shown_cycle[lane][n];
    end

    // each flit against the rules
    for (int k = 0; k < arrival_hdr[lane].size(); k++) begin
      longint           dec;
      longint           want;
      longint           h;
      int               count;
      logic [HDR_W-1:0] hdr;
      hdr  = arrival_hdr[lane][k];
      h    = longint'(hdr);
      dec  = fate_dec[lane][k];
      want = -1;
      if (dec >= 0 && egress_up_in(lane, dec + DEC_TO_TX) && egress_up_in(lane, dec + DEC_TO_OUT)) begin
        want = dec + DEC_TO_OUT;
      end
      if (dec >= 0 && want < 0) begin
        dropped++;
      end
      if (dec >= 0 && dec + DEC_TO_OUT >= start[lane] + egress_up[lane].size()) begin
        fail($sformatf("lane %0d flit %h, in DEC in cycle %0d, was judged before it could leave",
                       lane, hdr, dec));
      end
      if (fate_shown[lane][k] != want) begin
        if (!arrival_written[lane][k]) begin
          fail($sformatf("lane %0d flit %h, discarded at ingress at edge %0d, was %s",
                         lane, hdr, arrival_edge[lane][k], on_ring_out(fate_shown[lane][k])));
        end else begin
          fail($sformatf("lane %0d flit %h (sampled at edge %0d, DEC in cycle %0d) was %s, expected %s",
                         lane, hdr, arrival_edge[lane][k], dec, on_ring_out(fate_shown[lane][k]),
                         on_ring_out(want)));
        end
      end
      count = taken.exists(key(lane, hdr)) ? taken[key(lane, hdr)] : 0;
      if (!uses.exists(h)) begin
        uses[h] = 0;
      end
      fate_taken[lane].push_back(uses[h] < count);
      uses[h]++;
    end
    return dropped;
  endfunction

endmodule
