// ------------------------------------------------------------------
// rse_lane_tb.sv    unit bench of the lane partition
// ------------------------------------------------------------------

`timescale 1ns/1ps

module rse_lane_tb;
  import rse_pkg::*;

  localparam real HALF_NS   = 0.4545;
  localparam int  WATCHDOG  = 60000;
  localparam int  TAG_LSB   = 21;
  localparam int  TAG_W     = 11;
  localparam int  TAGS      = 1 << TAG_W;

  // ---- clock and cycle count -------------------------------------
  logic clk = 1'b0;
  int   cycle = 0;

  always #(HALF_NS) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // ---- DUT ports -------------------------------------------------
  logic                   rst_n = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic [HDR_W-1:0]       ring_in_hdr = '0;
  logic [FLIT_W-1:0]      ring_in_data = '0;
  logic                   ring_in_credit;
  logic                   ring_in_rx_ready;
  logic                   ring_in_tx_ready = 1'b0;
  logic                   fill_valid = 1'b0;
  logic                   fill_ready;
  logic [FILL_W-1:0]      fill_data = '0;
  logic [CHUNK_W-1:0]     fill_chunk = '0;
  logic                   fill_last = 1'b0;
  logic                   ring_out_valid;
  logic [HDR_W-1:0]       ring_out_hdr;
  logic [FLIT_W-1:0]      ring_out_data;
  logic                   ring_out_credit = 1'b0;
  logic                   ring_out_rx_ready = 1'b0;
  logic                   ring_out_tx_ready;
  logic                   trk_req_valid;
  logic [CHUNK_W-1:0]     trk_req_chunk;
  logic [1:0]             trk_req_kind;
  logic                   trk_cmp_valid;
  logic [CHUNK_W-1:0]     trk_cmp_chunk;
  logic                   trk_ready = 1'b1;
  logic                   trk_rel_valid = 1'b0;
  logic [CHUNK_W-1:0]     trk_rel_chunk = '0;
  logic                   csr_enable = 1'b0;
  logic                   csr_busy;
  logic [PARK_W:0]        csr_parked;
  logic                   csr_error;
  logic                   mbist_start = 1'b0;
  logic                   mbist_done;
  logic                   mbist_fail;
  logic [LANE_CHAINS-1:0] scan_out;

  rse_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_hdr       (ring_in_hdr),
    .ring_in_data      (ring_in_data),
    .ring_in_credit    (ring_in_credit),
    .ring_in_rx_ready  (ring_in_rx_ready),
    .ring_in_tx_ready  (ring_in_tx_ready),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .fill_chunk        (fill_chunk),
    .fill_last         (fill_last),
    .ring_out_valid    (ring_out_valid),
    .ring_out_hdr      (ring_out_hdr),
    .ring_out_data     (ring_out_data),
    .ring_out_credit   (ring_out_credit),
    .ring_out_rx_ready (ring_out_rx_ready),
    .ring_out_tx_ready (ring_out_tx_ready),
    .trk_req_valid     (trk_req_valid),
    .trk_req_chunk     (trk_req_chunk),
    .trk_req_kind      (trk_req_kind),
    .trk_cmp_valid     (trk_cmp_valid),
    .trk_cmp_chunk     (trk_cmp_chunk),
    .trk_ready         (trk_ready),
    .trk_rel_valid     (trk_rel_valid),
    .trk_rel_chunk     (trk_rel_chunk),
    .csr_enable        (csr_enable),
    .csr_busy          (csr_busy),
    .csr_parked        (csr_parked),
    .csr_error         (csr_error),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .test_mode         (1'b0),
    .scan_enable       (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // ---- failure count ---------------------------------------------
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // ---- number helpers --------------------------------------------
  function automatic logic [31:0] fp32_of(input int n);
    int e;
    if (n == 0) begin
      return 32'h0;
    end
    e = 0;
    while ((n >> (e + 1)) != 0) begin
      e++;
    end
    return {1'b0, 8'(127 + e), 23'((n - (1 << e)) << (23 - e))};
  endfunction

  function automatic logic [15:0] bf16_of(input int n);
    logic [31:0] bits;
    bits = fp32_of(n);
    return bits[31:16];
  endfunction

  function automatic int flit_value(input int tag, input int k);
    return (tag * 5 + k * 3) % 90 + 1;
  endfunction

  function automatic int staged_value(input int chunk, input int index, input int k);
    return (chunk * 7 + index * 3 + k) % 100 + 1;
  endfunction

  function automatic logic [FLIT_W-1:0] make_data(input bit bf16, input int tag, input int add_chunk,
                                                  input int add_index, input bit add);
    logic [FLIT_W-1:0] data;
    for (int k = 0; k < 8; k++) begin
      int low;
      int high;
      low  = flit_value(tag, k) + (add ? staged_value(add_chunk, add_index, k) : 0);
      high = flit_value(tag, k + 8) + (add ? staged_value(add_chunk, add_index, k + 8) : 0);
      if (bf16) begin
        data[32*k +: 32] = {bf16_of(high), bf16_of(low)};
      end else begin
        data[32*k +: 32] = fp32_of(low);
      end
    end
    return data;
  endfunction

  function automatic logic [FLIT_W-1:0] staged_data(input bit bf16, input int chunk, input int index);
    logic [FLIT_W-1:0] data;
    for (int k = 0; k < 8; k++) begin
      if (bf16) begin
        data[32*k +: 32] = {bf16_of(staged_value(chunk, index, k + 8)), bf16_of(staged_value(chunk, index, k))};
      end else begin
        data[32*k +: 32] = fp32_of(staged_value(chunk, index, k));
      end
    end
    return data;
  endfunction

  // ---- scoreboard ------------------------------------------------
  logic [HDR_W-1:0]  expect_hdr  [TAGS];
  logic [FLIT_W-1:0] expect_data [TAGS];
  bit                expecting   [TAGS];
  int                sent_cycle  [TAGS];
  int                out_cycle   [TAGS];
  int                next_tag = 0;
  int                outstanding = 0;
  int                received = 0;

  // ---- upstream sender -------------------------------------------
  typedef struct {
    logic [HDR_W-1:0]  hdr;
    logic [FLIT_W-1:0] data;
  } flit_t;

  flit_t send_queue [$];
  int    up_credits = 0;
  logic  up_ready = 1'b0;
  logic  up_rx_seen = 1'b0;
  int    credits_granted = 0;

  always @(posedge clk) begin
    up_rx_seen <= ring_in_rx_ready;
    if (!(up_ready && up_rx_seen)) begin
      up_credits <= 0;
    end else if (ring_in_credit) begin
      up_credits      <= up_credits + 1;
      credits_granted <= credits_granted + 1;
    end
    if (ring_in_valid) begin
      sent_cycle[ring_in_hdr[TAG_LSB +: TAG_W]] <= cycle;
    end
  end

  always @(negedge clk) begin
    ring_in_tx_ready <= up_ready;
    if (up_ready && up_rx_seen && up_credits > 0 && send_queue.size() != 0) begin
      flit_t flit;
      flit = send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_hdr   <= flit.hdr;
      ring_in_data  <= flit.data;
      up_credits    <= up_credits - 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_hdr   <= 'x;
      ring_in_data  <= 'x;
    end
  end

  task automatic send(input int chunk, input int index, input bit ag, input int hops, input bit bf16);
    flit_t             flit;
    int                tag;
    logic [HOPS_W-1:0] hops_out;
    tag = next_tag;
    next_tag = (next_tag + 1) % TAGS;
    flit.hdr = '0;
    flit.hdr[HDR_CHUNK_LSB +: CHUNK_W] = CHUNK_W'(chunk);
    flit.hdr[HDR_INDEX_LSB +: INDEX_W] = INDEX_W'(index);
    flit.hdr[HDR_PHASE_BIT]            = ag;
    flit.hdr[HDR_FORMAT_BIT]           = bf16;
    flit.hdr[HDR_HOPS_LSB +: HOPS_W]   = HOPS_W'(hops);
    flit.hdr[TAG_LSB +: TAG_W]         = TAG_W'(tag);
    flit.data = make_data(bf16, tag, 0, 0, 1'b0);
    expect_hdr[tag] = flit.hdr;
    if (ag) begin
      expect_data[tag] = flit.data;
    end else begin
      hops_out = (hops == 0) ? '0 : HOPS_W'(hops - 1);
      expect_hdr[tag][HDR_HOPS_LSB +: HOPS_W] = hops_out;
      expect_hdr[tag][HDR_PHASE_BIT]          = hops_out == '0;
      expect_data[tag] = make_data(bf16, tag, chunk, index, 1'b1);
    end
    expecting[tag] = 1'b1;
    out_cycle[tag] = -1;
    outstanding++;
    send_queue.push_back(flit);
  endtask

  // ---- downstream receiver ---------------------------------------
  logic down_ready = 1'b0;
  logic down_tx_seen = 1'b0;
  int   down_owed = INGRESS_DEPTH;
  int   down_wait = 0;
  int   down_window = 0;
  bit   down_hold = 1'b0;

  always @(posedge clk) begin
    down_tx_seen <= ring_out_tx_ready;
    if (ring_out_valid) begin
      int tag;
      tag = ring_out_hdr[TAG_LSB +: TAG_W];
      if (!(down_ready && down_tx_seen)) begin
        fail("flit sent while the egress link is down");
      end
      if (down_window <= 0) begin
        fail("flit sent without a credit");
      end
      down_window <= down_window - 1 + (ring_out_credit ? 1 : 0);
      if (!expecting[tag]) begin
        fail($sformatf("unexpected flit, tag %0d", tag));
      end else begin
        if (ring_out_hdr !== expect_hdr[tag]) begin
          fail($sformatf("tag %0d header %h, expected %h", tag, ring_out_hdr, expect_hdr[tag]));
        end
        if (ring_out_data !== expect_data[tag]) begin
          fail($sformatf("tag %0d data %h, expected %h", tag, ring_out_data, expect_data[tag]));
        end
        expecting[tag] = 1'b0;
        out_cycle[tag] = cycle;
        outstanding--;
        received++;
      end
    end else if (ring_out_credit) begin
      down_window <= down_window + 1;
    end
  end

  always @(negedge clk) begin
    ring_out_rx_ready <= down_ready;
    if (!(down_ready && down_tx_seen)) begin
      down_owed       <= INGRESS_DEPTH;
      down_wait       <= 0;
      down_window     <= 0;
      ring_out_credit <= 1'b0;
    end else begin
      int owed;
      owed = down_owed + (ring_out_valid ? 1 : 0);
      if (down_wait < 8) begin
        down_wait       <= down_wait + 1;
        down_owed       <= owed;
        ring_out_credit <= 1'b0;
      end else if (owed > 0 && !down_hold) begin
        down_owed       <= owed - 1;
        ring_out_credit <= 1'b1;
      end else begin
        down_owed       <= owed;
        ring_out_credit <= 1'b0;
      end
    end
  end

  // ---- DMA fill --------------------------------------------------
  typedef struct {
    logic [FILL_W-1:0]  data;
    logic [CHUNK_W-1:0] chunk;
    logic               last;
  } beat_t;

  beat_t fill_queue [$];

  int fill_first [256];
  int fill_span  [256];

  bit fill_started [256];

  always @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      if (!fill_started[fill_chunk]) begin
        fill_started[fill_chunk] = 1'b1;
        fill_first[fill_chunk]   = cycle;
      end
      if (fill_last) begin
        fill_span[fill_chunk] = cycle - fill_first[fill_chunk] + 1;
      end
      void'(fill_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (fill_queue.size() != 0) begin
      fill_valid <= 1'b1;
      fill_data  <= fill_queue[0].data;
      fill_chunk <= fill_queue[0].chunk;
      fill_last  <= fill_queue[0].last;
    end else begin
      fill_valid <= 1'b0;
      fill_data  <= 'x;
      fill_chunk <= 'x;
      fill_last  <= 1'b0;
    end
  end

  task automatic fill(input int chunk, input int flits, input bit bf16);
    for (int i = 0; i < flits; i++) begin
      logic [FLIT_W-1:0] data;
      beat_t             beat;
      data = staged_data(bf16, chunk, i);
      beat.chunk = CHUNK_W'(chunk);
      beat.data  = data[127:0];
      beat.last  = 1'b0;
      fill_queue.push_back(beat);
      beat.data  = data[255:128];
      beat.last  = i == flits - 1;
      fill_queue.push_back(beat);
    end
  endtask

  // ---- tracker ---------------------------------------------------
  int  completions = 0;
  int  kinds [4] = '{0, 0, 0, 0};
  bit  completed [256];
  int  rel_pending [$];

  always @(posedge clk) begin
    if (trk_req_valid) begin
      kinds[trk_req_kind] <= kinds[trk_req_kind] + 1;
      if (trk_req_kind == KIND_PARK && completed[trk_req_chunk]) begin
        fail($sformatf("park of chunk %0d after its completion", trk_req_chunk));
      end
    end
    if (trk_cmp_valid) begin
      completed[trk_cmp_chunk] = 1'b1;
      completions <= completions + 1;
      rel_pending.push_back(int'(trk_cmp_chunk));
    end
  end

  always @(negedge clk) begin
    if (rel_pending.size() != 0) begin
      trk_rel_valid <= 1'b1;
      trk_rel_chunk <= CHUNK_W'(rel_pending.pop_front());
    end else begin
      trk_rel_valid <= 1'b0;
    end
  end

  // ---- internal checks -------------------------------------------
  int rel_ahead = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_staging.beat_write && dut.read_issue && dut.u_staging.bank_q == dut.read_bank) begin
      fail("staging SRAM read and written in one cycle");
    end
    if (rst_n && dut.u_decode.rel_go && dut.u_decode.head_ok) begin
      rel_ahead <= rel_ahead + 1;
    end
  end

  // ---- error pulse monitor ---------------------------------------
  int  error_pulses = 0;

  always @(posedge clk) begin
    if (rst_n && csr_error) begin
      error_pulses <= error_pulses + 1;
    end
  end

  // ---- sequence helpers ------------------------------------------
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_completions(input int count);
    int limit;
    limit = cycle + 2000;
    while (completions < count && cycle < limit) begin
      @(posedge clk);
    end
    if (completions < count) begin
      fail($sformatf("waiting for completion %0d", count));
    end
    idle(2);
  endtask

  task automatic drain(input string name);
    int limit;
    limit = cycle + 3000;
    while ((outstanding != 0 || send_queue.size() != 0) && cycle < limit) begin
      @(posedge clk);
    end
    if (outstanding != 0) begin
      fail($sformatf("%s: %0d flits missing", name, outstanding));
    end
    idle(4);
  endtask

  task automatic check_latency(input string name, input int first, input int last, input int latency);
    for (int tag = first; tag <= last; tag++) begin
      if (out_cycle[tag] - sent_cycle[tag] != latency) begin
        fail($sformatf("%s: tag %0d latency %0d, expected %0d", name, tag,
                       out_cycle[tag] - sent_cycle[tag], latency));
      end
    end
  endtask

  task automatic check_latency_bound(input string name, input int first, input int last, input int bound);
    int worst;
    worst = 0;
    for (int tag = first; tag <= last; tag++) begin
      if (out_cycle[tag] - sent_cycle[tag] > worst) begin
        worst = out_cycle[tag] - sent_cycle[tag];
      end
    end
    if (worst > bound) begin
      fail($sformatf("%s: worst latency %0d, bound %0d", name, worst, bound));
    end
    $display("FIGURE %s_worst_latency_cycles %0d", name, worst);
  endtask

  task automatic check_span(input string name, input int first, input int last, input int bound);
    int low;
    int high;
    low  = out_cycle[first];
    high = out_cycle[first];
    for (int tag = first; tag <= last; tag++) begin
      low  = out_cycle[tag] < low  ? out_cycle[tag] : low;
      high = out_cycle[tag] > high ? out_cycle[tag] : high;
    end
    if (high - low + 1 > bound) begin
      fail($sformatf("%s: %0d flits left over %0d cycles", name, last - first + 1, high - low + 1));
    end
    $display("FIGURE %s_span_cycles %0d", name, high - low + 1);
  endtask

  task automatic check_stream(input string name, input int first, input int last);
    for (int tag = first + 1; tag <= last; tag++) begin
      if (out_cycle[tag] != out_cycle[tag-1] + 1) begin
        fail($sformatf("%s: tag %0d left %0d cycles after the one before", name, tag,
                       out_cycle[tag] - out_cycle[tag-1]));
      end
    end
  endtask

  task automatic start_links();
    csr_enable = 1'b1;
    up_ready   = 1'b1;
    down_ready = 1'b1;
    idle(40);
    if (credits_granted != INGRESS_DEPTH) begin
      fail($sformatf("link start granted %0d credits", credits_granted));
    end
  endtask

  task automatic do_reset();
    rst_n = 1'b0;
    idle(16);
    rst_n = 1'b1;
    idle(2);
  endtask

  // ---- sequence --------------------------------------------------
  int first;
  int last;
  int pulses_before;

  initial begin
    string fault;
    bit    bist_only;

    bist_only = $test$plusargs("bist_only");
    do_reset();

    // ---- link start ----
    start_links();

    if (!bist_only) begin
      // ---- latency of one staged flit ----
      fill(1, 4, 1'b0);
      wait_completions(1);
      first = next_tag;
      send(1, 0, 1'b0, 2, 1'b0);
      drain("latency");
      check_latency("latency", first, first, 8);
      $display("FIGURE staged_latency_cycles %0d", out_cycle[first] - sent_cycle[first]);

      // ---- staged stream, one flit per cycle ----
      fill(3, BANK_FLITS, 1'b0);
      for (int i = 1; i < 4; i++) begin
        send(1, i, 1'b0, i, 1'b0);
      end
      drain("chunk 1");
      wait_completions(2);
      first = next_tag;
      for (int i = 0; i < BANK_FLITS; i++) begin
        send(3, i, 1'b0, i % 4, 1'b0);
      end
      last = next_tag - 1;
      drain("stream");
      check_latency("stream", first, last, 8);
      check_stream("stream", first, last);
      if (fill_span[3] != 2 * BANK_FLITS) begin
        fail($sformatf("fill of chunk 3 took %0d cycles", fill_span[3]));
      end

      // ---- pass flits between staged flits ----
      fill(4, 16, 1'b0);
      fill(20, 8, 1'b0);
      fill(21, 8, 1'b0);
      wait_completions(4);
      first = next_tag;
      for (int i = 0; i < 16; i++) begin
        send(4, i, 1'b0, 3, 1'b0);
        send(40 + i % 3, i, 1'b1, 0, i % 2 == 1);
      end
      last = next_tag - 1;
      drain("pass");
      check_latency("pass", first, last, 8);
      check_stream("pass", first, last);
      wait_completions(5);
      for (int i = 0; i < 8; i++) begin
        send(20, i, 1'b0, 1, 1'b0);
        send(21, i, 1'b0, 1, 1'b0);
      end
      drain("queued fills");

      // ---- parked flits and releases ----
      for (int i = 0; i < 10; i++) begin
        send(5, 9 - i, 1'b0, 2, 1'b0);
      end
      idle(30);
      if (csr_parked != 10) begin
        fail($sformatf("parked count %0d, expected 10", csr_parked));
      end
      fill(5, 10, 1'b0);
      wait_completions(6);
      first = next_tag;
      for (int i = 0; i < 20; i++) begin
        send(60 + i % 2, i, 1'b1, 0, 1'b0);
      end
      last = next_tag - 1;
      drain("release");
      check_latency_bound("release", first, last, 11);
      fill(6, 20, 1'b0);
      wait_completions(7);
      for (int i = 0; i < 20; i++) begin
        send(6, i, 1'b0, 1, 1'b0);
      end
      drain("chunk 6");
      if (csr_parked != 0) begin
        fail($sformatf("parked count %0d after release", csr_parked));
      end

      // ---- full parking buffer drains ----
      first = next_tag;
      for (int i = 0; i < 80; i++) begin
        send(7, i, 1'b0, 4, 1'b0);
      end
      last = next_tag - 1;
      idle(150);
      if (csr_parked != PARK_DEPTH) begin
        fail($sformatf("parked count %0d, expected %0d", csr_parked, PARK_DEPTH));
      end
      fill(7, 80, 1'b0);
      drain("full parking");
      check_span("full_parking", first, last, 80);
      wait_completions(8);

      // ---- BF16 flits ----
      fill(8, 8, 1'b1);
      wait_completions(9);
      first = next_tag;
      for (int i = 0; i < 8; i++) begin
        send(8, i, 1'b0, 1, 1'b1);
      end
      last = next_tag - 1;
      drain("bf16");
      check_latency("bf16", first, last, 8);

      // ---- upstream restart ----
      up_ready = 1'b0;
      idle(12);
      credits_granted = 0;
      up_ready = 1'b1;
      idle(40);
      if (credits_granted != INGRESS_DEPTH) begin
        fail($sformatf("upstream restart granted %0d credits", credits_granted));
      end

      // ---- downstream restart with the buffer filling ----
      down_ready = 1'b0;
      idle(12);
      for (int i = 0; i < 12; i++) begin
        send(50, i, 1'b1, 0, 1'b0);
      end
      idle(30);
      if (received != next_tag - 12) begin
        fail("flits left while the egress link was down");
      end
      down_ready = 1'b1;
      drain("downstream restart");

      // ---- DEC waits for the tracker ----
      fill(9, 6, 1'b0);
      wait_completions(10);
      trk_ready = 1'b0;
      for (int i = 0; i < 6; i++) begin
        send(9, i, 1'b0, 2, 1'b0);
      end
      idle(30);
      if (received != next_tag - 6) begin
        fail("flits entered DEC without trk_ready");
      end
      trk_ready = 1'b1;
      drain("tracker ready");

      // ---- fill fault pulses csr_error ----
      pulses_before = error_pulses;
      begin
        logic [FLIT_W-1:0] data;
        beat_t             beat;
        data = staged_data(1'b0, 11, 0);
        beat.data  = data[127:0];
        beat.chunk = 8'd11;
        beat.last  = 1'b0;
        fill_queue.push_back(beat);
        beat.data  = data[255:128];
        beat.chunk = 8'd12;
        beat.last  = 1'b1;
        fill_queue.push_back(beat);
      end
      wait_completions(11);
      if (error_pulses != pulses_before + 1) begin
        fail("fill chunk change did not pulse csr_error");
      end
      send(11, 0, 1'b0, 1, 1'b0);
      drain("fault chunk");

      // ---- reset in traffic ----
      fill(12, 40, 1'b0);
      for (int i = 0; i < 20; i++) begin
        send(12, i, 1'b0, 2, 1'b0);
      end
      idle(20);
      do_reset();
      send_queue.delete();
      fill_queue.delete();
      rel_pending.delete();
      for (int tag = 0; tag < TAGS; tag++) begin
        expecting[tag] = 1'b0;
      end
      for (int c = 0; c < 256; c++) begin
        completed[c] = 1'b0;
      end
      outstanding     = 0;
      completions     = 0;
      credits_granted = 0;
      up_ready        = 1'b0;
      down_ready      = 1'b0;
      idle(4);
      if (csr_busy || csr_parked != 0) begin
        fail("lane busy after reset");
      end
      start_links();
      fill(13, 2, 1'b0);
      wait_completions(1);
      first = next_tag;
      send(13, 1, 1'b0, 1, 1'b0);
      send(13, 0, 1'b0, 1, 1'b0);
      drain("after reset");
      check_latency("after reset", first, first + 1, 8);
    end

    // ---- memory test ----
    csr_enable = 1'b0;
    idle(20);
    if (csr_busy) begin
      fail("lane busy before memory test");
    end
    @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    begin
      int limit;
      limit = cycle + 4000;
      while (!mbist_done && cycle < limit) begin
        @(posedge clk);
      end
    end
    if (!mbist_done) begin
      fail("memory test did not finish");
    end else if (mbist_fail != $value$plusargs("sram_fault=%s", fault)) begin
      fail($sformatf("memory test result %0d", mbist_fail));
    end
    $display("FIGURE memory_test_cycles %0d", cycle);

    // ---- summary ----
    $display("FIGURE releases_ahead_of_heads %0d", rel_ahead);
    $display("kinds reduce %0d park %0d pass %0d release %0d, errors pulsed %0d",
             kinds[KIND_REDUCE], kinds[KIND_PARK], kinds[KIND_PASS], kinds[KIND_RELEASE], error_pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
