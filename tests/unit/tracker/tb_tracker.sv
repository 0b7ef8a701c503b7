// ------------------------------------------------------------------
// tb_tracker.sv    tracker and scheduler bench with a reference
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_tracker;
  import rse_pkg::*;

  localparam int ENTRIES      = LANES * LANE_ENTRIES;
  localparam int UNKNOWN_LOW  = 240;
  localparam int WRONG_CHUNK  = 239;
  localparam int WRONG_OWNER  = 2;
  localparam int POOL         = 239;
  localparam int PARK_LIMIT   = 60;
  localparam int DRAIN_CYCLES = 20000;

  localparam int S_FREE    = 0;
  localparam int S_WRITING = 1;
  localparam int S_ACTIVE  = 2;
  localparam int S_DONE    = 3;

  // ---- clock and reset -------------------------------------------
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // ---- design ----------------------------------------------------
  logic [LANES-1:0]         req_valid;
  logic [LANES*CHUNK_W-1:0] req_chunk;
  logic [LANES*2-1:0]       req_kind;
  logic [LANES-1:0]         cmp_valid;
  logic [LANES*CHUNK_W-1:0] cmp_chunk;
  logic [LANES-1:0]         ready;
  logic [LANES-1:0]         rel_valid;
  logic [LANES*CHUNK_W-1:0] rel_chunk;
  logic [LANES*7-1:0]       parked_count;
  logic                     idle;

  logic [CHUNKS-1:0]        desc_valid;
  logic [CHUNKS-1:0]        arr_valid;
  logic                     desc_rd;
  logic [CHUNK_W-1:0]       desc_rd_chunk;
  logic [8:0]               desc_rd_data;
  logic                     arr_rd;
  logic [CHUNK_W-1:0]       arr_rd_chunk;
  logic [31:0]              arr_rd_data;
  logic                     arr_take;
  logic [CHUNK_W-1:0]       arr_take_chunk;
  logic                     arr_wb;
  logic [CHUNK_W-1:0]       arr_wb_chunk;
  logic [31:0]              arr_wb_data;
  logic                     fin_valid;
  logic [CHUNK_W-1:0]       fin_chunk;
  logic                     fin_phase;
  logic                     trk_err_nodesc;
  logic                     trk_err_lane;

  logic                     desc_req;
  logic                     desc_write;
  logic [7:0]               desc_chunk;
  logic                     desc_word;
  logic [31:0]              desc_wdata;
  logic                     desc_ack;
  logic                     desc_refused;
  logic [31:0]              desc_rdata;
  logic                     done_pop;
  logic [31:0]              done_head;
  logic                     err_nodesc;
  logic                     err_lane;
  logic                     err_done_overflow;
  logic [63:0]              bist_desc_rdata;
  logic [31:0]              bist_arr_rdata;

  rse_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_chunk      (req_chunk),
    .req_kind       (req_kind),
    .cmp_valid      (cmp_valid),
    .cmp_chunk      (cmp_chunk),
    .ready          (ready),
    .rel_valid      (rel_valid),
    .rel_chunk      (rel_chunk),
    .desc_valid     (desc_valid),
    .arr_valid      (arr_valid),
    .desc_rd        (desc_rd),
    .desc_rd_chunk  (desc_rd_chunk),
    .desc_rd_data   (desc_rd_data),
    .arr_rd         (arr_rd),
    .arr_rd_chunk   (arr_rd_chunk),
    .arr_rd_data    (arr_rd_data),
    .arr_take       (arr_take),
    .arr_take_chunk (arr_take_chunk),
    .arr_wb         (arr_wb),
    .arr_wb_chunk   (arr_wb_chunk),
    .arr_wb_data    (arr_wb_data),
    .fin_valid      (fin_valid),
    .fin_chunk      (fin_chunk),
    .fin_phase      (fin_phase),
    .trk_err_nodesc (trk_err_nodesc),
    .trk_err_lane   (trk_err_lane),
    .parked_count   (parked_count),
    .idle           (idle)
  );

  rse_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (desc_valid),
    .arr_valid         (arr_valid),
    .desc_rd           (desc_rd),
    .desc_rd_chunk     (desc_rd_chunk),
    .desc_rd_data      (desc_rd_data),
    .arr_rd            (arr_rd),
    .arr_rd_chunk      (arr_rd_chunk),
    .arr_rd_data       (arr_rd_data),
    .arr_take          (arr_take),
    .arr_take_chunk    (arr_take_chunk),
    .arr_wb            (arr_wb),
    .arr_wb_chunk      (arr_wb_chunk),
    .arr_wb_data       (arr_wb_data),
    .fin_valid         (fin_valid),
    .fin_chunk         (fin_chunk),
    .fin_phase         (fin_phase),
    .trk_err_nodesc    (trk_err_nodesc),
    .trk_err_lane      (trk_err_lane),
    .desc_req          (desc_req),
    .desc_write        (desc_write),
    .desc_chunk        (desc_chunk),
    .desc_word         (desc_word),
    .desc_wdata        (desc_wdata),
    .desc_ack          (desc_ack),
    .desc_refused      (desc_refused),
    .desc_rdata        (desc_rdata),
    .done_pop          (done_pop),
    .done_head         (done_head),
    .err_nodesc        (err_nodesc),
    .err_lane          (err_lane),
    .err_done_overflow (err_done_overflow),
    .bist_en           (1'b0),
    .bist_desc_ce      (1'b0),
    .bist_desc_we      (1'b0),
    .bist_desc_addr    (8'h00),
    .bist_desc_wdata   (64'h0),
    .bist_desc_rdata   (bist_desc_rdata),
    .bist_arr_ce       (1'b0),
    .bist_arr_we       (1'b0),
    .bist_arr_addr     (8'h00),
    .bist_arr_wdata    (32'h0),
    .bist_arr_rdata    (bist_arr_rdata)
  );

  // ---- reference state -------------------------------------------
  typedef struct {
    int chunk;
    int phase;
    int left;
  } stream_t;

  typedef struct {
    bit          write;
    int          chunk;
    bit          word;
    logic [31:0] data;
  } access_t;

  int          chunk_state  [CHUNKS];
  bit          chunk_frozen [CHUNKS];
  bit          chunk_written[CHUNKS];
  int          flits_left   [CHUNKS];
  bit          chunk_finished;
  int          finished_chunk;
  bit          judge_pending;
  int          judge_chunk;
  int          ref_count    [CHUNKS][2];
  bit          ref_closed   [CHUNKS][2];
  logic [31:0] ref_word0    [CHUNKS];
  logic [31:0] ref_word1    [CHUNKS];
  logic [31:0] ref_hold;
  int          ref_parked   [LANES];
  logic [23:0] ref_done     [$];

  stream_t     streams      [LANES][$];
  int          parked       [LANES][$];
  access_t     accesses     [$];
  access_t     access_now;
  bit          access_busy;

  // ---- bench control ---------------------------------------------
  int  cycle;
  int  errors;
  int  last_progress;
  int  target_open;
  int  max_last;
  int  park_percent;
  int  request_percent;
  int  unknown_percent;
  int  pop_percent;
  bit  create_on;
  bit  single_flit;
  bit  wrong_lane_window;
  bit  expect_nodesc;
  bit  expect_overflow;
  bit  [LANES-1:0] ready_age1;
  bit  [LANES-1:0] ready_age2;
  int  free_before [LANES];
  bit  [LANES-1:0] cmp_before;
  logic [CHUNK_W-1:0] cmp_chunk_before [LANES];

  // ---- coverage --------------------------------------------------
  int cover_four_miss;
  int cover_full_lane;
  int cover_write_back;
  int cover_reload;
  int cover_merge;
  int cover_cmp_with_req;
  int cover_nodesc;
  int cover_lane_error;
  int cover_overflow;
  int cover_refused;
  int cover_reads;
  int cover_done;
  int cover_park;

  function automatic int lane_of(int chunk);
    return int'(ref_word0[chunk][8:7]);
  endfunction

  function automatic int length_of(int chunk);
    return int'(ref_word0[chunk][6:0]) + 1;
  endfunction

  function automatic bit expects(int chunk, int phase);
    return phase == 0 ? ref_word0[chunk][9] : ref_word0[chunk][10];
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // ---- chunk creation --------------------------------------------
  task automatic create_chunk(int lane);
    int          chunk;
    int          tries;
    logic [31:0] word0;
    logic [31:0] word1;
    bit          rs;
    bit          ag;

    chunk = -1;
    tries = 0;
    while (chunk < 0 && tries < 16) begin
      int c;
      c = int'($urandom_range(POOL - 1, 0));
      if (chunk_state[c] == S_FREE) begin
        chunk = c;
      end
      tries++;
    end
    if (chunk < 0) begin
      return;
    end

    rs = 1'b1;
    ag = 1'b1;
    if ($urandom_range(1, 0)) begin
      rs = $urandom_range(1, 0);
      ag = !rs;
    end

    word0        = $urandom;
    word0[6:0]   = single_flit ? 7'd0 : 7'($urandom_range(max_last, 0));
    word0[8:7]   = 2'(lane);
    word0[9]     = rs;
    word0[10]    = ag;
    word1        = $urandom;
    chunk_state[chunk] = S_WRITING;
    accesses.push_back('{write: 1'b1, chunk: chunk, word: 1'b0, data: word0});

    // a refused word-0 write to a busy descriptor must leave the held word
    if ($urandom_range(99, 0) < 10) begin
      int busy;
      busy = int'($urandom_range(POOL - 1, 0));
      if (chunk_state[busy] == S_ACTIVE && flits_left[busy] > 0 && !chunk_frozen[busy] && busy != WRONG_CHUNK) begin
        chunk_frozen[busy] = 1'b1;
        accesses.push_back('{write: 1'b1, chunk: busy, word: 1'b0, data: ~word0});
      end
    end

    accesses.push_back('{write: 1'b1, chunk: chunk, word: 1'b1, data: word1});
  endtask

  task automatic open_chunk(int chunk);
    int lane;

    lane = lane_of(chunk);
    chunk_state[chunk] = S_ACTIVE;
    flits_left[chunk]  = 0;
    for (int p = 0; p < 2; p++) begin
      ref_count[chunk][p]  = 0;
      ref_closed[chunk][p] = !expects(chunk, p);
      if (expects(chunk, p) && chunk != WRONG_CHUNK) begin
        streams[lane].push_back('{chunk: chunk, phase: p, left: length_of(chunk)});
        flits_left[chunk] += length_of(chunk);
      end
    end
  endtask

  // ---- register file access port ---------------------------------
  task automatic access_issue();
    desc_req   = 1'b0;
    desc_write = 1'b0;
    desc_chunk = '0;
    desc_word  = 1'b0;
    desc_wdata = '0;
    if (access_busy || accesses.size() == 0) begin
      return;
    end
    access_now  = accesses.pop_front();
    access_busy = 1'b1;
    desc_req    = 1'b1;
    desc_write  = access_now.write;
    desc_chunk  = 8'(access_now.chunk);
    desc_word   = access_now.word;
    desc_wdata  = access_now.data;
  endtask

  task automatic access_finish();
    bit busy;

    if (!desc_ack) begin
      return;
    end
    if (!access_busy) begin
      fail("descriptor acknowledge without a request");
      return;
    end
    access_busy = 1'b0;
    busy = desc_valid[access_now.chunk];
    if (access_now.write) begin
      if (desc_refused !== (chunk_state[access_now.chunk] == S_ACTIVE)) begin
        fail($sformatf("descriptor write of chunk %0d: refused %0b", access_now.chunk, desc_refused));
      end
      if (desc_refused) begin
        cover_refused++;
        chunk_frozen[access_now.chunk] = 1'b0;
      end else if (!access_now.word) begin
        ref_hold = access_now.data;
      end else begin
        ref_word0[access_now.chunk]     = ref_hold;
        ref_word1[access_now.chunk]     = access_now.data;
        chunk_written[access_now.chunk] = 1'b1;
        if (!busy) begin
          fail($sformatf("descriptor %0d not valid after its second word", access_now.chunk));
        end
        open_chunk(access_now.chunk);
      end
    end else begin
      cover_reads++;
      if (desc_refused) begin
        fail("descriptor read refused");
      end
      if (desc_rdata !== (access_now.word ? ref_word1[access_now.chunk] : ref_word0[access_now.chunk])) begin
        fail($sformatf("descriptor read of chunk %0d word %0d: %h", access_now.chunk, access_now.word, desc_rdata));
      end
    end
  endtask

  // ---- reference checks after each edge --------------------------
  task automatic check_state();
    int   sum   [CHUNKS][2];
    bit   fresh [CHUNKS][2];
    logic [31:0] word;

    // releases and parked counts
    for (int l = 0; l < LANES; l++) begin
      if (rel_valid[l] !== cmp_before[l]) begin
        fail($sformatf("lane %0d release valid %0b", l, rel_valid[l]));
      end else if (rel_valid[l] && rel_chunk[l*CHUNK_W +: CHUNK_W] !== cmp_chunk_before[l]) begin
        fail($sformatf("lane %0d release of chunk %0d", l, rel_chunk[l*CHUNK_W +: CHUNK_W]));
      end
      if (int'(parked_count[l*7 +: 7]) != ref_parked[l]) begin
        fail($sformatf("lane %0d parked %0d, expected %0d", l, parked_count[l*7 +: 7], ref_parked[l]));
      end
      if (free_before[l] >= 4 && !ready[l]) begin
        fail($sformatf("lane %0d not ready with %0d free entries", l, free_before[l]));
      end
      if (free_before[l] < 3 && ready[l]) begin
        fail($sformatf("lane %0d ready with %0d free entries", l, free_before[l]));
      end
    end

    // errors
    if (err_nodesc !== expect_nodesc) begin
      fail($sformatf("NODESC %0b, expected %0b", err_nodesc, expect_nodesc));
    end
    if (err_lane) begin
      cover_lane_error++;
      if (!wrong_lane_window) begin
        fail("LANE error outside the wrong-lane test");
      end
    end
    if (err_done_overflow !== expect_overflow) begin
      fail($sformatf("DONE_OVERFLOW %0b, expected %0b", err_done_overflow, expect_overflow));
    end
    if (err_done_overflow) begin
      cover_overflow++;
    end
    expect_overflow = 1'b0;

    // phase completion
    chunk_finished = 1'b0;
    if (fin_valid) begin
      int c;
      int p;
      c = int'(fin_chunk);
      p = int'(fin_phase);
      last_progress = cycle;
      if (chunk_state[c] != S_ACTIVE || ref_closed[c][p]) begin
        fail($sformatf("completion of chunk %0d phase %0d not open", c, p));
      end else if (ref_count[c][p] != length_of(c)) begin
        fail($sformatf("completion of chunk %0d phase %0d at %0d of %0d flits", c, p, ref_count[c][p], length_of(c)));
      end
      ref_closed[c][p] = 1'b1;
      if (chunk_state[c] == S_ACTIVE && ref_closed[c][0] && ref_closed[c][1]) begin
        chunk_state[c] = S_DONE;
        chunk_finished = 1'b1;
        finished_chunk = c;
        cover_done++;
      end
    end

    // counts of every open chunk and phase
    for (int c = 0; c < CHUNKS; c++) begin
      sum[c][0]   = 0;
      sum[c][1]   = 0;
      fresh[c][0] = 1'b1;
      fresh[c][1] = 1'b1;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (u_tracker.entry_valid[e]) begin
        int c;
        c = int'(u_tracker.entry_chunk[e]);
        if (c >= UNKNOWN_LOW) begin
          fail($sformatf("entry %0d holds unknown chunk %0d", e, c));
        end else if (chunk_state[c] != S_ACTIVE) begin
          fail($sformatf("entry %0d holds chunk %0d, which is not open", e, c));
        end else if (lane_of(c) == e / LANE_ENTRIES) begin
          sum[c][u_tracker.entry_phase[e]] += int'(u_tracker.entry_count[e]);
          if (u_tracker.entry_have_desc[e] && !u_tracker.entry_arr_need[e] && !u_tracker.entry_arr_wait[e]) begin
            fresh[c][u_tracker.entry_phase[e]] = 1'b0;
          end
        end
      end
    end
    for (int c = 0; c < CHUNKS; c++) begin
      if (u_scheduler.arr_valid[c]) begin
        word = u_scheduler.u_arr_ram.g_256x32.u_ram.mem[c];
        for (int p = 0; p < 2; p++) begin
          if (fresh[c][p]) begin
            sum[c][p] += int'(word[8*p +: 8]);
          end
        end
      end
      if (chunk_state[c] == S_ACTIVE && c != WRONG_CHUNK) begin
        for (int p = 0; p < 2; p++) begin
          if (!ref_closed[c][p] && sum[c][p] != ref_count[c][p]) begin
            fail($sformatf("chunk %0d phase %0d counts %0d, expected %0d", c, p, sum[c][p], ref_count[c][p]));
          end
        end
      end
    end

    // done queue head
    if (ref_done.size() == 0) begin
      if (done_head !== 32'h0) begin
        fail($sformatf("done head %h with an empty queue", done_head));
      end
    end else if (done_head !== {8'h80, ref_done[0]}) begin
      fail($sformatf("done head %h, expected %h", done_head, {8'h80, ref_done[0]}));
    end
  endtask

  // ---- stimulus for one cycle ------------------------------------
  task automatic drive_lane(int l);
    bit admit;
    int pick;

    admit = ready_age2[l];
    req_valid[l] = 1'b0;
    req_kind[l*2 +: 2]          = KIND_REDUCE;
    req_chunk[l*CHUNK_W +: CHUNK_W] = '0;

    cmp_valid[l] = ($urandom_range(99, 0) < 15);
    cmp_chunk[l*CHUNK_W +: CHUNK_W] = 8'($urandom);

    if ($urandom_range(99, 0) >= request_percent) begin
      return;
    end

    if (admit && $urandom_range(99, 0) < unknown_percent) begin
      req_valid[l] = 1'b1;
      req_kind[l*2 +: 2] = $urandom_range(1, 0) ? KIND_PASS : KIND_REDUCE;
      req_chunk[l*CHUNK_W +: CHUNK_W] = 8'($urandom_range(CHUNKS - 1, UNKNOWN_LOW));
      expect_nodesc = 1'b1;
      cover_nodesc++;
      return;
    end

    if (admit && parked[l].size() > 0 && ($urandom_range(99, 0) < 30 || streams[l].size() == 0)) begin
      pick = int'($urandom_range(parked[l].size() - 1, 0));
      if (chunk_frozen[parked[l][pick]]) begin
        return;
      end
      flits_left[parked[l][pick]]--;
      req_valid[l] = 1'b1;
      req_kind[l*2 +: 2] = KIND_RELEASE;
      req_chunk[l*CHUNK_W +: CHUNK_W] = 8'(parked[l][pick]);
      ref_count[parked[l][pick]][0]++;
      ref_parked[l]--;
      parked[l].delete(pick);
      return;
    end

    if (streams[l].size() == 0) begin
      return;
    end
    pick = int'($urandom_range(streams[l].size() - 1, 0));
    if (chunk_frozen[streams[l][pick].chunk]) begin
      return;
    end

    if (streams[l][pick].phase == 0 && ref_parked[l] < PARK_LIMIT && $urandom_range(99, 0) < park_percent) begin
      req_valid[l] = 1'b1;
      req_kind[l*2 +: 2] = KIND_PARK;
      req_chunk[l*CHUNK_W +: CHUNK_W] = 8'(streams[l][pick].chunk);
      parked[l].push_back(streams[l][pick].chunk);
      ref_parked[l]++;
      cover_park++;
    end else if (admit) begin
      req_valid[l] = 1'b1;
      req_kind[l*2 +: 2] = streams[l][pick].phase == 1 ? KIND_PASS : KIND_REDUCE;
      req_chunk[l*CHUNK_W +: CHUNK_W] = 8'(streams[l][pick].chunk);
      ref_count[streams[l][pick].chunk][streams[l][pick].phase]++;
      flits_left[streams[l][pick].chunk]--;
    end else begin
      return;
    end

    streams[l][pick].left--;
    if (streams[l][pick].left == 0) begin
      streams[l].delete(pick);
    end
  endtask

  task automatic drive_cycle();
    expect_nodesc = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      drive_lane(l);
    end

    // new chunks and descriptor traffic
    if (create_on && accesses.size() < 6) begin
      for (int l = 0; l < LANES; l++) begin
        if (streams[l].size() < target_open && $urandom_range(99, 0) < 20) begin
          create_chunk(l);
        end
      end
    end
    if (accesses.size() < 4 && $urandom_range(99, 0) < 3) begin
      int c;
      c = int'($urandom_range(POOL - 1, 0));
      if (chunk_written[c]) begin
        accesses.push_back('{write: 1'b0, chunk: c, word: 1'($urandom), data: '0});
      end
    end
    if (accesses.size() < 4 && $urandom_range(99, 0) < 2) begin
      int c;
      c = int'($urandom_range(POOL - 1, 0));
      if (chunk_state[c] == S_ACTIVE && flits_left[c] > 0 && !chunk_frozen[c] && c != WRONG_CHUNK) begin
        chunk_frozen[c] = 1'b1;
        accesses.push_back('{write: 1'b1, chunk: c, word: 1'($urandom), data: $urandom});
      end
    end
    access_issue();

    // done queue
    done_pop = 1'b0;
    if (ref_done.size() > 0 && $urandom_range(99, 0) < pop_percent) begin
      logic [23:0] head;
      head = ref_done.pop_front();
      done_pop = 1'b1;
      chunk_state[head[7:0]] = S_FREE;
    end

    // a chunk done in the last cycle is pushed unless the queue stays full
    if (judge_pending) begin
      if (ref_done.size() < 16 || done_pop) begin
        ref_done.push_back({ref_word0[judge_chunk][31:16], 8'(judge_chunk)});
      end else begin
        expect_overflow = 1'b1;
        chunk_state[judge_chunk] = S_FREE;
      end
    end
    judge_pending = chunk_finished;
    judge_chunk   = finished_chunk;
  endtask

  // ---- cycle loop ------------------------------------------------
  task automatic sample_cover();
    int used;

    if (u_tracker.alloc_lane == '1) begin
      cover_four_miss++;
    end
    for (int l = 0; l < LANES; l++) begin
      used = $countones(u_tracker.entry_valid[l*LANE_ENTRIES +: LANE_ENTRIES]);
      free_before[l] = LANE_ENTRIES - used;
      if (used == LANE_ENTRIES) begin
        cover_full_lane++;
      end
      if (cmp_valid[l] && req_valid[l]) begin
        cover_cmp_with_req++;
      end
      cmp_before[l]       = cmp_valid[l];
      cmp_chunk_before[l] = cmp_chunk[l*CHUNK_W +: CHUNK_W];
    end
    if (arr_wb) begin
      cover_write_back++;
    end
    if (arr_take) begin
      cover_reload++;
    end
    if (arr_wb && arr_valid[arr_wb_chunk]
        && u_tracker.wb_base[(u_tracker.wb_phase ? 0 : 8) +: 8] != 8'h0) begin
      cover_merge++;
    end

  endtask

  task automatic run_cycles(int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      cycle++;
      access_finish();
      check_state();
      drive_cycle();
      ready_age2 = ready_age1;
      ready_age1 = ready;
      #4;
      sample_cover();
    end
  endtask

  function automatic bit drained();
    if (accesses.size() != 0 || access_busy || ref_done.size() != 0 || !idle) begin
      return 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (streams[l].size() != 0 || parked[l].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic dump_entries();
    for (int e = 0; e < ENTRIES; e++) begin
      $display("entry %2d: valid %0b chunk %3d phase %0b count %3d length %3d need_desc %0b have_desc %0b arr_need %0b arr_wait %0b",
               e, u_tracker.entry_valid[e], u_tracker.entry_chunk[e], u_tracker.entry_phase[e],
               u_tracker.entry_count[e], u_tracker.entry_length[e], u_tracker.entry_need_desc[e],
               u_tracker.entry_have_desc[e], u_tracker.entry_arr_need[e], u_tracker.entry_arr_wait[e]);
    end
    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: ready %0b, %0d streams, %0d parked", l, ready[l], streams[l].size(), parked[l].size());
    end
  endtask

  task automatic drain(string phase_name);
    int start;

    create_on = 1'b0;
    start = cycle;
    while (!drained() && cycle - start < DRAIN_CYCLES) begin
      run_cycles(1);
    end
    if (!drained()) begin
      fail($sformatf("%s did not drain in %0d cycles", phase_name, DRAIN_CYCLES));
      dump_entries();
    end
    run_cycles(4);
  endtask

  // ---- test sequence ---------------------------------------------
  initial begin
    errors            = 0;
    cycle             = 0;
    access_busy       = 1'b0;
    ref_hold          = '0;
    ready_age1        = '0;
    ready_age2        = '0;
    expect_nodesc     = 1'b0;
    expect_overflow   = 1'b0;
    judge_pending     = 1'b0;
    chunk_finished    = 1'b0;
    wrong_lane_window = 1'b0;
    single_flit       = 1'b0;
    req_valid         = '0;
    req_chunk         = '0;
    req_kind          = '0;
    cmp_valid         = '0;
    cmp_chunk         = '0;
    desc_req          = 1'b0;
    desc_write        = 1'b0;
    desc_chunk        = '0;
    desc_word         = 1'b0;
    desc_wdata        = '0;
    done_pop          = 1'b0;
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_state[c]   = S_FREE;
      chunk_frozen[c]  = 1'b0;
      chunk_written[c] = 1'b0;
      ref_word0[c]     = '0;
      ref_word1[c]     = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      ref_parked[l]  = 0;
      free_before[l] = LANE_ENTRIES;
      cmp_before[l]  = 1'b0;
    end

    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // four misses in one cycle
    create_on       = 1'b0;
    request_percent = 0;
    unknown_percent = 0;
    park_percent    = 0;
    pop_percent     = 50;
    max_last        = 3;
    for (int l = 0; l < LANES; l++) begin
      create_chunk(l);
    end
    while (accesses.size() != 0 || access_busy) begin
      run_cycles(1);
    end
    request_percent = 100;
    run_cycles(1);
    request_percent = 90;
    run_cycles(1);
    if (cover_four_miss == 0) begin
      fail("four lanes did not allocate in one cycle");
    end
    drain("four-miss test");
    $display("cycle %0d: four-miss test done", cycle);

    // ordered traffic within the open-chunk rule
    create_on       = 1'b1;
    target_open     = 4;
    max_last        = 40;
    request_percent = 90;
    unknown_percent = 1;
    park_percent    = 20;
    pop_percent     = 40;
    run_cycles(20000);
    drain("ordered traffic");
    $display("cycle %0d: ordered traffic done, %0d chunks", cycle, cover_done);

    // many open chunks per lane: full quota, write-back and reload
    create_on       = 1'b1;
    target_open     = 12;
    max_last        = 127;
    request_percent = 95;
    park_percent    = 10;
    run_cycles(30000);
    drain("write-back traffic");
    $display("cycle %0d: write-back traffic done, %0d chunks", cycle, cover_done);

    // long chunks, few open
    create_on       = 1'b1;
    target_open     = 2;
    max_last        = 127;
    request_percent = 100;
    park_percent    = 25;
    unknown_percent = 0;
    run_cycles(10000);
    drain("long-chunk traffic");

    // descriptor on another lane
    wrong_lane_window = 1'b1;
    create_on         = 1'b0;
    accesses.push_back('{write: 1'b1, chunk: WRONG_CHUNK, word: 1'b0, data: 32'h5a5a_0000 | 32'(WRONG_OWNER << 7) | 32'h0000_0200 | 32'd9});
    accesses.push_back('{write: 1'b1, chunk: WRONG_CHUNK, word: 1'b1, data: 32'h1234_5678});
    chunk_state[WRONG_CHUNK] = S_WRITING;
    run_cycles(12);
    for (int n = 0; n < 3; n++) begin
      streams[(WRONG_OWNER + 1 + n) % LANES].push_back('{chunk: WRONG_CHUNK, phase: 0, left: 1});
    end
    request_percent = 100;
    park_percent    = 0;
    run_cycles(40);
    if (cover_lane_error < 3) begin
      fail($sformatf("%0d LANE errors for three wrong-lane flits", cover_lane_error));
    end
    if (!idle) begin
      fail("entries left after the wrong-lane flits");
    end
    wrong_lane_window = 1'b0;

    // done queue overflow
    pop_percent     = 0;
    single_flit     = 1'b1;
    create_on       = 1'b1;
    target_open     = 1;
    while (cover_overflow < 4) begin
      run_cycles(1);
      if (cycle > 200000) begin
        fail("no done-queue overflow");
        break;
      end
    end
    create_on   = 1'b0;
    pop_percent = 100;
    drain("overflow test");

    // ---- summary -------------------------------------------------
    $display("cover: four misses %0d, full lane %0d, write-back %0d, merged %0d, reload %0d",
             cover_four_miss, cover_full_lane, cover_write_back, cover_merge, cover_reload);
    $display("cover: completion with verdict %0d, parks %0d, NODESC %0d, LANE %0d, overflow %0d, refused %0d, reads %0d, chunks %0d",
             cover_cmp_with_req, cover_park, cover_nodesc, cover_lane_error, cover_overflow, cover_refused, cover_reads, cover_done);
    if (cover_full_lane == 0 || cover_write_back == 0 || cover_reload == 0 || cover_merge == 0
        || cover_cmp_with_req == 0 || cover_nodesc == 0 || cover_refused == 0
        || cover_reads == 0 || cover_park == 0) begin
      fail("a coverage point was not reached");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors in %0d cycles", errors, cycle);
    end
    $display("PASS: %0d cycles, %0d chunks", cycle, cover_done);
    $finish;
  end

endmodule
