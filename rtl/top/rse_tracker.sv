// ------------------------------------------------------------------
// rse_tracker.sv    dependency tracker, 32 in-flight chunk entries
// ------------------------------------------------------------------

module rse_tracker
  import rse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // ---- lanes -----------------------------------------------------
  input  logic [LANES-1:0]         req_valid,
  input  logic [LANES*CHUNK_W-1:0] req_chunk,
  input  logic [LANES*2-1:0]       req_kind,
  input  logic [LANES-1:0]         cmp_valid,
  input  logic [LANES*CHUNK_W-1:0] cmp_chunk,
  output logic [LANES-1:0]         ready,
  output logic [LANES-1:0]         rel_valid,
  output logic [LANES*CHUNK_W-1:0] rel_chunk,

  // ---- scheduler -------------------------------------------------
  input  logic [CHUNKS-1:0]        desc_valid,
  input  logic [CHUNKS-1:0]        arr_valid,
  output logic                     desc_rd,
  output logic [CHUNK_W-1:0]       desc_rd_chunk,
  input  logic [8:0]               desc_rd_data,
  output logic                     arr_rd,
  output logic [CHUNK_W-1:0]       arr_rd_chunk,
  input  logic [31:0]              arr_rd_data,
  output logic                     arr_take,
  output logic [CHUNK_W-1:0]       arr_take_chunk,
  output logic                     arr_wb,
  output logic [CHUNK_W-1:0]       arr_wb_chunk,
  output logic [31:0]              arr_wb_data,
  output logic                     fin_valid,
  output logic [CHUNK_W-1:0]       fin_chunk,
  output logic                     fin_phase,
  output logic                     trk_err_nodesc,
  output logic                     trk_err_lane,

  // ---- status ----------------------------------------------------
  output logic [LANES*7-1:0]       parked_count,
  output logic                     idle
);

  localparam int ENTRIES = LANES * LANE_ENTRIES;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int COUNT_W = INDEX_W + 1;

  // ---- descriptor word 0 fields ----------------------------------
  localparam int DESC_LAST_LSB = 0;
  localparam int DESC_LANE_LSB = 7;

  // ---- lowest set bit --------------------------------------------
  // Each bit looks at all lower bits at once, which synthesizes to a
  // tree instead of a ripple through the vector.
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    for (int i = 0; i < ENTRIES; i++) begin
      lowest[i] = bits[i] && !(|(bits & ((ENTRIES'(1) << i) - 1'b1)));
    end
  endfunction

  // ---- entries ---------------------------------------------------
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_phase;
  logic [ENTRIES-1:0] entry_need_desc;
  logic [ENTRIES-1:0] entry_have_desc;
  logic [ENTRIES-1:0] entry_arr_need;
  logic [ENTRIES-1:0] entry_arr_wait;
  logic [CHUNK_W-1:0] entry_chunk  [ENTRIES];
  logic [COUNT_W-1:0] entry_count  [ENTRIES];
  logic [COUNT_W-1:0] entry_length [ENTRIES];

  // ---- per-entry events ------------------------------------------
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] alloc;
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] desc_load;
  logic [ENTRIES-1:0] arr_load;
  logic [ENTRIES-1:0] fin_free;
  logic [ENTRIES-1:0] wb_free;
  logic [COUNT_W-1:0] count_next [ENTRIES];

  // ---- per-lane request decode -----------------------------------
  logic [CHUNK_W-1:0] lane_chunk [LANES];
  logic [LANES-1:0]   lane_phase;
  logic [LANES-1:0]   lookup;
  logic [LANES-1:0]   park;
  logic [LANES-1:0]   release_verdict;
  logic [LANES-1:0]   known;
  logic [LANES-1:0]   hit_any;
  logic [LANES-1:0]   free_any;
  logic [LANES-1:0]   nodesc;
  logic [LANES-1:0]   alloc_lane;
  logic [LANES-1:0]   few_free;
  logic [LANES-1:0]   ready_next;
  logic [LANE_ENTRIES-1:0] free_first   [LANES];
  logic [LANE_ENTRIES-1:0] wb_first     [LANES];
  logic [$clog2(LANE_ENTRIES+1)-1:0] free_count [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [LANE_ENTRIES-1:0] lane_hit;
    logic [LANE_ENTRIES-1:0] lane_free;

    assign lane_chunk[l]      = req_chunk[l*CHUNK_W +: CHUNK_W];
    assign lane_phase[l]      = (req_kind[l*2 +: 2] == KIND_PASS);
    assign lookup[l]          = req_valid[l] && (req_kind[l*2 +: 2] != KIND_PARK);
    assign park[l]            = req_valid[l] && (req_kind[l*2 +: 2] == KIND_PARK);
    assign release_verdict[l] = req_valid[l] && (req_kind[l*2 +: 2] == KIND_RELEASE);
    assign known[l]           = desc_valid[lane_chunk[l]];

    // lookup among the lane's own entries
    for (genvar i = 0; i < LANE_ENTRIES; i++) begin : g_compare
      localparam int E = l*LANE_ENTRIES + i;
      assign lane_hit[i] = lookup[l]
                        && entry_valid[E]
                        && (entry_chunk[E] == lane_chunk[l])
                        && (entry_phase[E] == lane_phase[l]);
    end

    assign hit[l*LANE_ENTRIES +: LANE_ENTRIES] = lane_hit;
    assign hit_any[l] = |lane_hit;

    // allocation on a miss, lowest free entry
    assign lane_free     = ~entry_valid[l*LANE_ENTRIES +: LANE_ENTRIES];
    assign free_first[l] = LANE_ENTRIES'(lowest(ENTRIES'(lane_free)));
    assign free_any[l]   = |lane_free;
    assign nodesc[l]     = lookup[l] && !hit_any[l] && !known[l];
    assign alloc_lane[l] = lookup[l] && !hit_any[l] && known[l] && free_any[l];
    assign alloc[l*LANE_ENTRIES +: LANE_ENTRIES] = alloc_lane[l] ? free_first[l] : '0;

    always_comb begin
      free_count[l] = '0;
      for (int i = 0; i < LANE_ENTRIES; i++) begin
        free_count[l] = free_count[l] + lane_free[i];
      end
    end

    // ready counts the entries still free after this cycle's allocation,
    // so each of the three requests that reach the tracker before DEC
    // sees the value finds an entry.
    assign few_free[l]   = (free_count[l] < 3);
    assign ready_next[l] = alloc_lane[l] ? (free_count[l] >= 4) : !few_free[l];

    assign wb_first[l] = LANE_ENTRIES'(lowest(ENTRIES'(eligible[l*LANE_ENTRIES +: LANE_ENTRIES])));
  end

  // ---- entry state -----------------------------------------------
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign complete[e] = entry_valid[e]
                      && entry_have_desc[e]
                      && !entry_arr_need[e]
                      && !entry_arr_wait[e]
                      && (entry_count[e] == entry_length[e]);
    assign eligible[e] = entry_valid[e]
                      && entry_have_desc[e]
                      && !entry_arr_need[e]
                      && !entry_arr_wait[e]
                      && (entry_count[e] != entry_length[e]);
  end

  // ---- descriptor read -------------------------------------------
  // An entry is picked a cycle before its read, so the SRAM address
  // comes straight from a register. A completion takes the SRAM first,
  // for the scheduler to read the chunk's tag and expected phases, and
  // the picked read then waits.
  logic [ENTRIES-1:0] need_desc;
  logic [ENTRIES-1:0] desc_pick;
  logic [ENTRIES-1:0] desc_held;
  logic               desc_pick_open;
  logic [CHUNK_W-1:0] desc_pick_chunk;
  logic               desc_wait;
  logic [CHUNK_W-1:0] desc_wait_chunk;
  logic [1:0]         desc_lane;
  logic               desc_lane_ok;
  logic               desc_arr_held;

  assign need_desc = entry_valid & entry_need_desc;
  assign desc_rd   = |desc_held && !fin_valid;
  assign desc_pick_open = !(|desc_held) || desc_rd;
  assign desc_pick = desc_pick_open ? lowest(need_desc) : '0;

  always_comb begin
    desc_pick_chunk = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (desc_pick[e]) begin
        desc_pick_chunk = desc_pick_chunk | entry_chunk[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_held <= '0;
      desc_load <= '0;
    end else begin
      if (desc_pick_open) begin
        desc_held <= desc_pick;
      end
      desc_load <= desc_rd ? desc_held : '0;
    end
    if (desc_pick_open) begin
      desc_rd_chunk <= desc_pick_chunk;
    end
    desc_wait_chunk <= desc_rd_chunk;
  end

  always_comb begin
    desc_lane = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (desc_load[e]) begin
        desc_lane = desc_lane | 2'(e / LANE_ENTRIES);
      end
    end
  end

  assign desc_wait     = |desc_load;
  assign desc_lane_ok  = (desc_rd_data[DESC_LANE_LSB +: 2] == desc_lane);
  assign desc_arr_held = arr_valid[desc_wait_chunk];

  // ---- arrival-state word ----------------------------------------
  // The word holds the RS count in its low byte and the AG count in the
  // next one. A write-back reads the word first and replaces only its
  // own phase, because the other phase may have been written back too.
  // The entry is freed in the write cycle without looking at that
  // cycle's verdicts. Its lane has had fewer than 3 free entries for two
  // cycles by then, so trk_ready keeps every verdict of the lane away.
  localparam int FIELD_W = 8;

  logic [ENTRIES-1:0] need_arr;
  logic               reload_rd;
  logic [ENTRIES-1:0] arr_pick;
  logic [ENTRIES-1:0] arr_held;
  logic               arr_pick_open;
  logic [CHUNK_W-1:0] arr_pick_chunk;
  logic               arr_pick_phase;
  logic [CHUNK_W-1:0] arr_issue_chunk;
  logic               arr_issue_phase;
  logic [ENTRIES-1:0] arr_read;
  logic [CHUNK_W-1:0] arr_read_chunk;
  logic               arr_read_phase;
  logic               arr_word_held;
  logic [COUNT_W-1:0] arr_field;
  logic               arr_other_empty;
  logic [COUNT_W-1:0] reload_field;
  logic [COUNT_W-1:0] reload_count;
  logic               reload_take;
  logic [CHUNK_W-1:0] reload_chunk;
  logic [COUNT_W-1:0] reload_sum;
  logic [COUNT_W-1:0] reload_sum_hit;

  logic               wb_busy;
  logic               wb_start;
  logic [ENTRY_W-1:0] wb_entry;
  logic               wb_phase;
  logic [31:0]        wb_base;

  // ---- reload read -----------------------------------------------
  // Picked a cycle ahead like the descriptor read. A write-back in its
  // write cycle holds the picked read back.
  assign need_arr  = entry_valid & entry_arr_need;
  assign reload_rd = |arr_held && !wb_busy;
  assign arr_pick_open = !(|arr_held) || reload_rd;
  assign arr_pick  = arr_pick_open ? lowest(need_arr) : '0;

  always_comb begin
    arr_pick_chunk = '0;
    arr_pick_phase = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (arr_pick[e]) begin
        arr_pick_chunk = arr_pick_chunk | entry_chunk[e];
        arr_pick_phase = arr_pick_phase | entry_phase[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_held <= '0;
      arr_read <= '0;
      arr_load <= '0;
    end else begin
      if (arr_pick_open) begin
        arr_held <= arr_pick;
      end
      arr_read <= reload_rd ? arr_held : '0;
      arr_load <= arr_read;
    end
    if (arr_pick_open) begin
      arr_issue_chunk <= arr_pick_chunk;
      arr_issue_phase <= arr_pick_phase;
    end
    arr_read_chunk <= arr_rd_chunk;
    arr_read_phase <= arr_issue_phase;
  end

  // ---- reload return ---------------------------------------------
  // The word is registered before the count is added, which keeps the
  // SRAM's late read data away from the count adders. A reload and a
  // write-back never read in the same cycle, so one register keeps the
  // chunk of either read and one valid-bit lookup serves both.
  assign arr_word_held   = arr_valid[arr_read_chunk];
  assign arr_field       = arr_rd_data[(arr_read_phase ? FIELD_W : 0) +: COUNT_W];
  assign arr_other_empty = (arr_rd_data[(arr_read_phase ? 0 : FIELD_W) +: COUNT_W] == '0);

  // The valid bit is cleared only when the other phase's field is empty.
  // A field left behind by a reload is stale but never read again, since
  // its phase then lives in an entry or is complete.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_take <= 1'b0;
    end else begin
      reload_take <= (|arr_read) && arr_word_held && arr_other_empty;
    end
    reload_field <= arr_word_held ? arr_field : '0;
    reload_chunk <= arr_read_chunk;
  end

  always_comb begin
    reload_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (arr_load[e]) begin
        reload_count = reload_count | entry_count[e];
      end
    end
  end

  assign reload_sum     = reload_count + reload_field;
  assign reload_sum_hit = reload_count + reload_field + 1'b1;

  assign arr_take       = reload_take;
  assign arr_take_chunk = reload_chunk;

  // ---- write-back selection --------------------------------------
  // The candidate is chosen a cycle ahead and checked again when its
  // read starts, which keeps the priority logic off the SRAM address.
  logic [LANES-1:0]        wb_want;
  logic [LANES-1:0]        wb_lane;
  logic [ENTRY_W-1:0]      wb_pick_entry;
  logic [CHUNK_W-1:0]      wb_pick_chunk;
  logic                    wb_cand;
  logic [ENTRY_W-1:0]      wb_cand_entry;
  logic [CHUNK_W-1:0]      wb_cand_chunk;

  for (genvar l = 0; l < LANES; l++) begin : g_wb_want
    assign wb_want[l] = few_free[l] && (|wb_first[l]);
  end

  assign wb_lane = LANES'(lowest(ENTRIES'(wb_want)));

  always_comb begin
    wb_pick_entry = '0;
    wb_pick_chunk = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < LANE_ENTRIES; i++) begin
        if (wb_lane[l] && wb_first[l][i]) begin
          wb_pick_entry = wb_pick_entry | ENTRY_W'(l*LANE_ENTRIES + i);
          wb_pick_chunk = wb_pick_chunk | entry_chunk[l*LANE_ENTRIES + i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_cand <= 1'b0;
    end else begin
      wb_cand <= |wb_want;
    end
    wb_cand_entry <= wb_pick_entry;
    wb_cand_chunk <= wb_pick_chunk;
  end

  assign wb_start = !wb_busy
                 && !(|arr_held)
                 && wb_cand
                 && eligible[wb_cand_entry]
                 && few_free[wb_cand_entry[ENTRY_W-1 -: 2]];

  // ---- write-back, word read then merged write -------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_busy <= 1'b0;
    end else begin
      wb_busy <= wb_start;
    end
    if (wb_start) begin
      wb_entry <= wb_cand_entry;
      wb_phase <= entry_phase[wb_cand_entry];
    end
  end

  assign wb_base = arr_word_held ? arr_rd_data : '0;

  // Each field is written with a constant select. Yosys reads a select
  // at a variable offset as a shift by a negative amount, and Verilator
  // evaluates that netlist with the AG field lost.
  always_comb begin
    arr_wb_data = wb_base;
    if (wb_phase) begin
      arr_wb_data[FIELD_W +: FIELD_W] = FIELD_W'(entry_count[wb_entry]);
    end else begin
      arr_wb_data[0 +: FIELD_W] = FIELD_W'(entry_count[wb_entry]);
    end
  end

  assign arr_wb       = wb_busy && !complete[wb_entry];
  assign arr_wb_chunk = arr_read_chunk;
  assign arr_rd       = reload_rd || wb_start;
  assign arr_rd_chunk = reload_rd ? arr_issue_chunk : wb_cand_chunk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_wb_free
    assign wb_free[e] = arr_wb && (wb_entry == ENTRY_W'(e));
  end

  // ---- completion ------------------------------------------------
  logic [ENTRY_W-1:0] fin_entry;

  assign fin_free = lowest(complete);

  always_comb begin
    fin_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fin_free[e]) begin
        fin_entry = fin_entry | ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= |complete;
    end
    fin_chunk <= entry_chunk[fin_entry];
    fin_phase <= entry_phase[fin_entry];
  end

  // ---- entry update ----------------------------------------------
  // A free entry already holds the lane's current request, a count of one
  // and the flags of a new entry, so allocation only sets its valid bit.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_update
    localparam int L = e / LANE_ENTRIES;

    logic freed;

    assign freed = fin_free[e] || wb_free[e] || (desc_load[e] && !desc_lane_ok);

    always_comb begin
      if (!entry_valid[e]) begin
        count_next[e] = COUNT_W'(1);
      end else if (arr_load[e]) begin
        count_next[e] = hit[e] ? reload_sum_hit : reload_sum;
      end else begin
        count_next[e] = hit[e] ? entry_count[e] + 1'b1 : entry_count[e];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (alloc[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (freed) begin
        entry_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || freed) begin
        entry_need_desc[e] <= 1'b1;
        entry_have_desc[e] <= 1'b0;
        entry_arr_need[e]  <= 1'b0;
        entry_arr_wait[e]  <= 1'b0;
      end else begin
        if (desc_pick[e]) begin
          entry_need_desc[e] <= 1'b0;
        end
        if (desc_load[e]) begin
          entry_have_desc[e] <= 1'b1;
          entry_arr_need[e]  <= desc_arr_held;
        end
        if (arr_pick[e]) begin
          entry_arr_need[e] <= 1'b0;
          entry_arr_wait[e] <= 1'b1;
        end
        if (arr_load[e]) begin
          entry_arr_wait[e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      entry_count[e] <= count_next[e];
      if (!entry_valid[e]) begin
        entry_chunk[e] <= lane_chunk[L];
        entry_phase[e] <= lane_phase[L];
      end
      if (desc_load[e]) begin
        entry_length[e] <= COUNT_W'(desc_rd_data[DESC_LAST_LSB +: INDEX_W]) + 1'b1;
      end
    end
  end

  // ---- lane outputs ----------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_lane_out
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[l]                <= 1'b0;
        rel_valid[l]            <= 1'b0;
        parked_count[l*7 +: 7]  <= '0;
      end else begin
        ready[l]                <= ready_next[l];
        rel_valid[l]            <= cmp_valid[l];
        parked_count[l*7 +: 7]  <= parked_count[l*7 +: 7] + park[l] - release_verdict[l];
      end
      rel_chunk[l*CHUNK_W +: CHUNK_W] <= cmp_chunk[l*CHUNK_W +: CHUNK_W];
    end
  end

  // ---- errors and status -----------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_err_nodesc <= 1'b0;
      trk_err_lane   <= 1'b0;
    end else begin
      trk_err_nodesc <= |nodesc;
      trk_err_lane   <= desc_wait && !desc_lane_ok;
    end
  end

  assign idle = !(|entry_valid) && !fin_valid;

  // ---- one-cycle update checks -----------------------------------
  // The expected count of each entry updated now is kept for one cycle
  // and compared with the entry's count register after the edge.
  logic [ENTRIES-1:0] check_due;
  logic [COUNT_W-1:0] check_count [ENTRIES];

  // The checks start once a reset has been seen, because a random start
  // can hold entry states that no reset design reaches. The flag drives
  // nothing but the checks, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (reset_seen && rst_n && lookup[l] && !nodesc[l]) begin
        assert (hit_any[l] || alloc_lane[l])
          else $error("lane %0d chunk %0d: verdict neither hit nor allocated", l, lane_chunk[l]);
        assert ($onehot0(hit[l*LANE_ENTRIES +: LANE_ENTRIES]))
          else $error("lane %0d chunk %0d: verdict hit more than one entry", l, lane_chunk[l]);
      end
    end
    if (reset_seen && rst_n && wb_busy) begin
      assert (!hit[wb_entry])
        else $error("entry %0d: verdict in its write-back cycle", wb_entry);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset_seen && rst_n && check_due[e]) begin
        assert (entry_count[e] == check_count[e])
          else $error("entry %0d: count %0d, expected %0d after its verdict", e, entry_count[e], check_count[e]);
      end
      check_due[e]   <= rst_n && (hit[e] || alloc[e]);
      check_count[e] <= (alloc[e] ? COUNT_W'(0) : entry_count[e])
                      + (arr_load[e] ? reload_field : COUNT_W'(0))
                      + COUNT_W'(1);
    end
  end

endmodule
