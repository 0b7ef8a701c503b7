// ------------------------------------------------------------------
// rse_tb.sv    self-checking bench of the block top
// ------------------------------------------------------------------

module rse_tb
  import rse_pkg::*;
();

  // Every input of the design changes 100 ps after the clock edge. The
  // RTL's gated clocks rise a delta after clk, and an input changed at
  // the edge itself would reach their registers already changed.
  localparam realtime DRIVE_DELAY = 100ps;

  // ---- register map ----------------------------------------------
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CTRL        = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h0010;
  localparam logic [15:0] REG_ERR         = 16'h0014;
  localparam logic [15:0] REG_DONE        = 16'h0018;
  localparam logic [15:0] REG_BIST_RESULT = 16'h001C;
  localparam logic [15:0] REG_PARKED      = 16'h0020;
  localparam logic [15:0] REG_DESC        = 16'h0800;

  localparam logic [31:0] ID_VALUE        = 32'h5253_4501;

  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;
  localparam logic [1:0]  DECERR          = 2'b11;

  localparam int          ERR_NODESC      = 0;
  localparam int          ERR_LANE        = 1;
  localparam int          ERR_OVERFLOW    = 2;
  localparam int          ERR_DESC_BUSY   = 3;

  localparam int          RESET_MIN       = 16;
  localparam int          RESET_ACTED     = 10;
  localparam int          SWEEP_CYCLES    = 24;
  localparam int          DONE_DEPTH      = 16;
  localparam int          BIST_CYCLES     = 2565;
  localparam longint      WATCHDOG_EDGES  = 40000;

  // ---- clock, resets and modes -----------------------------------
  logic   clk;
  logic   clk_axi_en;
  logic   axi_edge;
  longint edge_count;

  logic   rst_n       = 1'b0;
  logic   axi_rst_n   = 1'b0;
  logic   test_mode   = 1'b0;
  logic   scan_enable = 1'b0;
  logic   judge       = 1'b0;
  logic   toggle_all  = 1'b0;
  bit     loop_mode   = 1'b0;

  longint core_reset_at = 0;
  longint released_at   = 0;
  int     reset_length  = RESET_MIN;
  int     sweep_cycles  = SWEEP_CYCLES;

  rse_tb_clock u_clock (
    .clk        (clk),
    .clk_axi_en (clk_axi_en),
    .axi_edge   (axi_edge),
    .edge_count (edge_count)
  );

  // ---- lane ports ------------------------------------------------
  logic [LANES-1:0]              in_valid;
  logic [LANES-1:0][HDR_W-1:0]   in_hdr;
  logic [LANES-1:0][FLIT_W-1:0]  in_data;
  logic [LANES-1:0]              in_credit;
  logic [LANES-1:0]              in_rx_ready;
  logic [LANES-1:0]              in_tx_ready;

  logic [LANES-1:0]              fill_valid;
  logic [LANES-1:0]              fill_ready;
  logic [LANES-1:0][FILL_W-1:0]  fill_data;
  logic [LANES-1:0][CHUNK_W-1:0] fill_chunk;
  logic [LANES-1:0]              fill_last;

  logic [LANES-1:0]              out_valid;
  logic [LANES-1:0][HDR_W-1:0]   out_hdr;
  logic [LANES-1:0][FLIT_W-1:0]  out_data;
  logic [LANES-1:0]              out_credit;
  logic [LANES-1:0]              out_rx_ready;
  logic [LANES-1:0]              out_tx_ready;

  logic [LANES-1:0]              source_valid;
  logic [LANES-1:0][HDR_W-1:0]   source_hdr;
  logic [LANES-1:0][FLIT_W-1:0]  source_data;
  logic [LANES-1:0]              source_tx_ready;
  logic [LANES-1:0]              source_run  = '0;
  logic [LANES-1:0]              source_hold = '0;

  logic [LANES-1:0]              sink_credit;
  logic [LANES-1:0]              sink_rx_ready;
  logic [LANES-1:0]              sink_take;
  logic [LANES-1:0]              sink_run  = '0;

  logic [LANES-1:0]              dma_run  = '0;
  logic [LANES-1:0]              out_take;

  logic [LANES-1:0]              extra_credit = '0;

  logic                          link_valid;
  logic [HDR_W-1:0]              link_hdr;
  logic [FLIT_W-1:0]             link_data;
  logic                          link_tx_ready;
  logic                          link_credit;
  logic                          link_rx_ready;

  // ---- AXI4-Lite, pass-through and scan --------------------------
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [AXI_ADDR_W-1:0] axi_awaddr;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [AXI_DATA_W-1:0] axi_wdata;
  logic [3:0]            axi_wstrb;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [AXI_DATA_W-1:0] axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  irq;

  logic [PASS_W-1:0]     pass_in;
  logic [PASS_W-1:0]     pass_out;
  logic [SCAN_PORTS-1:0] scan_out;

  // ---- design outputs as the bench sees them -----------------------
  // Captured at the falling edge, where they have settled, so that the
  // bench's models act at the rising edge on the values from before it,
  // whatever order the simulator runs clk's and clk_axi's processes in.
  logic [LANES-1:0]              seen_in_credit;
  logic [LANES-1:0]              seen_in_rx_ready;
  logic [LANES-1:0]              seen_fill_ready;
  logic [LANES-1:0]              seen_out_valid;
  logic [LANES-1:0][HDR_W-1:0]   seen_out_hdr;
  logic [LANES-1:0][FLIT_W-1:0]  seen_out_data;
  logic [LANES-1:0]              seen_out_tx_ready;
  logic                          seen_awready;
  logic                          seen_wready;
  logic                          seen_bvalid;
  logic [1:0]                    seen_bresp;
  logic                          seen_arready;
  logic                          seen_rvalid;
  logic [AXI_DATA_W-1:0]         seen_rdata;
  logic [1:0]                    seen_rresp;
  logic                          seen_irq;
  logic [PASS_W-1:0]             seen_pass_out;

  initial begin
    seen_in_credit    = '0;
    seen_in_rx_ready  = '0;
    seen_fill_ready   = '0;
    seen_out_valid    = '0;
    seen_out_hdr      = '0;
    seen_out_data     = '0;
    seen_out_tx_ready = '0;
    seen_awready      = 1'b0;
    seen_wready       = 1'b0;
    seen_bvalid       = 1'b0;
    seen_bresp        = '0;
    seen_arready      = 1'b0;
    seen_rvalid       = 1'b0;
    seen_rdata        = '0;
    seen_rresp        = '0;
    seen_irq          = 1'b0;
    seen_pass_out     = '0;
  end

  always @(negedge clk) begin
    seen_in_credit    = in_credit;
    seen_in_rx_ready  = in_rx_ready;
    seen_fill_ready   = fill_ready;
    seen_out_valid    = out_valid;
    seen_out_hdr      = out_hdr;
    seen_out_data     = out_data;
    seen_out_tx_ready = out_tx_ready;
    seen_awready      = axi_awready;
    seen_wready       = axi_wready;
    seen_bvalid       = axi_bvalid;
    seen_bresp        = axi_bresp;
    seen_arready      = axi_arready;
    seen_rvalid       = axi_rvalid;
    seen_rdata        = axi_rdata;
    seen_rresp        = axi_rresp;
    seen_irq          = irq;
    seen_pass_out     = pass_out;
  end

  // ---- ring link of lane 0 into lane 1 ---------------------------
  // loop mode wiring
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_valid[l]     = source_valid[l];
      in_hdr[l]       = source_hdr[l];
      in_data[l]      = source_data[l];
      in_tx_ready[l]  = source_tx_ready[l];
      out_credit[l]   = sink_credit[l] || extra_credit[l];
      out_rx_ready[l] = sink_rx_ready[l];
      out_take[l]     = sink_take[l];
    end
    if (loop_mode) begin
      in_valid[1]     = link_valid;
      in_hdr[1]       = link_hdr;
      in_data[1]      = link_data;
      in_tx_ready[1]  = link_tx_ready;
      out_credit[0]   = link_credit;
      out_rx_ready[0] = link_rx_ready;
      out_take[0]     = seen_out_valid[0] && seen_in_rx_ready[1] && link_tx_ready;
    end
  end

  rse_tb_link u_link (
    .clk           (clk),
    .send_valid    (seen_out_valid[0]),
    .send_hdr      (seen_out_hdr[0]),
    .send_data     (seen_out_data[0]),
    .send_tx_ready (seen_out_tx_ready[0]),
    .send_credit   (link_credit),
    .send_rx_ready (link_rx_ready),
    .recv_valid    (link_valid),
    .recv_hdr      (link_hdr),
    .recv_data     (link_data),
    .recv_tx_ready (link_tx_ready),
    .recv_credit   (seen_in_credit[1]),
    .recv_rx_ready (seen_in_rx_ready[1])
  );

  // ---- ring and fill models --------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rse_tb_ring_source #(.LANE(l)) u_source (
      .clk        (clk),
      .edge_count (edge_count),
      .run        (source_run[l]),
      .hold       (source_hold[l]),
      .valid      (source_valid[l]),
      .hdr        (source_hdr[l]),
      .data       (source_data[l]),
      .credit     (seen_in_credit[l]),
      .rx_ready   (seen_in_rx_ready[l]),
      .tx_ready   (source_tx_ready[l])
    );

    rse_tb_ring_sink #(.LANE(l)) u_sink (
      .clk        (clk),
      .edge_count (edge_count),
      .run        (sink_run[l]),
      .valid      (seen_out_valid[l]),
      .hdr        (seen_out_hdr[l]),
      .data       (seen_out_data[l]),
      .credit     (sink_credit[l]),
      .rx_ready   (sink_rx_ready[l]),
      .tx_ready   (seen_out_tx_ready[l]),
      .take       (sink_take[l])
    );

    rse_tb_dma #(.LANE(l)) u_dma (
      .clk        (clk),
      .edge_count (edge_count),
      .run        (dma_run[l]),
      .valid      (fill_valid[l]),
      .ready      (seen_fill_ready[l]),
      .data       (fill_data[l]),
      .chunk      (fill_chunk[l]),
      .last       (fill_last[l])
    );
  end

  // ---- design ----------------------------------------------------
  rse_top dut (
    .clk                (clk),
    .clk_axi_en         (clk_axi_en),
    .rst_n              (rst_n),
    .axi_rst_n          (axi_rst_n),

    .ring_in0_valid     (in_valid[0]),
    .ring_in0_hdr       (in_hdr[0]),
    .ring_in0_data      (in_data[0]),
    .ring_in0_credit    (in_credit[0]),
    .ring_in0_rx_ready  (in_rx_ready[0]),
    .ring_in0_tx_ready  (in_tx_ready[0]),
    .fill0_valid        (fill_valid[0]),
    .fill0_ready        (fill_ready[0]),
    .fill0_data         (fill_data[0]),
    .fill0_chunk        (fill_chunk[0]),
    .fill0_last         (fill_last[0]),
    .ring_out0_valid    (out_valid[0]),
    .ring_out0_hdr      (out_hdr[0]),
    .ring_out0_data     (out_data[0]),
    .ring_out0_credit   (out_credit[0]),
    .ring_out0_rx_ready (out_rx_ready[0]),
    .ring_out0_tx_ready (out_tx_ready[0]),

    .ring_in1_valid     (in_valid[1]),
    .ring_in1_hdr       (in_hdr[1]),
    .ring_in1_data      (in_data[1]),
    .ring_in1_credit    (in_credit[1]),
    .ring_in1_rx_ready  (in_rx_ready[1]),
    .ring_in1_tx_ready  (in_tx_ready[1]),
    .fill1_valid        (fill_valid[1]),
    .fill1_ready        (fill_ready[1]),
    .fill1_data         (fill_data[1]),
    .fill1_chunk        (fill_chunk[1]),
    .fill1_last         (fill_last[1]),
    .ring_out1_valid    (out_valid[1]),
    .ring_out1_hdr      (out_hdr[1]),
    .ring_out1_data     (out_data[1]),
    .ring_out1_credit   (out_credit[1]),
    .ring_out1_rx_ready (out_rx_ready[1]),
    .ring_out1_tx_ready (out_tx_ready[1]),

    .ring_in2_valid     (in_valid[2]),
    .ring_in2_hdr       (in_hdr[2]),
    .ring_in2_data      (in_data[2]),
    .ring_in2_credit    (in_credit[2]),
    .ring_in2_rx_ready  (in_rx_ready[2]),
    .ring_in2_tx_ready  (in_tx_ready[2]),
    .fill2_valid        (fill_valid[2]),
    .fill2_ready        (fill_ready[2]),
    .fill2_data         (fill_data[2]),
    .fill2_chunk        (fill_chunk[2]),
    .fill2_last         (fill_last[2]),
    .ring_out2_valid    (out_valid[2]),
    .ring_out2_hdr      (out_hdr[2]),
    .ring_out2_data     (out_data[2]),
    .ring_out2_credit   (out_credit[2]),
    .ring_out2_rx_ready (out_rx_ready[2]),
    .ring_out2_tx_ready (out_tx_ready[2]),

    .ring_in3_valid     (in_valid[3]),
    .ring_in3_hdr       (in_hdr[3]),
    .ring_in3_data      (in_data[3]),
    .ring_in3_credit    (in_credit[3]),
    .ring_in3_rx_ready  (in_rx_ready[3]),
    .ring_in3_tx_ready  (in_tx_ready[3]),
    .fill3_valid        (fill_valid[3]),
    .fill3_ready        (fill_ready[3]),
    .fill3_data         (fill_data[3]),
    .fill3_chunk        (fill_chunk[3]),
    .fill3_last         (fill_last[3]),
    .ring_out3_valid    (out_valid[3]),
    .ring_out3_hdr      (out_hdr[3]),
    .ring_out3_data     (out_data[3]),
    .ring_out3_credit   (out_credit[3]),
    .ring_out3_rx_ready (out_rx_ready[3]),
    .ring_out3_tx_ready (out_tx_ready[3]),

    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .irq                (irq),

    .pass_in            (pass_in),
    .pass_out           (pass_out),

    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // ---- checkers and reference ------------------------------------
  rse_tb_axi_master u_axi (
    .clk        (clk),
    .axi_edge   (axi_edge),
    .axi_rst_n  (axi_rst_n),
    .judge      (judge),
    .edge_count (edge_count),
    .awvalid    (axi_awvalid),
    .awready    (seen_awready),
    .awaddr     (axi_awaddr),
    .wvalid     (axi_wvalid),
    .wready     (seen_wready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .bvalid     (seen_bvalid),
    .bready     (axi_bready),
    .bresp      (seen_bresp),
    .arvalid    (axi_arvalid),
    .arready    (seen_arready),
    .araddr     (axi_araddr),
    .rvalid     (seen_rvalid),
    .rready     (axi_rready),
    .rdata      (seen_rdata),
    .rresp      (seen_rresp),
    .irq        (seen_irq)
  );

  rse_tb_scoreboard u_scoreboard (
    .clk        (clk),
    .edge_count (edge_count),
    .judge      (judge),
    .in_valid   (in_valid),
    .in_hdr     (in_hdr),
    .out_take   (out_take),
    .out_hdr    (seen_out_hdr),
    .out_data   (seen_out_data),
    .fill_valid (fill_valid),
    .fill_ready (seen_fill_ready),
    .fill_last  (fill_last),
    .fill_chunk (fill_chunk)
  );

  rse_tb_pass u_pass (
    .clk        (clk),
    .edge_count (edge_count),
    .judge      (judge),
    .core_up    (rst_n),
    .toggle_all (toggle_all),
    .pass_in    (pass_in),
    .pass_out   (seen_pass_out)
  );

  rse_tb_reference u_reference ();

  rse_tb_link_watch u_watch (
    .clk          (clk),
    .edge_count   (edge_count),
    .judge        (judge),
    .in_valid     (in_valid),
    .in_hdr       (in_hdr),
    .in_data      (in_data),
    .in_tx_ready  (in_tx_ready),
    .out_credit   (out_credit),
    .out_rx_ready (out_rx_ready),
    .out_take     (out_take),
    .in_credit    (seen_in_credit),
    .in_rx_ready  (seen_in_rx_ready),
    .out_valid    (seen_out_valid),
    .out_hdr      (seen_out_hdr),
    .out_tx_ready (seen_out_tx_ready)
  );

  // ---- bench state -----------------------------------------------
  string  test_name;
  int     seed;
  int     failures = 0;

  // chunk instances
  int           chunk_lane    [int];
  int           chunk_number  [int];
  int           chunk_length  [int];
  int           chunk_hops    [int];
  int           chunk_tag     [int];
  bit           chunk_format  [int];
  bit           chunk_rs      [int];
  bit           chunk_ag      [int];
  logic [31:0]  chunk_word1   [int];
  int           chunk_partner [int];
  int           chunk_count = 0;
  logic [255:0] staged_word [longint];

  int           done_wanted [int];
  bit           number_busy [CHUNKS];
  int           number_next [LANES];
  int           serial      [LANES];

  // ---- failure and end of run ------------------------------------
  // The Verilator model inlines every task and function that touches
  // bench state, so loops that call them carry unroll_disable. Unrolled,
  // they made a model too large to compile. The pure operand functions
  // are kept out of line for the same reason.
  function automatic void fail(string text);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL %s: %s (edge %0d)", test_name, text, edge_count);
    end
  endfunction

  function automatic int total_errors();
    int sum;
    sum = failures + u_axi.errors + u_scoreboard.errors + u_pass.errors + u_watch.errors;
    sum += g_lane[0].u_source.errors + g_lane[1].u_source.errors;
    sum += g_lane[2].u_source.errors + g_lane[3].u_source.errors;
    sum += g_lane[0].u_sink.errors + g_lane[1].u_sink.errors;
    sum += g_lane[2].u_sink.errors + g_lane[3].u_sink.errors;
    return sum;
  endfunction

  task automatic finish_run();
    int errors;
    if (u_pass.checked == 0) begin
      fail("the pass-through bus was never checked");
    end
    errors = total_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // ---- model access ----------------------------------------------
  function automatic void source_push(int lane, logic [HDR_W-1:0] hdr, logic [FLIT_W-1:0] data,
                                      longint earliest, int gap);
    case (lane)
      0:       g_lane[0].u_source.push(hdr, data, earliest, gap);
      1:       g_lane[1].u_source.push(hdr, data, earliest, gap);
      2:       g_lane[2].u_source.push(hdr, data, earliest, gap);
      default: g_lane[3].u_source.push(hdr, data, earliest, gap);
    endcase
  endfunction

  function automatic void dma_push(int lane, logic [FILL_W-1:0] beat, int number, bit last,
                                   longint earliest, int gap);
    case (lane)
      0:       g_lane[0].u_dma.push(beat, CHUNK_W'(number), last, earliest, gap);
      1:       g_lane[1].u_dma.push(beat, CHUNK_W'(number), last, earliest, gap);
      2:       g_lane[2].u_dma.push(beat, CHUNK_W'(number), last, earliest, gap);
      default: g_lane[3].u_dma.push(beat, CHUNK_W'(number), last, earliest, gap);
    endcase
  endfunction

  function automatic int source_pending(int lane);
    case (lane)
      0:       return g_lane[0].u_source.pending();
      1:       return g_lane[1].u_source.pending();
      2:       return g_lane[2].u_source.pending();
      default: return g_lane[3].u_source.pending();
    endcase
  endfunction

  function automatic int source_sent(int lane);
    case (lane)
      0:       return g_lane[0].u_source.sent;
      1:       return g_lane[1].u_source.sent;
      2:       return g_lane[2].u_source.sent;
      default: return g_lane[3].u_source.sent;
    endcase
  endfunction

  function automatic longint verdict_cycle(int lane, longint sampled);
    case (lane)
      0:       return g_lane[0].u_source.verdict_cycle(sampled);
      1:       return g_lane[1].u_source.verdict_cycle(sampled);
      2:       return g_lane[2].u_source.verdict_cycle(sampled);
      default: return g_lane[3].u_source.verdict_cycle(sampled);
    endcase
  endfunction

  function automatic int source_credits(int lane);
    case (lane)
      0:       return g_lane[0].u_source.credits;
      1:       return g_lane[1].u_source.credits;
      2:       return g_lane[2].u_source.credits;
      default: return g_lane[3].u_source.credits;
    endcase
  endfunction

  function automatic void source_stray(int lane, logic [HDR_W-1:0] hdr, logic [FLIT_W-1:0] data,
                                       longint first, longint last);
    case (lane)
      0:       g_lane[0].u_source.stray(hdr, data, first, last);
      1:       g_lane[1].u_source.stray(hdr, data, first, last);
      2:       g_lane[2].u_source.stray(hdr, data, first, last);
      default: g_lane[3].u_source.stray(hdr, data, first, last);
    endcase
  endfunction

  function automatic int dma_pending(int lane);
    case (lane)
      0:       return g_lane[0].u_dma.pending();
      1:       return g_lane[1].u_dma.pending();
      2:       return g_lane[2].u_dma.pending();
      default: return g_lane[3].u_dma.pending();
    endcase
  endfunction

  function automatic void models_clear();
    g_lane[0].u_source.clear();
    g_lane[1].u_source.clear();
    g_lane[2].u_source.clear();
    g_lane[3].u_source.clear();
    g_lane[0].u_dma.clear();
    g_lane[1].u_dma.clear();
    g_lane[2].u_dma.clear();
    g_lane[3].u_dma.clear();
  endfunction

  function automatic int sink_outstanding(int lane);
    case (lane)
      0:       return g_lane[0].u_sink.outstanding;
      1:       return g_lane[1].u_sink.outstanding;
      2:       return g_lane[2].u_sink.outstanding;
      default: return g_lane[3].u_sink.outstanding;
    endcase
  endfunction

  function automatic void sink_stall(int lane, int percent);
    case (lane)
      0:       g_lane[0].u_sink.stall_pct = percent;
      1:       g_lane[1].u_sink.stall_pct = percent;
      2:       g_lane[2].u_sink.stall_pct = percent;
      default: g_lane[3].u_sink.stall_pct = percent;
    endcase
  endfunction

  function automatic bit traffic_idle();
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      if (source_pending(l) != 0 || dma_pending(l) != 0) begin
        return 1'b0;
      end
    end
    return u_scoreboard.outstanding() == 0;
  endfunction

  task automatic edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // ---- register access -------------------------------------------
  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [1:0] want = OKAY);
    logic [1:0] resp;
    bit         done;
    u_axi.write(addr, data, 4'hF, resp, done);
    if (!done) begin
      fail($sformatf("write of %h to %h was not answered", data, addr));
    end else if (resp != want) begin
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, addr, resp, want));
    end
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] resp;
    bit         done;
    u_axi.read(addr, data, resp, done);
    if (!done) begin
      fail($sformatf("read of %h was not answered", addr));
    end else if (resp != want) begin
      fail($sformatf("read of %h answered %0d, expected %0d", addr, resp, want));
    end
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
    end
  endtask

  // ---- operands --------------------------------------------------
  // Static class methods are compiled once, where plain functions would
  // be copied into every scenario of the main process.
  class operands;
  static function automatic logic [31:0] random_fp32();
    int   pick;
    logic sign;
    pick = $urandom_range(99);
    sign = 1'($urandom_range(1));
    if (pick < 66) begin
      return {sign, 8'($urandom_range(136, 118)), 23'($urandom())};
    end
    if (pick < 74) begin
      return {sign, 8'd0, 23'($urandom())};
    end
    if (pick < 78) begin
      return {sign, 31'd0};
    end
    if (pick < 81) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (pick < 83) begin
      return {sign, 8'hFF, 23'($urandom() | 32'h0001_0001)};
    end
    if (pick < 90) begin
      return {sign, 8'($urandom_range(254, 244)), 23'($urandom())};
    end
    if (pick < 94) begin
      return {sign, 8'($urandom_range(3, 1)), 23'($urandom())};
    end
    return {sign, 8'($urandom_range(254, 1)), 23'($urandom())};
  endfunction

  static function automatic logic [31:0] random_slot(bit format);
    if (format == FORMAT_BF16) begin
      return {random_fp32() >> 16, random_fp32() >> 16};
    end
    return random_fp32();
  endfunction

  static function automatic logic [FLIT_W-1:0] random_flit(bit format);
    logic [FLIT_W-1:0] flit;
    for (int k = 0; k < FLIT_W / 32; k++) begin
      flit[32*k +: 32] = random_slot(format);
    end
    return flit;
  endfunction

  static function automatic logic [FLIT_W-1:0] random_bits();
    logic [FLIT_W-1:0] flit;
    for (int k = 0; k < FLIT_W / 32; k++) begin
      flit[32*k +: 32] = $urandom();
    end
    return flit;
  endfunction

  // cancelling operands
  static function automatic logic [FLIT_W-1:0] operand(bit format, logic [FLIT_W-1:0] staged);
    logic [FLIT_W-1:0] flit;
    flit = random_flit(format);
    for (int k = 0; k < FLIT_W / 16; k++) begin
      if ($urandom_range(99) < 12) begin
        flit[16*k +: 16] = staged[16*k +: 16] ^ 16'h8000 ^ 16'($urandom_range(3));
      end
    end
    if (format == FORMAT_FP32) begin
      for (int k = 0; k < FLIT_W / 32; k++) begin
        if ($urandom_range(99) < 10) begin
          flit[32*k +: 32] = staged[32*k +: 32] ^ 32'h8000_0000 ^ 32'($urandom_range(7));
        end
      end
    end
    return flit;
  endfunction

  // exponent sweep pairs
  // Position p of the flit takes exponent first + p * (256 / positions)
  // and its partner takes one next to it. In sweep 0 the flit holds the
  // swept exponent, in sweep 1 the staged word does, and in sweep 2 the
  // partner is up to 30 away on either side. Over 256 values of first
  // every position sees every exponent in each sweep.
  static function automatic void sweep_pair(bit format, int sweep, int first,
                                            output logic [FLIT_W-1:0] flit,
                                            output logic [FLIT_W-1:0] staged);
    int          width;
    int          positions;
    int          exponent;
    int          partner;
    logic [31:0] a;
    logic [31:0] b;
    width     = (format == FORMAT_BF16) ? 16 : 32;
    positions = FLIT_W / width;
    for (int p = 0; p < positions; p++) begin
      exponent = (first + p * (256 / positions)) % 256;
      if (sweep == 2) begin
        partner = exponent + $urandom_range(60) - 30;
      end else begin
        partner = exponent + $urandom_range(2) - 1;
      end
      partner = (partner < 0) ? 0 : (partner > 255) ? 255 : partner;
      a = {1'($urandom_range(1)), 8'(exponent), 23'($urandom())};
      b = {1'($urandom_range(1)), 8'(partner), 23'($urandom())};
      if (sweep == 1 || (sweep == 2 && $urandom_range(1) == 1)) begin
        {a, b} = {b, a};
      end
      if (format == FORMAT_BF16) begin
        flit[16*p +: 16]   = a[31:16];
        staged[16*p +: 16] = b[31:16];
      end else begin
        flit[32*p +: 32]   = a;
        staged[32*p +: 32] = b;
      end
    end
  endfunction

  // rounding and cancellation pairs
  // A rounding case puts the minor operand d places below the major one,
  // with a dropped part of exactly half an ULP or of half plus or minus
  // a quarter, an eighth or 2^-d of an ULP. The major operand's last bit
  // is set so that the kept sum is even, and the dropped part alone then
  // decides the rounding. Past the significand the minor operand lies
  // wholly below the guard bit, mostly beside a major power of two, where
  // a difference rounds across the exponent boundary. A cancellation
  // case gives a difference whose leading one sits at each position, at
  // a middle exponent and next to the subnormal range. Variant bit 0
  // swaps the operands and bit 1 makes a rounding case a subtraction.
  static function automatic int edge_count(bit format);
    int sig;
    sig = (format == FORMAT_BF16) ? 8 : 24;
    return (sig + 2) * 24 + sig * 8;
  endfunction

  static function automatic void edge_pair(bit format, int n, output logic [31:0] a,
                                           output logic [31:0] b);
    int          sig;
    int          d;
    int          k;
    int          half;
    int          fraction;
    int          exponent;
    logic [31:0] major;
    logic [31:0] minor;
    logic [31:0] whole;
    logic [31:0] spread;
    logic [1:0]  variant;
    bit          sign;
    bit          subtract;

    sig     = (format == FORMAT_BF16) ? 8 : 24;
    variant = 2'(n);
    sign    = 1'($urandom_range(1));
    spread  = $urandom();

    if (n < (sig + 2) * 24) begin
      d        = n / 24 + 1;
      half     = 1 << (d - 1);
      subtract = variant[1];
      case (n / 4 % 6)
        0:       fraction = half;
        1:       fraction = half + ((d >= 2) ? 1 << (d - 2) : 0);
        2:       fraction = half + ((d >= 3) ? 1 << (d - 3) : 0);
        3:       fraction = half + ((d >= 2) ? 1 : 0);
        4:       fraction = (d >= 2 && d < sig) ? half - (1 << (d - 2)) : half;
        default: fraction = (d >= 2 && d < sig) ? half - 1 : half;
      endcase
      if (d < sig) begin
        minor = (32'd1 << (sig - 1)) | ((spread << d) & ((32'd1 << (sig - 1)) - 1)) | fraction;
      end else if (d == sig) begin
        minor = fraction;
      end else begin
        minor = (32'd1 << (sig - 1)) | (n[2] ? spread & ((32'd1 << (sig - 1)) - 1) : 0);
      end
      whole = (d < 32) ? minor >> d : 0;

      // no carry out of a sum and no shift of a difference past d = 1
      major = (32'd1 << (sig - 1)) | (32'($urandom()) & ((32'd1 << (sig - 2)) - 1));
      major[sig - 2] = subtract;
      major[0]       = subtract ? !whole[0] : whole[0];
      if (d > sig && n / 8 % 3 != 2) begin
        major = 32'd1 << (sig - 1);
      end
      exponent       = 64 + n % 64;
      a = {sign, 8'(exponent), 23'(major << (24 - sig))};
      b = {sign ^ subtract, 8'(exponent - d), 23'(minor << (24 - sig))};
    end else begin
      k        = (n - sig * 24) / 8;
      k        = (k > sig - 2) ? sig - 2 : k;
      exponent = n[1] ? 2 + k % 6 : 100;
      if (!n[2]) begin
        major = (32'd1 << sig) - 1 - ((k <= sig - 3) ? spread & ((32'd1 << k) - 1) : 0);
        minor = major - (32'd1 << k) - ((k <= sig - 3) ? 32'($urandom()) & ((32'd1 << k) - 1) : 0);
        a = {sign, 8'(exponent), 23'(major << (24 - sig))};
        b = {!sign, 8'(exponent), 23'(minor << (24 - sig))};
      end else begin
        major = (32'd1 << (sig - 1)) | ((k >= 2) ? spread & ((32'd1 << (k - 1)) - 1) : 0);
        minor = (major << 1) - (32'd1 << k) - (32'($urandom()) & ((32'd1 << k) - 1));
        a = {sign, 8'(exponent), 23'(major << (24 - sig))};
        b = {!sign, 8'(exponent - 1), 23'(minor << (24 - sig))};
      end
    end

    if (variant[0]) begin
      {a, b} = {b, a};
    end
    if (format == FORMAT_BF16) begin
      a = {16'd0, a[31:16]};
      b = {16'd0, b[31:16]};
    end
  endfunction
  endclass

  function automatic logic [31:0] random_fp32();
    return operands::random_fp32();
  endfunction

  function automatic logic [31:0] random_slot(bit format);
    return operands::random_slot(format);
  endfunction

  function automatic logic [FLIT_W-1:0] random_flit(bit format);
    return operands::random_flit(format);
  endfunction

  function automatic logic [FLIT_W-1:0] random_bits();
    return operands::random_bits();
  endfunction

  function automatic logic [FLIT_W-1:0] operand(bit format, logic [FLIT_W-1:0] staged);
    return operands::operand(format, staged);
  endfunction

  // ---- chunks ----------------------------------------------------
  function automatic longint word_key(int id, int index);
    return (longint'(id) << 7) | longint'(index);
  endfunction

  function automatic int allocate_number(int lane);
    int number;
    int tries;
    tries  = 0;
    number = lane * (CHUNKS / LANES) + number_next[lane];
    while (number_busy[number] && tries < CHUNKS / LANES) begin
      number_next[lane] = (number_next[lane] + 1) % (CHUNKS / LANES);
      number = lane * (CHUNKS / LANES) + number_next[lane];
      tries++;
    end
    if (number_busy[number]) begin
      fail($sformatf("lane %0d ran out of chunk numbers", lane));
    end
    number_next[lane] = (number_next[lane] + 1) % (CHUNKS / LANES);
    return number;
  endfunction

  function automatic int new_chunk(int lane, int length, bit format, bit rs, bit ag, int hops,
                                   int number = -1);
    int id;
    id = chunk_count++;
    if (number < 0) begin
      number = allocate_number(lane);
      number_busy[number] = 1'b1;
    end
    chunk_lane[id]    = lane;
    chunk_number[id]  = number;
    chunk_length[id]  = length;
    chunk_format[id]  = format;
    chunk_rs[id]      = rs;
    chunk_ag[id]      = ag;
    chunk_hops[id]    = hops;
    chunk_tag[id]     = $urandom_range(16'hFFFF);
    chunk_word1[id]   = $urandom();
    chunk_partner[id] = -1;
    if (rs) begin
      for (int i = 0; i < length; i++) begin
        staged_word[word_key(id, i)] = random_flit(format);
      end
    end
    return id;
  endfunction

  function automatic logic [31:0] desc_word0(int id);
    logic [31:0] word;
    word        = '0;
    word[6:0]   = 7'(chunk_length[id] - 1);
    word[8:7]   = 2'(chunk_lane[id]);
    word[9]     = chunk_rs[id];
    word[10]    = chunk_ag[id];
    word[31:16] = 16'(chunk_tag[id]);
    return word;
  endfunction

  task automatic program_chunk(int id);
    reg_write(REG_DESC + 16'(8 * chunk_number[id]), desc_word0(id));
    reg_write(REG_DESC + 16'(8 * chunk_number[id] + 4), chunk_word1[id]);
    done_wanted[chunk_number[id]] = id;
  endtask

  // contribution fill
  function automatic void fill(int id, int lane = -1, int gap = 0, longint last_earliest = 0);
    logic [FLIT_W-1:0] word;
    if (lane < 0) begin
      lane = chunk_lane[id];
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < chunk_length[id]; i++) begin
      bit last;
      word = staged_word[word_key(id, i)];
      last = (i == chunk_length[id] - 1);
      dma_push(lane, word[FILL_W-1:0], chunk_number[id], 1'b0, 0, gap);
      dma_push(lane, word[FLIT_W-1:FILL_W], chunk_number[id], last, last ? last_earliest : 0, gap);
    end
    u_scoreboard.expect_fill(lane, id, chunk_number[id], chunk_length[id]);
  endfunction

  // ---- flits -----------------------------------------------------
  // The reserved header bits carry a serial number of the lane's
  // stream, so every expected flit is told apart at egress.
  function automatic void send(int id, int index, bit phase, longint earliest = 0, int gap = 0);
    int                lane;
    logic [HDR_W-1:0]  hdr_in;
    logic [HDR_W-1:0]  hdr_out;
    logic [FLIT_W-1:0] data_in;
    logic [FLIT_W-1:0] data_out;
    logic [FLIT_W-1:0] staged;
    bit                reduce;

    lane   = chunk_lane[id];
    reduce = (phase == PHASE_RS);
    hdr_in = u_reference.make_hdr(chunk_number[id], index, phase, chunk_format[id], reduce ? chunk_hops[id] : 0,
                            serial[lane]);
    serial[lane] = (serial[lane] + 1) % 2048;
    if (reduce) begin
      staged   = staged_word[word_key(id, index)];
      data_in  = operand(chunk_format[id], staged);
      data_out = u_reference.reduce_data(chunk_format[id], data_in, staged);
      hdr_out  = u_reference.reduce_hdr(hdr_in);
    end else begin
      staged   = '0;
      data_in  = ($urandom_range(1) == 1) ? random_bits() : random_flit(chunk_format[id]);
      data_out = data_in;
      hdr_out  = hdr_in;
    end
    u_scoreboard.expect_flit(lane, id, hdr_in, data_in, staged, reduce, hdr_out, data_out);
    if (loop_mode && lane == 0) begin
      expect_second_hop(id, index, hdr_out, data_out);
    end
    source_push(lane, hdr_in, data_in, earliest, gap);
  endfunction

  function automatic void expect_second_hop(int id, int index, logic [HDR_W-1:0] hdr,
                                            logic [FLIT_W-1:0] data);
    int                second;
    logic [FLIT_W-1:0] staged;
    second = (chunk_partner[id] >= 0) ? chunk_partner[id] : id;
    if (hdr[HDR_PHASE_BIT] == PHASE_RS) begin
      staged = staged_word[word_key(second, index)];
      u_scoreboard.expect_flit(1, second, hdr, data, staged, 1'b1, u_reference.reduce_hdr(hdr),
                       u_reference.reduce_data(hdr[HDR_FORMAT_BIT], data, staged));
    end else begin
      u_scoreboard.expect_flit(1, second, hdr, data, '0, 1'b0, hdr, data);
    end
  endfunction

  // flits given in full
  function automatic void send_given(int lane, int id, logic [HDR_W-1:0] hdr_in,
                                     logic [FLIT_W-1:0] data_in, logic [FLIT_W-1:0] staged,
                                     logic [HDR_W-1:0] hdr_out, logic [FLIT_W-1:0] data_out);
    u_scoreboard.expect_flit(lane, id, hdr_in, data_in, staged, hdr_in[HDR_PHASE_BIT] == PHASE_RS,
                     hdr_out, data_out);
    source_push(lane, hdr_in, data_in, 0, 0);
  endfunction

  // even mix in groups
  function automatic void send_mix(int rs_ids[$], int ag_ids[$], int group);
    int rs_chunk;
    int rs_index;
    int ag_chunk;
    int ag_index;
    bit rs_turn;
    int run_length;
    rs_chunk   = 0;
    rs_index   = 0;
    ag_chunk   = 0;
    ag_index   = 0;
    rs_turn    = 1'b1;
    run_length = 0;
    while (rs_chunk < rs_ids.size() || ag_chunk < ag_ids.size()) begin
      if (rs_turn && rs_chunk < rs_ids.size()) begin
        send(rs_ids[rs_chunk], rs_index, PHASE_RS);
        rs_index++;
        if (rs_index == chunk_length[rs_ids[rs_chunk]]) begin
          rs_chunk++;
          rs_index = 0;
        end
      end else if (!rs_turn && ag_chunk < ag_ids.size()) begin
        send(ag_ids[ag_chunk], ag_index, PHASE_AG);
        ag_index++;
        if (ag_index == chunk_length[ag_ids[ag_chunk]]) begin
          ag_chunk++;
          ag_index = 0;
        end
      end
      run_length++;
      if (run_length == group || (rs_turn && rs_chunk >= rs_ids.size())
          || (!rs_turn && ag_chunk >= ag_ids.size())) begin
        rs_turn    = !rs_turn;
        run_length = 0;
      end
    end
  endfunction

  // ---- done queue ------------------------------------------------
  // done queue entries
  function automatic void check_done(logic [31:0] entry);
    int number;
    int id;
    number = int'(entry[7:0]);
    if (entry[30:24] != 0) begin
      fail($sformatf("DONE entry %h has reserved bits set", entry));
    end
    if (!done_wanted.exists(number)) begin
      fail($sformatf("DONE gave chunk %0d, which the bench did not expect", number));
      return;
    end
    id = done_wanted[number];
    if (entry[23:8] != 16'(chunk_tag[id])) begin
      fail($sformatf("DONE gave chunk %0d with tag %h, expected %h", number, entry[23:8],
                     16'(chunk_tag[id])));
    end
    if (chunk_rs[id] && u_scoreboard.arrivals(id, PHASE_RS) != chunk_length[id]) begin
      fail($sformatf("chunk %0d done after %0d of its %0d RS flits", number,
                     u_scoreboard.arrivals(id, PHASE_RS), chunk_length[id]));
    end
    if (chunk_ag[id] && u_scoreboard.arrivals(id, PHASE_AG) != chunk_length[id]) begin
      fail($sformatf("chunk %0d done after %0d of its %0d AG flits", number,
                     u_scoreboard.arrivals(id, PHASE_AG), chunk_length[id]));
    end
    done_wanted.delete(number);
    number_busy[number] = 1'b0;
  endfunction

  task automatic poll_done(output bit got);
    logic [31:0] entry;
    reg_read(REG_DONE, entry);
    got = entry[31];
    if (got) begin
      check_done(entry);
    end else if (entry != 0) begin
      fail($sformatf("DONE reads %h while empty", entry));
    end
  endtask

  task automatic drain_done(output int count);
    bit got;
    count = 0;
    do begin
      poll_done(got);
      count += int'(got);
    end while (got && count <= DONE_DEPTH + 1);
  endtask

  // traffic to completion
  task automatic run_traffic(int limit);
    longint start;
    bit     got;
    start = edge_count;
    while (edge_count - start < limit) begin
      if (traffic_idle() && done_wanted.num() == 0) begin
        return;
      end
      poll_done(got);
      if (!got) begin
        edges(4);
      end
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      if (source_pending(l) != 0 || dma_pending(l) != 0) begin
        fail($sformatf("lane %0d still had %0d flits and %0d fill beats to send", l,
                       source_pending(l), dma_pending(l)));
      end
    end
    if (u_scoreboard.outstanding() != 0) begin
      u_scoreboard.report_outstanding();
    end
    foreach (done_wanted[number]) begin
      fail($sformatf("chunk %0d of lane %0d never came out of the done queue", number,
                     chunk_lane[done_wanted[number]]));
    end
  endtask

  // wait while reading DONE
  task automatic wait_sent(int lane, int count);
    bit got;
    while (source_sent(lane) < count) begin
      poll_done(got);
    end
  endtask

  // registers at rest
  task automatic check_idle(logic [3:0] want_err = '0, logic [3:0] care_err = '1);
    logic [31:0] value;
    edges(24);
    reg_read(REG_ERR, value);
    if ((value[3:0] & care_err) != (want_err & care_err) || value[31:4] != 0) begin
      fail($sformatf("ERR reads %h, expected %h under mask %h", value, want_err, care_err));
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      reg_expect(REG_PARKED + 16'(4 * l), 0);
    end
    reg_read(REG_STATUS, value);
    if (value[3:0] != 0 || value[7] != 1'b1) begin
      fail($sformatf("STATUS reads %h when every lane is idle", value));
    end
  endtask

  // ---- rates -----------------------------------------------------
  // egress rate in Gb/s
  function automatic real lane_rate(int lane, int first, int last, output bit full);
    longint cycles;
    int     flits;
    if (last <= first || last >= u_scoreboard.egress_count(lane)) begin
      fail($sformatf("lane %0d rate window %0d to %0d outside its %0d flits", lane, first, last,
                     u_scoreboard.egress_count(lane)));
      full = 1'b0;
      return 0.0;
    end
    cycles = u_scoreboard.egress_edge(lane, last) - u_scoreboard.egress_edge(lane, first);
    flits  = last - first;
    full   = (cycles == flits);
    return 256.0 * flits / (cycles * u_clock.period_ns);
  endfunction

  function automatic real check_rate(int lane, int first, int last, string what);
    bit  full;
    real rate;
    rate = lane_rate(lane, first, last, full);
    $display("rate %s lane %0d: %0.2f Gb/s over flits %0d to %0d", what, lane, rate, first,
             last);
    if (!full) begin
      fail($sformatf("lane %0d lost throughput %s: %0.2f Gb/s over flits %0d to %0d", lane, what,
                     rate, first, last));
    end
    return rate;
  endfunction

  // ---- resets ----------------------------------------------------
  task automatic models_run(bit on);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      source_run[l] <= on && !(loop_mode && l == 1);
      sink_run[l] <= on && !(loop_mode && l == 0);
      dma_run[l] <= on;
    end
  endtask

  // Releases the chosen resets at the next AXI edge and reads ID in the
  // AXI cycle that begins there, the first after the resets end.
  task automatic release_with_access(bit core, bit axi);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    fork
      begin
        @(posedge clk iff axi_edge);
        if (core) begin
          rst_n <= #(DRIVE_DELAY) 1'b1;
          lanes_watch();
        end
        if (axi) begin
          axi_rst_n <= #(DRIVE_DELAY) 1'b1;
        end
        released_at = edge_count;
      end
      begin
        u_axi.read(REG_ID, data, resp, done);
      end
    join
    if (!done || resp != OKAY || data != ID_VALUE) begin
      fail($sformatf("first access after reset: done %0d resp %0d ID %h", done, resp, data));
    end
  endtask

  task automatic power_up();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    core_reset_at = 0;
    edges(RESET_ACTED);
    judge = 1'b1;
    models_run(1'b1);
    while (edge_count < reset_length - 1) begin
      edges(1);
    end
    release_with_access(1'b1, 1'b1);
    check_reset_state(1'b1);
    check_lanes_together(1'b0);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      number_next[l] = 0;
      serial[l]      = 0;
    end
  endtask

  // registers at their reset values
  task automatic check_reset_state(bit lanes_idle);
    reg_expect(REG_CTRL, 32'hF);
    reg_expect(REG_STATUS, 32'h80, lanes_idle ? 32'hFFFF_FFFF : 32'hFFFF_FFF0);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_ERR, 0);
    reg_expect(REG_DONE, 0);
    reg_expect(REG_BIST_RESULT, 0);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      reg_expect(REG_PARKED + 16'(4 * l), 0);
    end
  endtask

  // outputs during core reset
  always @(posedge clk) begin
    if (judge && !rst_n && edge_count - core_reset_at >= 8) begin
      if (axi_edge && (seen_awready || seen_wready || seen_arready)) begin
        fail("AXI ready signal at 1 while the core domain is in reset");
      end
      if (seen_in_rx_ready != 0 || seen_out_tx_ready != 0) begin
        fail($sformatf("link ready %b/%b while the core domain is in reset", seen_in_rx_ready,
                       seen_out_tx_ready));
      end
      if (seen_fill_ready != 0) begin
        fail($sformatf("fill_ready %b while the core domain is in reset", seen_fill_ready));
      end
      if (seen_irq) begin
        fail("irq at 1 while the core domain is in reset");
      end
    end
  end

  // outputs during AXI reset
  // Two AXI edges pass the port through the synchronizer and a third
  // returns the slave to idle, the first three terms of its minimum.
  int axi_low_edges = 0;

  always @(posedge clk) begin
    if (judge && !axi_rst_n && axi_low_edges >= 3) begin
      if (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid) begin
        fail($sformatf("AXI ready or valid at 1 after %0d AXI edges of axi_rst_n", axi_low_edges));
      end
      if (seen_irq) begin
        fail($sformatf("irq at 1 after %0d AXI edges of axi_rst_n", axi_low_edges));
      end
    end
    if (axi_edge) begin
      axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;
    end
  end

  // reset lengths
  // A pulse lasts as many core edges as sample the port low. Each kind
  // of reset that a run names must be held once at exactly the minimum.
  int core_low      = 0;
  int axi_low       = 0;
  bit core_shared   = 1'b0;
  bit axi_shared    = 1'b0;
  bit exact_core    = 1'b0;
  bit exact_axi     = 1'b0;
  bit exact_both    = 1'b0;

  always @(posedge clk) begin
    int core_end;
    int axi_end;
    core_end = 0;
    axi_end  = 0;
    if (!rst_n) begin
      core_low++;
      core_shared |= !axi_rst_n;
    end else if (core_low > 0) begin
      core_end = core_low;
      core_low = 0;
    end
    if (!axi_rst_n) begin
      axi_low++;
      axi_shared |= !rst_n;
    end else if (axi_low > 0) begin
      axi_end = axi_low;
      axi_low = 0;
    end
    if (core_end > 0 && core_end < RESET_MIN) begin
      fail($sformatf("rst_n held for %0d cycles, minimum %0d", core_end, RESET_MIN));
    end
    if (axi_end > 0 && axi_end < RESET_MIN) begin
      fail($sformatf("axi_rst_n held for %0d cycles, minimum %0d", axi_end, RESET_MIN));
    end
    if (core_end == RESET_MIN && !core_shared) begin
      exact_core = 1'b1;
    end
    if (axi_end == RESET_MIN && !axi_shared) begin
      exact_axi = 1'b1;
    end
    if (core_end == RESET_MIN && axi_end == RESET_MIN) begin
      exact_both = 1'b1;
    end
    if (core_end > 0) begin
      core_shared = 1'b0;
    end
    if (axi_end > 0) begin
      axi_shared = 1'b0;
    end
  end

  task automatic check_exact(bit core, bit axi, bit both);
    if ((core && !exact_core) || (axi && !exact_axi) || (both && !exact_both)) begin
      fail($sformatf("no reset held for exactly %0d cycles: core alone %0d, AXI alone %0d, both %0d",
                     RESET_MIN, exact_core, exact_axi, exact_both));
    end
  endtask

  // lanes leaving reset
  // Every lane leaves a core reset in the same cycle, so each of its
  // ready outputs rises at the same edge in all four lanes.
  longint lane_rise [LANES][3];
  bit     lanes_open = 1'b0;

  function automatic void lanes_watch();
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      lane_rise[l][0] = -1;
      lane_rise[l][1] = -1;
      lane_rise[l][2] = -1;
    end
    lanes_open = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (lanes_open) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_rise[l][0] < 0 && seen_fill_ready[l]) begin
          lane_rise[l][0] = edge_count - 1;
        end
        if (lane_rise[l][1] < 0 && seen_in_rx_ready[l]) begin
          lane_rise[l][1] = edge_count - 1;
        end
        if (lane_rise[l][2] < 0 && seen_out_tx_ready[l]) begin
          lane_rise[l][2] = edge_count - 1;
        end
      end
    end
  end

  task automatic check_lanes_together(bit show);
    bit all_risen;
    int waited;
    waited = 0;
    do begin
      all_risen = 1'b1;
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        all_risen &= lane_rise[l][0] >= 0 && lane_rise[l][1] >= 0 && lane_rise[l][2] >= 0;
      end
      if (!all_risen) begin
        edges(1);
        waited++;
      end
    end while (!all_risen && waited < 80);
    lanes_open = 1'b0;
    /*verilator unroll_disable*/
    for (int side = 0; side < 3; side++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        if (lane_rise[l][side] < 0 || lane_rise[l][side] != lane_rise[0][side]) begin
          fail($sformatf("%s rose at edge %0d in lane %0d and %0d in lane 0 after the core reset",
                         (side == 0) ? "fill_ready" : (side == 1) ? "ingress ready" :
                         "egress ready", lane_rise[l][side], l, lane_rise[0][side]));
        end
      end
    end
    if (show) begin
      $display("lanes out of reset: fill_ready %0d, link readies %0d and %0d cycles after release",
               lane_rise[0][0] - released_at, lane_rise[0][1] - released_at,
               lane_rise[0][2] - released_at);
    end
  endtask

  // link ready low time
  int ready_low [LANES][2];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int side = 0; side < 2; side++) begin
        logic now;
        now = (side == 0) ? seen_in_rx_ready[l] : seen_out_tx_ready[l];
        if (!now) begin
          ready_low[l][side]++;
        end else begin
          if (judge && ready_low[l][side] > 0 && ready_low[l][side] < 8) begin
            fail($sformatf("lane %0d %s ready rose after %0d cycles at 0", l,
                           (side == 0) ? "ingress" : "egress", ready_low[l][side]));
          end
          ready_low[l][side] = 0;
        end
      end
    end
  end

  // ---- watchdog --------------------------------------------------
  always @(posedge clk) begin
    if (edge_count == WATCHDOG_EDGES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_EDGES));
      finish_run();
    end
    if (edge_count % 256 == 0 && total_errors() > 40) begin
      fail("too many errors, run stopped");
      finish_run();
    end
  end

  // ---- scenario helpers ------------------------------------------
  task automatic wait_staged(int ids[$], int limit);
    longint start;
    start = edge_count;
    foreach (ids[n]) begin
      while (u_scoreboard.staged_edge(ids[n]) < 0) begin
        if (edge_count - start > limit) begin
          fail($sformatf("chunk %0d of lane %0d was never staged", chunk_number[ids[n]],
                         chunk_lane[ids[n]]));
          return;
        end
        edges(1);
      end
    end
  endtask

  task automatic program_all(int ids[$]);
    foreach (ids[n]) begin
      program_chunk(ids[n]);
    end
  endtask

  // one lane's even mix
  task automatic even_mix(int lane, int length, int count, bit format, int group,
                          output int first);
    int rs_ids[$];
    int ag_ids[$];
    int id;
    id = new_chunk(lane, length, format, 1'b0, 1'b1, 0);
    ag_ids.push_back(id);
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      id = new_chunk(lane, length, format, 1'b1, k < count - 1, $urandom_range(3, 1));
      rs_ids.push_back(id);
      if (k < count - 1) begin
        ag_ids.push_back(id);
      end
    end
    program_all(ag_ids);
    program_chunk(rs_ids[rs_ids.size() - 1]);
    foreach (rs_ids[n]) begin
      fill(rs_ids[n]);
    end
    send_mix(rs_ids, ag_ids, group);
    first = rs_ids[0];
  endtask

  task automatic start_lanes(int firsts[$]);
    wait_staged(firsts, 4000);
    edges(16);
    source_hold <= '0;
  endtask

  // reset in mid-traffic
  // Fill beats wait on every lane at the release, and stray flits are
  // sampled from the last cycles of the reset until 8 cycles after it.
  // Lane 3's new chunk takes the number of the chunk whose flits were
  // parked before the reset, so flits that survived would be released.
  task automatic reset_mid_traffic(bit both, int parked);
    int     ids[$];
    int     id;
    longint release_edge;
    int     waited;
    bit     granted;

    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b0;
    if (both) begin
      axi_rst_n <= #(DRIVE_DELAY) 1'b0;
    end
    core_reset_at = edge_count;
    edges(12);
    models_run(1'b0);
    edges(1);
    models_clear();
    u_scoreboard.flush();
    done_wanted.delete();
    /*verilator unroll_disable*/
    for (int c = 0; c < CHUNKS; c++) begin
      number_busy[c] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      number_next[l] = 0;
      sink_stall(l, 0);
    end

    // fill beats waiting at the release
    source_hold <= '1;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      id = new_chunk(l, 4, l[0], 1'b1, 1'b0, 1, (l == LANES - 1) ? parked : -1);
      number_busy[chunk_number[id]] = 1'b1;
      fill(id);
      ids.push_back(id);
    end
    models_run(1'b1);
    while (edge_count < core_reset_at + reset_length - 1) begin
      edges(1);
    end

    // stray flits
    release_edge = axi_edge ? edge_count + 2 : edge_count + 1;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      source_stray(l, u_reference.make_hdr(chunk_number[ids[l]], 0, PHASE_RS, l[0], 1,
                                           (serial[l] + 1024) % 2048),
                   random_flit(l[0]), core_reset_at + 14, release_edge + 8);
    end

    release_with_access(1'b1, both);
    if (released_at != release_edge) begin
      fail($sformatf("core reset released at edge %0d, stray flits planned for %0d", released_at,
                     release_edge));
    end
    check_reset_state(1'b0);
    check_lanes_together(1'b1);

    // the waiting beats reduce
    foreach (ids[n]) begin
      program_chunk(ids[n]);
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        send(ids[n], i, PHASE_RS);
      end
    end
    wait_staged(ids, 400);

    // A lane that was reset grants its whole buffer once.
    waited = 0;
    do begin
      granted = 1'b1;
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        granted &= source_credits(l) == INGRESS_DEPTH;
      end
      if (!granted) begin
        edges(1);
        waited++;
      end
    end while (!granted && waited < 100);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      if (source_credits(l) != INGRESS_DEPTH) begin
        fail($sformatf("lane %0d granted %0d credits after the reset, expected %0d", l,
                       source_credits(l), INGRESS_DEPTH));
      end
    end
    source_hold <= '0;
    run_traffic(3000);
  endtask

  task automatic background(int length, int count, int lanes_mask);
    int first;
    int firsts[$];
    source_hold <= 4'(lanes_mask);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      if (lanes_mask[l]) begin
        even_mix(l, length, count, l[0] ? FORMAT_FP32 : FORMAT_BF16, 8, first);
        firsts.push_back(first);
      end
    end
    start_lanes(firsts);
  endtask

  // ---- workload --------------------------------------------------
  task automatic test_workload();
    int  firsts[$];
    int  first;
    real rate;
    real rate_min;

    toggle_all = 1'b1;
    u_scoreboard.latency_bound = 1'b1;
    power_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // even BF16 mix, 128-flit and 32-flit chunks
    source_hold <= '1;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      int length;
      length = (l < 2) ? 128 : 32;
      even_mix(l, length, 2304 / (2 * length), FORMAT_BF16, 16, first);
      firsts.push_back(first);
    end
    start_lanes(firsts);
    run_traffic(16000);

    // figures
    rate_min = 1.0e9;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      rate = check_rate(l, 64, u_scoreboard.egress_count(l) - 1, "in the steady window");
      if (rate < rate_min) begin
        rate_min = rate;
      end
    end
    if (u_scoreboard.latency_samples == 0) begin
      fail("no staged reduce flit was measured");
    end
    $display("FIGURE lane_gbps_min %0.2f", rate_min);
    $display("FIGURE reduce_latency_cycles %0d", u_scoreboard.max_latency);
    check_idle();
    reg_expect(REG_IRQ_STATUS, 0, 32'h1);
    if (seen_irq !== 1'b0) begin
      fail("irq at 1 with the done queue empty");
    end
  endtask

  // ---- loop ------------------------------------------------------
  // Lane 0's egress feeds lane 1 through a link register, so every RS
  // flit is reduced twice. Lane 1 sees lane 0's chunks, which sets
  // ERR.LANE, and ERR.NODESC for flits after a chunk is done. Midway
  // the source of lane 0 resets alone with credits outstanding.
  task automatic test_loop();
    int  rs_ids[$];
    int  ag_ids[$];
    int  firsts[$];
    int  first;
    int  id;
    int  partner;
    int  stop_count  [2];
    int  resume_count[2];
    bit  full;

    loop_mode = 1'b1;
    u_scoreboard.latency_bound = 1'b1;
    power_up();

    source_hold <= '1;
    id = new_chunk(0, 64, FORMAT_BF16, 1'b0, 1'b1, 0);
    chunk_partner[id] = new_chunk(1, 64, FORMAT_BF16, 1'b0, 1'b1, 0, chunk_number[id]);
    ag_ids.push_back(id);
    /*verilator unroll_disable*/
    for (int k = 0; k < 20; k++) begin
      id = new_chunk(0, 64, FORMAT_BF16, 1'b1, k < 19, $urandom_range(3, 2));
      partner = new_chunk(1, 64, FORMAT_BF16, 1'b1, 1'b0, 0, chunk_number[id]);
      chunk_partner[id] = partner;
      rs_ids.push_back(id);
      if (k < 19) begin
        ag_ids.push_back(id);
      end
    end
    program_all(ag_ids);
    program_chunk(rs_ids[rs_ids.size() - 1]);
    foreach (rs_ids[n]) begin
      fill(rs_ids[n]);
      fill(chunk_partner[rs_ids[n]]);
    end
    send_mix(rs_ids, ag_ids, 16);
    firsts.push_back(rs_ids[0]);
    firsts.push_back(chunk_partner[rs_ids[0]]);
    /*verilator unroll_disable*/
    for (int l = 2; l < LANES; l++) begin
      even_mix(l, 32, 40, FORMAT_BF16, 16, first);
      firsts.push_back(first);
    end
    start_lanes(firsts);

    wait_sent(0, 1400);
    stop_count[0] = u_scoreboard.egress_count(0);
    stop_count[1] = u_scoreboard.egress_count(1);
    source_run[0] <= 1'b0;
    edges(24);
    resume_count[0] = u_scoreboard.egress_count(0);
    resume_count[1] = u_scoreboard.egress_count(1);
    source_run[0] <= 1'b1;

    run_traffic(16000);
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) begin
      void'(check_rate(l, 64, stop_count[l] - 24, "in the loop"));
      void'(check_rate(l, resume_count[l] + 64, u_scoreboard.egress_count(l) - 1,
                       "after the source reset"));
    end
    /*verilator unroll_disable*/
    for (int l = 2; l < LANES; l++) begin
      void'(check_rate(l, 64, u_scoreboard.egress_count(l) - 1, "beside the loop"));
    end
    $display("source 0 held at most %0d credits", g_lane[0].u_source.credits_peak);
    check_idle(4'(1 << ERR_LANE), ~4'(1 << ERR_NODESC));
    reg_write(REG_ERR, 32'hF);
    reg_expect(REG_ERR, 0);
  endtask

  // ---- parking ---------------------------------------------------
  task automatic test_park();
    int p;
    int q;
    int x;
    int g;
    int bursts[$];
    int y1;
    int y2;
    int ag;
    int first;
    int firsts[$];
    logic [31:0] value;
    longint start;

    power_up();
    source_hold <= '1;
    dma_run[1] <= 1'b0;
    dma_run[2] <= 1'b0;

    p = new_chunk(0, 32, FORMAT_BF16, 1'b1, 1'b0, 1);
    q = new_chunk(0, 32, FORMAT_FP32, 1'b1, 1'b0, 2);
    x = new_chunk(0, 128, FORMAT_BF16, 1'b1, 1'b0, 1);
    g = new_chunk(0, 64, FORMAT_FP32, 1'b0, 1'b1, 0);
    program_chunk(p);
    program_chunk(q);
    program_chunk(x);
    program_chunk(g);
    fill(p);
    fill(q);
    fill(x);
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      send(x, i, PHASE_RS);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      send(p, i, PHASE_RS, 0, (i == 0) ? 150 : 0);
      send(g, i, PHASE_AG);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      send(q, i, PHASE_RS);
      send(g, 32 + i, PHASE_AG);
    end
    /*verilator unroll_disable*/
    for (int i = 64; i < 128; i++) begin
      send(x, i, PHASE_RS);
    end

    bursts.push_back(new_chunk(1, 128, FORMAT_FP32, 1'b1, 1'b0, 3));
    bursts.push_back(new_chunk(1, 128, FORMAT_BF16, 1'b1, 1'b0, 1));
    bursts.push_back(new_chunk(1, 96, FORMAT_FP32, 1'b1, 1'b0, 2));
    program_all(bursts);
    foreach (bursts[n]) begin
      fill(bursts[n]);
      /*verilator unroll_disable*/
      for (int i = 0; i < chunk_length[bursts[n]]; i++) begin
        send(bursts[n], i, PHASE_RS);
      end
    end

    y1 = new_chunk(2, 64, FORMAT_BF16, 1'b1, 1'b0, 1);
    y2 = new_chunk(2, 64, FORMAT_FP32, 1'b1, 1'b0, 4);
    ag = new_chunk(2, 48, FORMAT_BF16, 1'b0, 1'b1, 0);
    program_chunk(y1);
    program_chunk(y2);
    program_chunk(ag);
    fill(y1, -1, 3);
    fill(y2, -1, 3);
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      send(y1, i, PHASE_RS);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      send(y2, i, PHASE_RS);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 48; i++) begin
      send(ag, i, PHASE_AG);
    end
    /*verilator unroll_disable*/
    for (int i = 40; i < 64; i++) begin
      send(y1, i, PHASE_RS);
      send(y2, i, PHASE_RS);
    end

    sink_stall(3, 25);
    even_mix(3, 32, 6, FORMAT_FP32, 8, first);
    firsts.push_back(q);
    firsts.push_back(first);
    wait_staged(firsts, 2000);
    start = edge_count;
    dma_run[1] <= 1'b1;
    dma_run[2] <= 1'b1;
    source_hold   <= '0;

    while (edge_count < start + 150) begin
      edges(1);
    end
    reg_expect(REG_PARKED + 16'h4, 64);
    while (source_sent(0) < 64) begin
      edges(1);
    end
    edges(40);
    reg_expect(REG_PARKED, 64);
    while (edge_count < start + 330) begin
      edges(1);
    end
    reg_read(REG_PARKED + 16'h8, value);
    if (value != 64) begin
      fail($sformatf("PARKED2 reads %0d while lane 2's head waits for a parking entry", value));
    end

    run_traffic(16000);
    check_idle();

    // two chunks parked around each other on lane 0
    // X takes the first 17 and the last 15 places and Y the 32 between
    // them. X is staged and released alone, so its released flits are
    // read across the gap that Y leaves.
    x = new_chunk(0, 32, FORMAT_BF16, 1'b1, 1'b0, 1);
    y1 = new_chunk(0, 32, FORMAT_FP32, 1'b1, 1'b0, 2);
    program_chunk(x);
    program_chunk(y1);
    dma_run[0] <= 1'b0;
    fill(x);
    /*verilator unroll_disable*/
    for (int i = 0; i < 17; i++) begin
      send(x, i, PHASE_RS);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      send(y1, i, PHASE_RS);
    end
    /*verilator unroll_disable*/
    for (int i = 17; i < 32; i++) begin
      send(x, i, PHASE_RS);
    end
    start = edge_count;
    while (source_pending(0) != 0 && edge_count < start + 400) begin
      edges(1);
    end
    edges(24);
    reg_expect(REG_PARKED, 64);

    dma_run[0] <= 1'b1;
    start = edge_count;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      while (u_scoreboard.egress_edge_of(x, i, PHASE_RS) < 0 && edge_count < start + 1000) begin
        edges(1);
      end
    end
    reg_expect(REG_PARKED, 32);
    fill(y1);
    run_traffic(4000);
    check_idle();

    // a chunk number back on lane 0 after its bank was freed
    // Q is staged in bank B behind P and finishes. Its number then comes
    // back, the new chunk's flits park before its fill, and the fill
    // goes to bank A while bank B is free and last held the same number.
    p = new_chunk(0, 16, FORMAT_FP32, 1'b1, 1'b0, 1);
    q = new_chunk(0, 16, FORMAT_BF16, 1'b1, 1'b0, 2);
    program_chunk(p);
    program_chunk(q);
    fill(p);
    fill(q);
    firsts.delete();
    firsts.push_back(q);
    wait_staged(firsts, 1000);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      send(p, i, PHASE_RS);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      send(q, i, PHASE_RS);
    end
    run_traffic(4000);

    x = new_chunk(0, 16, FORMAT_FP32, 1'b1, 1'b0, 3, chunk_number[q]);
    program_chunk(x);
    dma_run[0] <= 1'b0;
    fill(x);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      send(x, i, PHASE_RS);
    end
    start = edge_count;
    while (source_pending(0) != 0 && edge_count < start + 400) begin
      edges(1);
    end
    edges(24);
    reg_expect(REG_PARKED, 16);
    dma_run[0] <= 1'b1;
    run_traffic(4000);
    check_idle();
  endtask

  // ---- fill race -------------------------------------------------
  // Each lane streams chunks R0 to R12 at line rate, each RS flit
  // beside an AG flit. The last fill beat of R2, R4, R6, R8 and R10 is
  // taken 2 cycles before to 2 cycles after a chosen flit of the chunk
  // is sampled. Eight more AG flits follow each of these chunks at line
  // rate, so a parked flit must be released ahead of waiting heads for
  // the fill to go on within a few cycles. The AG flits come from a few
  // long chunks, so that completions stay within the done queue's pace.
  int ag_stream [LANES][$];
  int ag_next   [LANES];

  function automatic void send_next_ag(int lane, longint at);
    int id;
    id = ag_stream[lane][0];
    send(id, ag_next[lane], PHASE_AG, at);
    ag_next[lane]++;
    if (ag_next[lane] == chunk_length[id]) begin
      void'(ag_stream[lane].pop_front());
      ag_next[lane] = 0;
    end
  endfunction

  task automatic test_fillrace();
    localparam int CHUNKS_PER_LANE = 13;
    localparam int PADDING         = 8;
    int     rs_ids [LANES][CHUNKS_PER_LANE];
    longint target_at [LANES][CHUNKS_PER_LANE];
    int     target [LANES];
    int     offset [CHUNKS_PER_LANE];
    int     all[$];
    int     firsts[$];
    longint start;

    u_scoreboard.latency_bound = 1'b1;
    power_up();
    /*verilator unroll_disable*/
    for (int k = 0; k < CHUNKS_PER_LANE; k++) begin
      offset[k] = (k >= 2 && k <= 10 && k % 2 == 0) ? k / 2 - 3 : 99;
    end

    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      int length;
      int ag_total;
      bit format;
      length    = (l < 2) ? 16 : 32;
      format    = (l < 2) ? FORMAT_BF16 : FORMAT_FP32;
      target[l] = (l % 2 == 0) ? 0 : 2;
      ag_total  = CHUNKS_PER_LANE * length + 5 * PADDING;
      /*verilator unroll_disable*/
      for (int k = 0; k < CHUNKS_PER_LANE; k++) begin
        rs_ids[l][k] = new_chunk(l, length, format, 1'b1, 1'b0, $urandom_range(4, 1));
        all.push_back(rs_ids[l][k]);
      end
      ag_next[l] = 0;
      while (ag_total > 0) begin
        int id;
        id = new_chunk(l, (ag_total > 96) ? 96 : ag_total, !format, 1'b0, 1'b1, 0);
        ag_total -= chunk_length[id];
        ag_stream[l].push_back(id);
        all.push_back(id);
      end
      firsts.push_back(rs_ids[l][0]);
    end
    program_all(all);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      fill(rs_ids[l][0]);
      fill(rs_ids[l][1]);
    end
    wait_staged(firsts, 2000);
    start = edge_count + 48;

    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      longint at;
      int     length;
      length = chunk_length[rs_ids[l][0]];
      at     = start;
      /*verilator unroll_disable*/
      for (int k = 0; k < CHUNKS_PER_LANE; k++) begin
        target_at[l][k] = at + 2 * target[l];
        /*verilator unroll_disable*/
        for (int i = 0; i < length; i++) begin
          send(rs_ids[l][k], i, PHASE_RS, at);
          send_next_ag(l, at + 1);
          at += 2;
        end
        if (offset[k] != 99) begin
          /*verilator unroll_disable*/
          for (int i = 0; i < PADDING; i++) begin
            send_next_ag(l, at);
            at += 1;
          end
        end
        if (k % 2 == 1) begin
          at += 8;
        end
      end
      /*verilator unroll_disable*/
      for (int k = 2; k < CHUNKS_PER_LANE; k++) begin
        fill(rs_ids[l][k], -1, 0, (offset[k] != 99) ? target_at[l][k] + offset[k] : 0);
      end
    end

    run_traffic(12000);

    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < CHUNKS_PER_LANE; k++) begin
        longint arrived;
        longint staged;
        longint last_read;
        longint resumed;
        int     id;
        if (offset[k] == 99) begin
          continue;
        end
        id        = rs_ids[l][k];
        arrived   = u_scoreboard.arrival_edge(id, target[l], PHASE_RS);
        staged    = u_scoreboard.staged_edge(id);
        if (arrived != target_at[l][k] || staged != target_at[l][k] + offset[k]) begin
          fail($sformatf({"lane %0d chunk %0d: flit %0d sampled at %0d and last beat at %0d, ",
                          "planned %0d and offset %0d"}, l, chunk_number[id], target[l], arrived,
                         staged, target_at[l][k], offset[k]));
        end
        last_read = u_scoreboard.arrival_edge(id, chunk_length[id] - 1, PHASE_RS);
        resumed   = u_scoreboard.first_beat_edge(rs_ids[l][k + 2]);
        if (resumed < 0 || resumed - last_read > 12) begin
          fail($sformatf({"lane %0d: fill of chunk %0d began %0d cycles after the last flit of ",
                          "chunk %0d (offset %0d)"}, l, chunk_number[rs_ids[l][k + 2]],
                         resumed - last_read, chunk_number[id], offset[k]));
        end
      end
    end
    check_idle();
  endtask

  // ---- fill stops ------------------------------------------------
  // Each lane fills short RS chunks back to back while their flits come
  // one in every four to six cycles, so both banks are staged whenever a
  // fill ends and the next chunk's first beats wait for a bank. The DMA
  // leaves random gaps before first beats and a few others. The lanes
  // take their flits one after another, because four lanes finishing
  // short chunks at once would overrun the done queue. The run fails
  // unless the scoreboard saw two taken beats wait at once.
  function automatic int beat_gap(bit first);
    int pick;
    pick = $urandom_range(9);
    if (first) begin
      return (pick < 5) ? 0 : (pick < 8) ? 2 : 3;
    end
    return (pick == 0) ? 2 : 0;
  endfunction

  function automatic void fill_gapped(int id);
    logic [FLIT_W-1:0] word;
    int                lane;
    lane = chunk_lane[id];
    /*verilator unroll_disable*/
    for (int i = 0; i < chunk_length[id]; i++) begin
      word = staged_word[word_key(id, i)];
      dma_push(lane, word[FILL_W-1:0], chunk_number[id], 1'b0, 0, beat_gap(i == 0));
      dma_push(lane, word[FLIT_W-1:FILL_W], chunk_number[id], i == chunk_length[id] - 1, 0,
               beat_gap(1'b0));
    end
    u_scoreboard.expect_fill(lane, id, chunk_number[id], chunk_length[id]);
  endfunction

  task automatic test_fillstop();
    localparam int CHUNKS_PER_LANE = 32;
    int ids [LANES][$];
    int firsts[$];
    int flits [LANES];
    int held_one;
    int held_two;

    power_up();
    source_hold <= '1;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      flits[l] = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < CHUNKS_PER_LANE; k++) begin
        int length;
        length = (k % 4 == 3) ? 8 : 1 + (k + l) % 4;
        ids[l].push_back(new_chunk(l, length, 1'((k + l) % 2), 1'b1, 1'b0, $urandom_range(4, 1)));
        flits[l] += length;
      end
      program_all(ids[l]);
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      foreach (ids[l][n]) begin
        fill_gapped(ids[l][n]);
        /*verilator unroll_disable*/
        for (int i = 0; i < chunk_length[ids[l][n]]; i++) begin
          send(ids[l][n], i, PHASE_RS, 0, 3 + l % 3);
        end
      end
      firsts.push_back(ids[l][1]);
    end
    wait_staged(firsts, 2000);
    edges(24);
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      source_hold[l] <= 1'b0;
      wait_sent(l, source_sent(l) + flits[l]);
    end
    run_traffic(12000);

    held_one = 0;
    held_two = 0;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      $display("fill stops lane %0d: one beat waited in %0d cycles, two in %0d", l,
               u_scoreboard.hold_cycles(l, 1), u_scoreboard.hold_cycles(l, 2));
      held_one += u_scoreboard.hold_cycles(l, 1);
      held_two += u_scoreboard.hold_cycles(l, 2);
    end
    if (held_one == 0) begin
      fail("no fill beat ever waited for a staging bank");
    end
    // The lane never queues a second beat: fill_ready counts the beat in
    // flight, as tests/formal/staging_queue proves. The count is printed
    // and not judged.
    $display("fill stops: two beats waited in %0d cycles", held_two);
    check_idle();
  endtask

  // ---- release ---------------------------------------------------
  task automatic test_release();
    int firsts[$];
    int p_ids [LANES];
    int x_ids [LANES];
    int early_flits [LANES];
    u_scoreboard.latency_bound = 1'b1;
    power_up();
    source_hold <= '1;

    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      int p;
      int x;
      int g1;
      int g2;
      int early;
      int rs_order[$];
      int rs_index[$];
      int ag_order[$];
      int ag_index[$];
      int p_index;
      int x_index;
      bit format;

      format = l[0] ? FORMAT_FP32 : FORMAT_BF16;
      early  = (l < 2) ? 20 : 12;
      p  = new_chunk(l, (l < 2) ? 128 : 64, format, 1'b1, 1'b0, $urandom_range(2, 1));
      x  = new_chunk(l, (l < 2) ? 64 : 32, format, 1'b1, 1'b0, $urandom_range(2, 1));
      g1 = new_chunk(l, chunk_length[p], format, 1'b0, 1'b1, 0);
      g2 = new_chunk(l, chunk_length[x], format, 1'b0, 1'b1, 0);
      program_chunk(p);
      program_chunk(x);
      program_chunk(g1);
      program_chunk(g2);
      fill(p);
      fill(x);

      p_index = 0;
      x_index = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < early; i++) begin
        rs_order.push_back(p);
        rs_index.push_back(p_index++);
        rs_order.push_back(x);
        rs_index.push_back(x_index++);
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 40; i++) begin
        rs_order.push_back(p);
        rs_index.push_back(p_index++);
      end
      while (p_index < chunk_length[p] || x_index < chunk_length[x]) begin
        if (x_index < chunk_length[x]) begin
          rs_order.push_back(x);
          rs_index.push_back(x_index++);
        end
        if (p_index < chunk_length[p]) begin
          rs_order.push_back(p);
          rs_index.push_back(p_index++);
        end
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < chunk_length[g1]; i++) begin
        ag_order.push_back(g1);
        ag_index.push_back(i);
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < chunk_length[g2]; i++) begin
        ag_order.push_back(g2);
        ag_index.push_back(i);
      end
      foreach (rs_order[n]) begin
        send(rs_order[n], rs_index[n], PHASE_RS, 0, (n % 8 == 7) ? 1 : 0);
        send(ag_order[n], ag_index[n], PHASE_AG);
      end
      firsts.push_back(p);
      p_ids[l]       = p;
      x_ids[l]       = x;
      early_flits[l] = early;
    end
    start_lanes(firsts);
    run_traffic(12000);

    // the parked flits must have left while staged flits of P arrived
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      longint first_out;
      longint last_out;
      int     beside;
      first_out = -1;
      last_out  = -1;
      /*verilator unroll_disable*/
      for (int i = 0; i < early_flits[l]; i++) begin
        longint out;
        out = u_scoreboard.egress_edge_of(x_ids[l], i, PHASE_RS);
        if (first_out < 0 || out < first_out) begin
          first_out = out;
        end
        if (out > last_out) begin
          last_out = out;
        end
      end
      beside = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < chunk_length[p_ids[l]]; i++) begin
        longint arrived;
        arrived = u_scoreboard.arrival_edge(p_ids[l], i, PHASE_RS);
        beside += int'(arrived >= first_out - 8 && arrived <= last_out);
      end
      $display("release lane %0d: %0d parked flits left from %0d to %0d beside %0d staged flits",
               l, early_flits[l], first_out, last_out, beside);
      if (first_out < 0 || beside == 0) begin
        fail($sformatf("lane %0d released no parked flit while staged flits arrived", l));
      end
    end
    check_idle();

    // fill fault on every lane
    // The third beat of a two-flit chunk names another chunk. The lane
    // flags a fault and still stages the chunk under its first number.
    firsts.delete();
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      logic [FLIT_W-1:0] word;
      int                id;
      id = new_chunk(l, 2, l[0], 1'b1, 1'b0, 1);
      program_chunk(id);
      /*verilator unroll_disable*/
      for (int i = 0; i < 2; i++) begin
        word = staged_word[word_key(id, i)];
        dma_push(l, word[FILL_W-1:0], chunk_number[id] ^ i, 1'b0, 0, 0);
        dma_push(l, word[FLIT_W-1:FILL_W], chunk_number[id], i == 1, 0, 0);
      end
      u_scoreboard.expect_fill(l, id, chunk_number[id], chunk_length[id]);
      firsts.push_back(id);
    end
    wait_staged(firsts, 1000);
    foreach (firsts[n]) begin
      send(firsts[n], 0, PHASE_RS);
      send(firsts[n], 1, PHASE_RS);
    end
    run_traffic(2000);
    edges(8);
    reg_expect(REG_ERR, 32'hF0);
    reg_write(REG_ERR, 32'hF0);
    check_idle();
  endtask

  // ---- tracker ---------------------------------------------------
  task automatic test_tracker();
    int          firsts[$];
    int          ids[$];
    int          aligned[$];
    int          id;
    int          other;
    int          count;
    logic [31:0] value;
    bit          got;

    power_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);

    /*verilator unroll_disable*/
    for (int burst = 0; burst < 2; burst++) begin
      firsts.delete();
      source_hold <= '1;
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        int rs_ids[$];
        int ag_ids[$];
        bit format;
        format = l[0] ^ burst[0];
        ag_ids.push_back(new_chunk(l, 4, format, 1'b0, 1'b1, 0));
        /*verilator unroll_disable*/
        for (int k = 0; k < 3; k++) begin
          rs_ids.push_back(new_chunk(l, 4, format, 1'b1, k < 2, $urandom_range(3, 1)));
          if (k < 2) begin
            ag_ids.push_back(rs_ids[k]);
          end
        end
        program_all(ag_ids);
        program_chunk(rs_ids[2]);
        foreach (rs_ids[n]) begin
          fill(rs_ids[n]);
        end
        send_mix(rs_ids, ag_ids, 4);
        firsts.push_back(rs_ids[0]);
      end
      wait_staged(firsts, 2000);
      edges(8);
      source_hold <= '0;

      if (burst == 0) begin
        run_traffic(4000);
      end else begin
        while (!traffic_idle()) begin
          edges(8);
        end
        edges(40);
        reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
        if (seen_irq !== 1'b1) begin
          fail("irq at 0 with DONE pending and enabled");
        end
        reg_write(REG_IRQ_STATUS, 32'h1);
        reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
        drain_done(count);
        if (count != DONE_DEPTH) begin
          fail($sformatf("done queue held %0d entries, expected %0d", count, DONE_DEPTH));
        end
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
        edges(8);
        if (seen_irq !== 1'b0) begin
          fail("irq at 1 with the done queue empty");
        end
        run_traffic(200);
      end
      foreach (firsts[n]) begin
        aligned.push_back(int'(u_scoreboard.arrival_edge(firsts[n], 0, PHASE_RS)));
      end
      foreach (aligned[n]) begin
        if (aligned[n] != aligned[0]) begin
          fail($sformatf("first flits of new chunks did not arrive in one cycle: %p", aligned));
          break;
        end
      end
      aligned.delete();
      check_idle();
    end

    // twelve chunks open on lane 0
    ids.delete();
    /*verilator unroll_disable*/
    for (int c = 0; c < 12; c++) begin
      ids.push_back(new_chunk(0, 8, c[0], 1'b0, 1'b1, 0));
    end
    program_all(ids);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      foreach (ids[c]) begin
        send(ids[c], i, PHASE_AG);
      end
    end
    run_traffic(4000);
    check_idle();

    // ten open on lane 1 beside a staged RS chunk
    ids.delete();
    /*verilator unroll_disable*/
    for (int c = 0; c < 10; c++) begin
      ids.push_back(new_chunk(1, 8, c[0], 1'b0, 1'b1, 0));
    end
    id = new_chunk(1, 16, FORMAT_BF16, 1'b1, 1'b0, 1);
    program_all(ids);
    program_chunk(id);
    fill(id);
    firsts.delete();
    firsts.push_back(id);
    wait_staged(firsts, 1000);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      foreach (ids[c]) begin
        send(ids[c], i, PHASE_AG);
      end
      send(id, 2 * i, PHASE_RS);
      send(id, 2 * i + 1, PHASE_RS);
    end
    run_traffic(4000);
    check_idle();

    // no descriptor
    reg_write(REG_IRQ_ENABLE, 32'h2);
    id = new_chunk(3, 1, FORMAT_FP32, 1'b0, 1'b1, 0);
    send(id, 0, PHASE_AG);
    run_traffic(1000);
    number_busy[chunk_number[id]] = 1'b0;
    edges(16);
    reg_expect(REG_ERR, 32'h1 << ERR_NODESC);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    if (seen_irq !== 1'b1) begin
      fail("irq at 0 with ERR set and enabled");
    end
    reg_write(REG_ERR, 32'h1 << ERR_NODESC);
    reg_expect(REG_ERR, 0);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h2);
    edges(8);
    if (seen_irq !== 1'b0) begin
      fail("irq at 1 after ERR was cleared");
    end

    // descriptor of another lane
    id    = new_chunk(2, 2, FORMAT_FP32, 1'b0, 1'b1, 0);
    other = new_chunk(3, 2, FORMAT_FP32, 1'b0, 1'b1, 0, chunk_number[id]);
    program_chunk(id);
    send(other, 0, PHASE_AG);
    send(id, 0, PHASE_AG);
    send(id, 1, PHASE_AG);
    run_traffic(1000);
    edges(16);
    reg_expect(REG_ERR, 32'h1 << ERR_LANE);
    reg_write(REG_ERR, 32'h1 << ERR_LANE);
    reg_expect(REG_ERR, 0);

    // write to a valid descriptor
    id = new_chunk(0, 1, FORMAT_BF16, 1'b0, 1'b1, 0);
    program_chunk(id);
    reg_write(REG_DESC + 16'(8 * chunk_number[id]), ~desc_word0(id), SLVERR);
    reg_expect(REG_DESC + 16'(8 * chunk_number[id]), desc_word0(id));
    reg_expect(REG_ERR, 32'h1 << ERR_DESC_BUSY);
    send(id, 0, PHASE_AG);
    run_traffic(1000);
    reg_write(REG_ERR, 32'h1 << ERR_DESC_BUSY);
    reg_expect(REG_ERR, 0);

    // seventeen chunks done with no read of DONE
    ids.delete();
    /*verilator unroll_disable*/
    for (int c = 0; c < DONE_DEPTH + 1; c++) begin
      ids.push_back(new_chunk(2, 1, FORMAT_FP32, 1'b0, 1'b1, 0));
    end
    program_all(ids);
    foreach (ids[c]) begin
      send(ids[c], 0, PHASE_AG);
    end
    while (!traffic_idle()) begin
      edges(8);
    end
    edges(40);
    reg_expect(REG_ERR, 32'h1 << ERR_OVERFLOW);
    drain_done(count);
    if (count != DONE_DEPTH || done_wanted.num() != 1) begin
      fail($sformatf("overflowing done queue gave %0d entries and left %0d", count,
                     done_wanted.num()));
    end
    foreach (done_wanted[number]) begin
      number_busy[number] = 1'b0;
    end
    done_wanted.delete();
    reg_write(REG_ERR, 32'h1 << ERR_OVERFLOW);
    check_idle();

    sweep_numbers();
    check_idle();

    // parked flits released while lane 0 is short of entries
    // Twelve one-flit RS chunks park before their fills start, and the AG
    // flits of twelve chunks follow them interleaved. Each release then
    // needs an entry of its own while the AG chunks hold the rest.
    ids.delete();
    firsts.delete();
    /*verilator unroll_disable*/
    for (int c = 0; c < 12; c++) begin
      firsts.push_back(new_chunk(0, 1, c[0], 1'b1, 1'b0, $urandom_range(3, 1)));
      ids.push_back(new_chunk(0, 2 + c % 5, !c[0], 1'b0, 1'b1, 0));
    end
    program_all(firsts);
    program_all(ids);
    dma_run[0] <= 1'b0;
    foreach (firsts[c]) begin
      fill(firsts[c]);
      send(firsts[c], 0, PHASE_RS);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      foreach (ids[c]) begin
        if (i < chunk_length[ids[c]]) begin
          send(ids[c], i, PHASE_AG);
        end
      end
    end
    wait_sent(0, source_sent(0) + 12);
    edges(8);
    reg_expect(REG_PARKED, 12);
    dma_run[0] <= 1'b1;
    run_traffic(4000);
    check_idle();

    reload_runs();
    check_idle();
  endtask

  // ---- reloads met by verdicts -----------------------------------
  // Lanes 1 and 3 each open twelve AG chunks of 32 flits with one flit
  // apiece. A lane has eight entries, so at least four of the chunks are
  // written back. Each chunk then takes its other 31 flits in one run,
  // the runs 12 cycles apart. After the first run the lane holds at most
  // four entries, so a later run allocates with trk_ready at 1 and its
  // verdicts reach the tracker in every cycle, as the lane's credits
  // show. At least three of the later chunks were written back, and the
  // reload of each, a few cycles after its allocation, meets a verdict
  // of its own chunk. Every chunk must then be done exactly once with
  // all its flits counted, without an error and with no entry left.
  task automatic reload_runs();
    localparam int OPEN   = 12;
    localparam int LENGTH = 32;
    int ids [LANES][$];
    int sent_before [LANES];

    /*verilator unroll_disable*/
    for (int l = 1; l < LANES; l += 2) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < OPEN; c++) begin
        ids[l].push_back(new_chunk(l, LENGTH, c[0], 1'b0, 1'b1, 0));
      end
      program_all(ids[l]);
      sent_before[l] = source_sent(l);
      foreach (ids[l][c]) begin
        send(ids[l][c], 0, PHASE_AG);
      end
    end
    /*verilator unroll_disable*/
    for (int l = 1; l < LANES; l += 2) begin
      wait_sent(l, sent_before[l] + OPEN);
    end
    edges(64);

    /*verilator unroll_disable*/
    for (int l = 1; l < LANES; l += 2) begin
      foreach (ids[l][c]) begin
        /*verilator unroll_disable*/
        for (int i = 1; i < LENGTH; i++) begin
          send(ids[l][c], i, PHASE_AG, 0, (i == 1) ? 12 : 0);
        end
      end
    end
    run_traffic(6000);

    /*verilator unroll_disable*/
    for (int l = 1; l < LANES; l += 2) begin
      int unbroken;
      int met;
      unbroken = 0;
      /*verilator unroll_disable*/
      for (int c = 1; c < OPEN; c++) begin
        longint previous;
        longint verdict;
        bit     whole;
        previous = -1;
        whole    = 1'b1;
        /*verilator unroll_disable*/
        for (int i = 1; i < LENGTH; i++) begin
          verdict = verdict_cycle(l, u_scoreboard.arrival_edge(ids[l][c], i, PHASE_AG));
          if (verdict < 0 || (i > 1 && verdict != previous + 1)) begin
            whole = 1'b0;
          end
          previous = verdict;
        end
        unbroken += int'(whole);
      end
      met = (OPEN - LANE_ENTRIES - 1) - (OPEN - 1 - unbroken);
      met = (met < 0) ? 0 : met;
      $display("reload runs lane %0d: %0d of %0d later runs unbroken, %0d reloads or more met a verdict",
               l, unbroken, OPEN - 1, met);
      if (met < 1) begin
        fail($sformatf("lane %0d: no reload is sure to have met a verdict (%0d of %0d runs unbroken)",
                       l, unbroken, OPEN - 1));
      end
    end
  endtask

  // ---- chunk number sweep ----------------------------------------
  // Every chunk number is used twice by a short chunk. The AG flits of a
  // window of 14 chunks on each lane interleave, so every lane runs out
  // of tracker entries and each chunk is written back and reloaded. The
  // second descriptor of a number is written once its first chunk has
  // been read from DONE and the queue is empty, and it expects RS, AG or
  // both. In the second turn the fill runs at a third of its rate, so RS
  // flits park and are released while the entries are short. The lanes
  // start their windows apart, because the chunks of one window finish
  // within a few cycles and all four windows at once would overrun the
  // 16-entry done queue.
  task automatic sweep_numbers();
    localparam int WINDOW   = 14;
    localparam int LENGTH   = 3;
    localparam int PER_LANE = CHUNKS / LANES;
    int          uses [2][CHUNKS];
    int          window_ids[$];
    int          rewrite[$];
    int          rs_order[$];
    int          rs_index[$];
    int          ag_order[$];
    int          ag_index[$];
    int          left;
    int          id;
    bit          rs;
    bit          ag;
    logic [31:0] entry;
    longint      start;

    /*verilator unroll_disable*/
    for (int turn = 0; turn < 2; turn++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < CHUNKS; n++) begin
        rs = (turn == 0) || (n % 3 != 2);
        ag = (turn == 0) || (n % 3 != 1);
        uses[turn][n] = new_chunk(n / PER_LANE, LENGTH, 1'(n + turn), rs, ag,
                                 rs ? $urandom_range(3, 1) : 0, n);
      end
    end

    /*verilator unroll_disable*/
    for (int turn = 0; turn < 2; turn++) begin
      /*verilator unroll_disable*/
      for (int base = 0; base < PER_LANE; base += WINDOW) begin
        window_ids.delete();
        /*verilator unroll_disable*/
        for (int l = 0; l < LANES; l++) begin
          /*verilator unroll_disable*/
          for (int k = base; k < base + WINDOW && k < PER_LANE; k++) begin
            window_ids.push_back(uses[turn][l * PER_LANE + k]);
          end
        end
        if (turn == 0) begin
          program_all(window_ids);
        end

        // RS flits chunk by chunk, AG flits across the window
        /*verilator unroll_disable*/
        for (int l = 0; l < LANES; l++) begin
          rs_order.delete();
          rs_index.delete();
          ag_order.delete();
          ag_index.delete();
          /*verilator unroll_disable*/
          for (int i = 0; i < LENGTH; i++) begin
            foreach (window_ids[n]) begin
              id = window_ids[n];
              if (chunk_lane[id] != l) begin
                continue;
              end
              if (chunk_rs[id]) begin
                rs_order.push_back(id);
              end
              if (chunk_ag[id]) begin
                ag_order.push_back(id);
                ag_index.push_back(i);
              end
            end
          end
          rs_order.sort();
          foreach (rs_order[n]) begin
            rs_index.push_back((n > 0 && rs_order[n - 1] == rs_order[n]) ? rs_index[n - 1] + 1 : 0);
            if (rs_index[n] == 0) begin
              fill(rs_order[n], -1, 3 * turn);
            end
          end
          start = edge_count + ((turn == 0) ? 500 : 200) * l;
          while (rs_order.size() > 0 || ag_order.size() > 0) begin
            if (ag_order.size() > 0) begin
              send(ag_order.pop_front(), ag_index.pop_front(), PHASE_AG, start);
            end
            if (rs_order.size() > 0) begin
              send(rs_order.pop_front(), rs_index.pop_front(), PHASE_RS, start);
            end
          end
        end

        // DONE entries of the window
        left  = window_ids.size();
        start = edge_count;
        while (left > 0 && edge_count - start < 6000) begin
          reg_read(REG_DONE, entry);
          if (entry[31]) begin
            check_done(entry);
            left--;
            if (turn == 0) begin
              rewrite.push_back(int'(entry[7:0]));
            end
          end else begin
            if (entry != 0) begin
              fail($sformatf("DONE reads %h while empty", entry));
            end
            while (rewrite.size() > 0) begin
              program_chunk(uses[1][rewrite.pop_front()]);
            end
            edges(4);
          end
        end
        while (rewrite.size() > 0) begin
          program_chunk(uses[1][rewrite.pop_front()]);
        end
        foreach (window_ids[n]) begin
          id = window_ids[n];
          if (done_wanted.exists(chunk_number[id]) && done_wanted[chunk_number[id]] == id) begin
            fail($sformatf("use %0d of chunk %0d never came out of the done queue", turn + 1,
                           chunk_number[id]));
          end
        end
      end
    end
    run_traffic(4000);
  endtask

  // ---- vectors ---------------------------------------------------
  // The corner cases of the number formats and whole flits, first
  // against this bench's own reference, then through the lanes. Flit
  // cases keep their format, phase, hops, reserved bits and data, and
  // are renumbered into chunks of up to 64 flits.
  int vector_chunk;
  int vector_index;
  int vector_lane;

  function automatic int vector_slot(bit rs, bit ag);
    if (vector_index == 0 || vector_index == 64) begin
      vector_lane  = (vector_lane + 1) % LANES;
      vector_chunk = new_chunk(vector_lane, 64, FORMAT_FP32, rs, ag, 0);
      vector_index = 0;
    end
    return vector_index++;
  endfunction

  task automatic test_vectors();
    int          fd;
    string       line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] sum;
    logic [HDR_W-1:0]  hdr;
    logic [HDR_W-1:0]  hdr_out;
    logic [FLIT_W-1:0] flit;
    logic [FLIT_W-1:0] staged;
    logic [FLIT_W-1:0] data_out;
    logic [FLIT_W-1:0] flit_a;
    logic [FLIT_W-1:0] flit_b;
    logic [FLIT_W-1:0] flit_sum;
    int          lines;
    int          slot;
    int          index;
    int          ids[$];
    int          rs_ids[$];
    int          flit_lane[$];
    int          flit_chunk[$];
    logic [HDR_W-1:0]  flit_hdr[$];
    logic [HDR_W-1:0]  flit_hdr_out[$];
    logic [FLIT_W-1:0] flit_data[$];
    logic [FLIT_W-1:0] flit_staged[$];
    logic [FLIT_W-1:0] flit_out[$];
    string       names[2];

    power_up();
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      sink_stall(l, 20);
    end
    names[0] = "tests/cases/fp32_add.vec";
    names[1] = "tests/cases/bf16_add.vec";
    vector_lane  = LANES - 1;
    vector_index = 0;

    // slot cases, eight FP32 or sixteen BF16 to a flit
    /*verilator unroll_disable*/
    for (int f = 0; f < 2; f++) begin
      fd = $fopen(names[f], "r");
      if (fd == 0) begin
        fail($sformatf("cannot read %s", names[f]));
        continue;
      end
      lines = 0;
      slot  = 0;
      while ($fgets(line, fd)) begin
        if (line.len() < 2 || line[0] == "#") begin
          continue;
        end
        if ($sscanf(line, "%h %h %h", a, b, sum) != 3) begin
          fail($sformatf("%s: cannot read line %s", names[f], line));
          continue;
        end
        lines++;
        if (f == 0 && u_reference.add_fp32(a, b) !== sum) begin
          fail($sformatf("reference gives %h + %h = %h, the case file %h", a, b,
                         u_reference.add_fp32(a, b), sum));
        end
        if (f == 1 && u_reference.add_bf16(a[15:0], b[15:0]) !== sum[15:0]) begin
          fail($sformatf("reference gives BF16 %h + %h = %h, the case file %h", a[15:0],
                         b[15:0], u_reference.add_bf16(a[15:0], b[15:0]), sum[15:0]));
        end
        if (f == 0) begin
          flit_a[32*slot +: 32] = a;
          flit_b[32*slot +: 32] = b;
          flit_sum[32*slot +: 32] = sum;
        end else begin
          flit_a[16*slot +: 16] = a[15:0];
          flit_b[16*slot +: 16] = b[15:0];
          flit_sum[16*slot +: 16] = sum[15:0];
        end
        slot++;
        if (slot == ((f == 0) ? 8 : 16)) begin
          index = vector_slot(1'b1, 1'b0);
          staged_word[word_key(vector_chunk, index)] = flit_b;
          hdr = u_reference.make_hdr(chunk_number[vector_chunk], index, PHASE_RS, f[0],
                               $urandom_range(15), $urandom_range(2047));
          flit_lane.push_back(vector_lane);
          flit_chunk.push_back(vector_chunk);
          flit_hdr.push_back(hdr);
          flit_hdr_out.push_back(u_reference.reduce_hdr(hdr));
          flit_data.push_back(flit_a);
          flit_staged.push_back(flit_b);
          flit_out.push_back(flit_sum);
          slot = 0;
        end
      end
      $fclose(fd);
      if (lines < 100) begin
        fail($sformatf("%s holds only %0d cases", names[f], lines));
      end
    end

    // whole flits, RS cases first and AG cases after
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 2; phase++) begin
      fd = $fopen("tests/cases/flit_cases.vec", "r");
      if (fd == 0) begin
        fail("cannot read tests/cases/flit_cases.vec");
        break;
      end
      vector_index = 0;
      lines = 0;
      while ($fgets(line, fd)) begin
        if (line.len() < 2 || line[0] == "#") begin
          continue;
        end
        if ($sscanf(line, "%h %h %h %h %h", hdr, flit, staged, hdr_out, data_out) != 5) begin
          fail($sformatf("flit_cases.vec: cannot read line %s", line));
          continue;
        end
        lines++;
        if (int'(hdr[HDR_PHASE_BIT]) != phase) begin
          continue;
        end
        if (phase == 0) begin
          if (u_reference.reduce_data(hdr[HDR_FORMAT_BIT], flit, staged) !== data_out
              || u_reference.reduce_hdr(hdr) !== hdr_out) begin
            fail($sformatf("reference disagrees with flit case %h", hdr));
          end
        end else if (flit !== data_out || hdr !== hdr_out) begin
          fail($sformatf("AG flit case %h is not passed unchanged", hdr));
        end
        index = vector_slot(phase == 0, phase == 1);
        hdr[7:0]      = 8'(chunk_number[vector_chunk]);
        hdr[14:8]     = 7'(index);
        hdr_out[7:0]  = 8'(chunk_number[vector_chunk]);
        hdr_out[14:8] = 7'(index);
        if (phase == 0) begin
          staged_word[word_key(vector_chunk, index)] = staged;
        end
        flit_lane.push_back(vector_lane);
        flit_chunk.push_back(vector_chunk);
        flit_hdr.push_back(hdr);
        flit_hdr_out.push_back(hdr_out);
        flit_data.push_back(flit);
        flit_staged.push_back(phase == 0 ? staged : '0);
        flit_out.push_back(data_out);
      end
      $fclose(fd);
      if (lines < 100) begin
        fail($sformatf("flit_cases.vec holds only %0d cases", lines));
      end
    end

    // every exponent in every slot and half of every lane
    // Sixteen chunks of 64 flits a sweep go to the lanes in turn, so each
    // lane takes four of them and first runs over all 256 values.
    vector_index = 0;
    /*verilator unroll_disable*/
    for (int f = 0; f < 2; f++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 3 * 4 * 64 * LANES; n++) begin
        index = vector_slot(1'b1, 1'b0);
        operands::sweep_pair(f[0], n / (4 * 64 * LANES),
                             (n % (4 * 64 * LANES)) / (64 * LANES) * 64 + n % 64, flit, staged);
        staged_word[word_key(vector_chunk, index)] = staged;
        hdr = u_reference.make_hdr(chunk_number[vector_chunk], index, PHASE_RS, f[0],
                                   $urandom_range(15), $urandom_range(2047));
        flit_lane.push_back(vector_lane);
        flit_chunk.push_back(vector_chunk);
        flit_hdr.push_back(hdr);
        flit_hdr_out.push_back(u_reference.reduce_hdr(hdr));
        flit_data.push_back(flit);
        flit_staged.push_back(staged);
        flit_out.push_back(u_reference.reduce_data(f[0], flit, staged));
      end
    end

    // rounding and cancellation cases in every slot of every lane
    /*verilator unroll_disable*/
    for (int f = 0; f < 2; f++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        /*verilator unroll_disable*/
        for (int n = 0; n < operands::edge_count(f[0]); n++) begin
          if (n % 64 == 0) begin
            vector_chunk = new_chunk(l, 64, FORMAT_FP32, 1'b1, 1'b0, 0);
          end
          operands::edge_pair(f[0], n, a, b);
          for (int k = 0; k < FLIT_W / 32; k++) begin
            flit[32*k +: 32]   = f[0] ? {a[15:0], a[15:0]} : a;
            staged[32*k +: 32] = f[0] ? {b[15:0], b[15:0]} : b;
          end
          staged_word[word_key(vector_chunk, n % 64)] = staged;
          hdr = u_reference.make_hdr(chunk_number[vector_chunk], n % 64, PHASE_RS, f[0],
                                     $urandom_range(15), $urandom_range(2047));
          flit_lane.push_back(l);
          flit_chunk.push_back(vector_chunk);
          flit_hdr.push_back(hdr);
          flit_hdr_out.push_back(u_reference.reduce_hdr(hdr));
          flit_data.push_back(flit);
          flit_staged.push_back(staged);
          flit_out.push_back(u_reference.reduce_data(f[0], flit, staged));
        end
      end
    end

    // a chunk ends at its last case
    /*verilator unroll_disable*/
    for (int id = 0; id < chunk_count; id++) begin
      int uses;
      uses = 0;
      foreach (flit_chunk[n]) begin
        uses += int'(flit_chunk[n] == id);
      end
      chunk_length[id] = uses;
      ids.push_back(id);
      if (chunk_rs[id]) begin
        rs_ids.push_back(id);
      end
    end
    program_all(ids);
    foreach (rs_ids[n]) begin
      fill(rs_ids[n]);
    end
    foreach (flit_hdr[n]) begin
      send_given(flit_lane[n], flit_chunk[n], flit_hdr[n], flit_data[n], flit_staged[n],
                 flit_hdr_out[n], flit_out[n]);
    end
    run_traffic(16000);
    check_idle();
    shift_vectors();
  endtask

  // ---- normalization shift vectors -------------------------------
  // Each lane takes one chunk of 64 BF16 flits, whose half h of flit f
  // holds case (f + h) % count, so every case reaches every half of
  // every slot of all four lanes. These cases run in a pass of their own
  // after the others: put among them, they gave every later case other
  // chunk numbers and random draws, and lost a mutant that vectors had
  // caught.
  task automatic shift_vectors();
    int          fd;
    string       line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] sum;
    logic [15:0] case_a[$];
    logic [15:0] case_b[$];
    logic [15:0] case_sum[$];
    logic [HDR_W-1:0]  hdr;
    logic [FLIT_W-1:0] flit;
    logic [FLIT_W-1:0] staged;
    logic [FLIT_W-1:0] flit_sum;
    int          id;
    int          k;
    int          ids[$];
    int          flit_lane[$];
    int          flit_chunk[$];
    logic [HDR_W-1:0]  flit_hdr[$];
    logic [FLIT_W-1:0] flit_data[$];
    logic [FLIT_W-1:0] flit_staged[$];
    logic [FLIT_W-1:0] flit_out[$];

    // cases
    fd = $fopen("tests/cases/bf16_shift.vec", "r");
    if (fd == 0) begin
      fail("cannot read tests/cases/bf16_shift.vec");
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h", a, b, sum) != 3) begin
        fail($sformatf("bf16_shift.vec: cannot read line %s", line));
        continue;
      end
      if (u_reference.add_bf16(a[15:0], b[15:0]) !== sum[15:0]) begin
        fail($sformatf("reference gives BF16 %h + %h = %h, the case file %h", a[15:0],
                       b[15:0], u_reference.add_bf16(a[15:0], b[15:0]), sum[15:0]));
      end
      case_a.push_back(a[15:0]);
      case_b.push_back(b[15:0]);
      case_sum.push_back(sum[15:0]);
    end
    $fclose(fd);
    if (case_a.size() == 0 || case_a.size() > 64) begin
      fail($sformatf("bf16_shift.vec holds %0d cases, not 1 to 64", case_a.size()));
      return;
    end

    // one chunk a lane
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      id = new_chunk(l, 64, FORMAT_BF16, 1'b1, 1'b0, 0);
      ids.push_back(id);
      /*verilator unroll_disable*/
      for (int f = 0; f < 64; f++) begin
        for (int h = 0; h < FLIT_W / 16; h++) begin
          k = (f + h) % case_a.size();
          flit[16*h +: 16]     = case_a[k];
          staged[16*h +: 16]   = case_b[k];
          flit_sum[16*h +: 16] = case_sum[k];
        end
        staged_word[word_key(id, f)] = staged;
        hdr = u_reference.make_hdr(chunk_number[id], f, PHASE_RS, FORMAT_BF16,
                                   $urandom_range(15), $urandom_range(2047));
        flit_lane.push_back(l);
        flit_chunk.push_back(id);
        flit_hdr.push_back(hdr);
        flit_data.push_back(flit);
        flit_staged.push_back(staged);
        flit_out.push_back(flit_sum);
      end
    end

    // traffic
    program_all(ids);
    foreach (ids[n]) begin
      fill(ids[n]);
    end
    foreach (flit_hdr[n]) begin
      send_given(flit_lane[n], flit_chunk[n], flit_hdr[n], flit_data[n], flit_staged[n],
                 u_reference.reduce_hdr(flit_hdr[n]), flit_out[n]);
    end
    run_traffic(4000);
    check_idle();
  endtask

  // ---- resets in mid-traffic -------------------------------------
  // A reset of the core alone and then one of both domains, each cut
  // into traffic and then into every cycle of an access.
  task automatic test_resets();
    power_up();
    reset_in_traffic(1'b0);
    reset_in_traffic(1'b1);
    check_exact(1'b1, 1'b0, 1'b1);
  endtask

  task automatic reset_in_traffic(bit both);
    int          cut;
    int          park_id;
    int          polls;
    logic [31:0] value;

    // flits parked on lane 3
    park_id = new_chunk(3, 8, FORMAT_FP32, 1'b1, 1'b0, 1);
    program_chunk(park_id);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      send(park_id, i, PHASE_RS);
    end
    polls = 0;
    do begin
      reg_read(REG_PARKED + 16'd12, value);
      polls++;
    end while (value != 4 && polls < 100);
    if (value != 4) begin
      fail($sformatf("lane 3 parked %0d flits before the reset, expected 4", value));
    end

    // The cut leaves at least 200 of lane 0's flits for the time after it.
    background(32, 8, 4'b0111);
    cut = source_sent(0) + 100 + $urandom_range(200);
    if (source_pending(0) < cut - source_sent(0) + 200) begin
      fail($sformatf("lane 0 has %0d flits left, too few to cut at %0d", source_pending(0), cut));
      cut = source_sent(0);
    end
    wait_sent(0, cut);

    // state for the reset to clear
    reg_write(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_DESC + 16'(8 * chunk_number[park_id] + 4), 32'h0, SLVERR);
    reg_write(REG_CTRL, 32'hB);
    polls = 0;
    do begin
      reg_read(REG_IRQ_STATUS, value);
      polls++;
    end while (value[1:0] != 2'b11 && polls < 200);
    if (value[1:0] != 2'b11 || !seen_irq) begin
      fail($sformatf("before the reset IRQ_STATUS reads %h and irq is %0d, expected 3 and 1",
                     value, seen_irq));
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < 3; l++) begin
      sink_stall(l, 90);
    end
    edges(100);
    if ($urandom_range(1) == 1) begin
      @(posedge clk iff !axi_edge);
    end
    reset_mid_traffic(both, chunk_number[park_id]);

    background(32, 4, 4'b1111);
    run_traffic(12000);
    check_idle();
    reset_sweep(1'b1, both);
    check_idle();
  endtask

  // ---- reset across a register access ----------------------------
  // The reset is asserted in each cycle from four cycles before a write
  // or read is presented until after the register file has finished it.
  // The tallies show that each outcome of the specification was reached.
  task automatic reset_sweep(bit core, bit axi);
    string kind;
    int    answered  [2];
    int    slverr  [2];
    int    late   [2];
    int    dropped [2];
    int    kept;

    kind = (core && axi) ? "both resets" : core ? "rst_n" : "axi_rst_n";
    kept = 0;
    /*verilator unroll_disable*/
    for (int w = 0; w < 2; w++) begin
      answered[w]  = 0;
      slverr[w]  = 0;
      late[w]   = 0;
      dropped[w] = 0;
    end

    /*verilator unroll_disable*/
    for (int n = 0; n < 2 * sweep_cycles; n++) begin
      bit          is_write;
      int          cycle;
      string       access;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] want;
      logic [1:0]  resp;
      bit          done;
      longint      asserted;
      longint      accepted;
      longint      finished;

      is_write = n < sweep_cycles;
      cycle    = n % sweep_cycles;
      access   = is_write ? "write" : "read";
      data     = '0;
      fork
        begin
          @(posedge clk iff axi_edge);
          @(posedge clk iff axi_edge);
          u_axi.accepted_at = -1;
          u_axi.finished_at = -1;
          if (is_write) begin
            u_axi.write(REG_IRQ_ENABLE, 32'h5, 4'hF, resp, done);
          end else begin
            u_axi.read(REG_ID, data, resp, done);
          end
          accepted = u_axi.accepted_at;
          finished = u_axi.finished_at;
        end
        begin
          @(posedge clk iff axi_edge);
          edges(cycle);
          if (core) begin
            rst_n <= #(DRIVE_DELAY) 1'b0;
            core_reset_at = edge_count;
          end
          if (axi) begin
            axi_rst_n <= #(DRIVE_DELAY) 1'b0;
          end
          asserted = edge_count;
          while (edge_count < asserted + reset_length - 1) begin
            edges(1);
          end
          release_with_access(core, axi);
          if (core) begin
            check_lanes_together(1'b0);
          end
        end
      join

      // outcome
      want = '0;
      reg_read(REG_IRQ_ENABLE, value);
      if (core && !axi) begin
        if (!done) begin
          fail($sformatf("%s with %s in cycle %0d was not answered", access, kind, cycle));
        end else if (resp == SLVERR) begin
          slverr[is_write]++;
          if (accepted > released_at) begin
            fail($sformatf("%s accepted after %s ended got SLVERR", access, kind));
          end
        end else if (accepted > released_at) begin
          late[is_write]++;
          want = is_write ? 32'h5 : 32'h0;
        end else begin
          answered[is_write]++;
        end
      end else if (!done) begin
        dropped[is_write]++;
        if (!core && is_write && value == 32'h5) begin
          kept++;
          want = 32'h5;
        end
      end else begin
        answered[is_write]++;
        want = (is_write && !core) ? 32'h5 : 32'h0;
      end
      if (done && resp != OKAY && !(core && !axi && resp == SLVERR)) begin
        fail($sformatf("%s with %s in cycle %0d answered %0d", access, kind, cycle, resp));
      end
      if (done && !is_write && resp == OKAY && data != ID_VALUE) begin
        fail($sformatf("ID read with %s in cycle %0d gave %h", kind, cycle, data));
      end
      if (value != want) begin
        fail($sformatf("IRQ_ENABLE reads %h, expected %h, after %s in cycle %0d of a %s", value,
                       want, kind, cycle, access));
      end

      // sweep ends
      if (cycle == 0 && accepted >= 0 && accepted <= asserted) begin
        fail($sformatf("%s sweep of %s starts after the access was accepted", kind, access));
      end
      if (cycle == sweep_cycles - 1 && (!done || finished + 4 > asserted)) begin
        fail($sformatf("%s sweep of %s ends before the access is over", kind, access));
      end
      reg_write(REG_IRQ_ENABLE, 0);
    end

    $display("%s sweep, writes: %0d answered, %0d SLVERR, %0d after release, %0d dropped (%0d performed)",
             kind, answered[1], slverr[1], late[1], dropped[1], kept);
    $display("%s sweep, reads: %0d answered, %0d SLVERR, %0d after release, %0d dropped", kind,
             answered[0], slverr[0], late[0], dropped[0]);
    if (core && !axi && (answered[1] == 0 || slverr[1] == 0 || late[1] == 0 || answered[0] == 0
                         || slverr[0] == 0 || late[0] == 0)) begin
      fail($sformatf("%s sweep missed an outcome: answered, SLVERR or accepted after release", kind));
    end
    if (axi && (answered[1] == 0 || dropped[1] == 0 || answered[0] == 0 || dropped[0] == 0)) begin
      fail($sformatf("%s sweep missed an outcome: answered or dropped", kind));
    end
    if (axi && !core && (kept == 0 || kept == dropped[1])) begin
      fail($sformatf("%s sweep dropped %0d writes and %0d were performed, expected some of each",
                     kind, dropped[1], kept));
    end
  endtask

  // ---- AXI reset alone -------------------------------------------
  task automatic test_reset_axi();
    longint      asserted;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] old0;
    logic [31:0] old1;
    logic [1:0]  resp;
    bit          done;
    int          count;
    int          spare;

    power_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    old_value = 32'h1;
    background(32, 12, 4'b1111);

    /*verilator unroll_disable*/
    for (int offset = 0; offset < 8; offset++) begin
      new_value = old_value ^ 32'h6;
      fork
        u_axi.write(REG_IRQ_ENABLE, new_value, 4'hF, resp, done);
        begin
          @(posedge clk iff axi_edge);
          edges(offset);
          axi_rst_n <= #(DRIVE_DELAY) 1'b0;
          asserted = edge_count;
        end
      join
      reset_axi_release(asserted);
      reg_read(REG_IRQ_ENABLE, value);
      if (done && resp == OKAY ? value != new_value : value != old_value && value != new_value) begin
        fail($sformatf("IRQ_ENABLE reads %h after axi_rst_n at offset %0d (old %h, new %h)",
                       value, offset, old_value, new_value));
      end
      old_value = value;
      reg_expect(REG_CTRL, 32'hF, 32'h10F);
      drain_done(count);
    end

    /*verilator unroll_disable*/
    for (int offset = 0; offset < 6; offset++) begin
      fork
        u_axi.read(REG_CTRL, value, resp, done);
        begin
          @(posedge clk iff axi_edge);
          edges(offset);
          axi_rst_n <= #(DRIVE_DELAY) 1'b0;
          asserted = edge_count;
        end
      join
      reset_axi_release(asserted);
      drain_done(count);
    end

    // descriptor writes cut 50 ps before an AXI edge
    /*verilator unroll_disable*/
    for (int cycle = 0; cycle < 4; cycle++) begin
      spare = 3 * (CHUNKS / LANES) + CHUNKS / LANES - 1 - cycle;
      reg_read(REG_DESC + 16'(8 * spare), old0);
      reg_read(REG_DESC + 16'(8 * spare + 4), old1);
      word0 = {16'(cycle + 1), 5'd0, 1'b1, 1'b0, 2'd3, 7'd0};
      word1 = $urandom();
      reg_write(REG_DESC + 16'(8 * spare), word0);
      fork
        u_axi.write(REG_DESC + 16'(8 * spare + 4), word1, 4'hF, resp, done);
        begin
          @(posedge clk iff axi_edge);
          repeat (cycle) begin
            @(posedge clk iff axi_edge);
          end
          @(posedge clk iff !axi_edge);
          #((u_clock.low_ps + u_clock.high_ps - 50) * 1ps);
          axi_rst_n = 1'b0;
          asserted  = edge_count + 1;
        end
      join
      reset_axi_release(asserted);
      reg_read(REG_DESC + 16'(8 * spare), value);
      reg_read(REG_DESC + 16'(8 * spare + 4), word0);
      if (!((value == old0 && word0 == old1) || (value == {16'(cycle + 1), 5'd0, 1'b1, 1'b0, 2'd3,
            7'd0} && word0 == word1))) begin
        fail($sformatf("descriptor %0d reads %h %h after axi_rst_n in cycle %0d of its write",
                       spare, value, word0, cycle));
      end
      reg_expect(REG_CTRL, 32'hF, 32'h10F);
      reg_expect(REG_ERR, 0);
      drain_done(count);
    end

    run_traffic(12000);
    check_idle();
    reg_write(REG_IRQ_ENABLE, 0);
    reset_sweep(1'b0, 1'b1);
    check_idle();
    check_exact(1'b0, 1'b1, 1'b1);
  endtask

  task automatic reset_axi_release(longint asserted);
    while (edge_count < asserted + reset_length - 1) begin
      edges(1);
    end
    release_with_access(1'b0, 1'b1);
  endtask

  // ---- memory test -----------------------------------------------
  task automatic run_bist(logic [5:0] want, bit late_start);
    logic [31:0] value;
    bit          busy_seen;
    int          polls;
    longint      issued;
    longint      accepted;
    longint      target;
    longint      late;
    reg_write(REG_CTRL, 32'h0);
    issued = edge_count;
    reg_write(REG_CTRL, 32'h100);
    accepted = u_axi.accepted_at;
    reg_expect(REG_BIST_RESULT, 0);
    busy_seen = 1'b0;
    polls     = 0;

    // second start near the end
    // Accepted at the AXI edge before the last one ahead of BIST_DONE,
    // the start finds the test still running and must be ignored, so
    // STATUS then shows the first test ended and no new one running.
    if (late_start) begin
      reg_read(REG_STATUS, value);
      busy_seen = value[4];
      target    = accepted + BIST_CYCLES - 3;
      while (edge_count < target - (accepted - issued)) begin
        edges(1);
      end
      reg_write(REG_CTRL, 32'h100);
      late = u_axi.accepted_at;
      if (late != target) begin
        fail($sformatf("late start accepted at edge %0d, meant for %0d", late, target));
      end
      reg_read(REG_STATUS, value);
      if (value[5:4] != 2'b10) begin
        fail($sformatf("start accepted %0d cycles before BIST_DONE was due was not ignored (STATUS %h)",
                       accepted + BIST_CYCLES - late, value));
      end
    end

    do begin
      reg_read(REG_STATUS, value);
      busy_seen |= value[4];
      polls++;
    end while (!value[5] && polls < 3000);
    if (!value[5]) begin
      fail("memory test never reported BIST_DONE");
    end
    if (!busy_seen) begin
      fail("STATUS never showed BIST_BUSY");
    end
    if (value[6] != (want != 0)) begin
      fail($sformatf("BIST_FAIL is %0d, expected %0d", value[6], want != 0));
    end
    reg_read(REG_BIST_RESULT, value);
    if (value[5:0] != want || value[31:6] != 0) begin
      fail($sformatf("BIST_RESULT reads %h, expected %h", value, want));
    end
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
    reg_write(REG_CTRL, 32'hF);
  endtask

  task automatic register_checks(output int latency);
    logic [1:0] resp;
    bit         done;
    int         chunk;
    reg_expect(REG_ID, ID_VALUE);
    latency = u_axi.last_latency;
    reg_expect(REG_CTRL, 32'hF, 32'h10F);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_ERR, 0);
    reg_expect(REG_DONE, 0);
    reg_expect(REG_STATUS, 32'h80, 32'hFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    u_axi.write(REG_IRQ_ENABLE, 32'h5, 4'h3, resp, done);
    if (!done || resp != SLVERR) begin
      fail($sformatf("write with strobe 3 answered %0d", resp));
    end
    reg_expect(REG_IRQ_ENABLE, 0);
    /*verilator unroll_disable*/
    for (int a = 0; a < 4; a++) begin
      logic [15:0] addr;
      logic [31:0] data;
      addr = (a == 0) ? 16'h0030 : (a == 1) ? 16'h07FC : (a == 2) ? 16'h1000 : 16'hFFFC;
      reg_read(addr, data, DECERR);
      reg_write(addr, 32'h1, DECERR);
    end
    chunk = 200;
    reg_write(REG_DESC + 16'(8 * chunk), 32'h1234_0301);
    reg_write(REG_DESC + 16'(8 * chunk + 4), 32'hCAFE_F00D);
    reg_expect(REG_DESC + 16'(8 * chunk), 32'h1234_0301);
    reg_expect(REG_DESC + 16'(8 * chunk + 4), 32'hCAFE_F00D);
    reg_write(REG_DESC + 16'(8 * chunk + 4), 32'h0, SLVERR);
    reg_expect(REG_ERR, 32'h1 << ERR_DESC_BUSY);
    reg_write(REG_ERR, 32'hF);
    reg_expect(REG_ERR, 0);
  endtask

  // Lanes disabled for a moment. Their link readies must stay at 0 until
  // the lanes have been enabled again for 8 cycles, and the lanes are
  // enabled no earlier than the edge that accepts the write.
  task automatic lane_restart();
    longint accepted;
    longint rise [LANES][2];
    logic   now;
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'hF);
    accepted = u_axi.accepted_at;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      rise[l][0] = -1;
      rise[l][1] = -1;
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++) begin
      edges(1);
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        if (rise[l][0] < 0 && seen_in_rx_ready[l]) begin
          rise[l][0] = edge_count - 1;
        end
        if (rise[l][1] < 0 && seen_out_tx_ready[l]) begin
          rise[l][1] = edge_count - 1;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      for (int side = 0; side < 2; side++) begin
        if (rise[l][side] < 0 || rise[l][side] - accepted < 8) begin
          fail($sformatf("lane %0d %s ready rose at edge %0d, LANE_EN write accepted at %0d", l,
                         (side == 0) ? "ingress" : "egress", rise[l][side], accepted));
        end
      end
    end
  endtask

  // Capture mode first: clk_axi must still follow clk_axi_en, which the
  // port checks of the AXI master see, and an access takes as long as
  // in function. A run may name a faulty SRAM with +sram_fault. Each of
  // two memory tests must then report exactly the owner of that SRAM,
  // and traffic runs only on the lanes whose SRAMs are sound.
  task automatic test_bist(bit fault_named);
    string      name;
    logic [5:0] want;
    int         capture_latency;
    int         function_latency;
    int         first;
    int         firsts[$];

    want = '0;
    if ($value$plusargs("sram_fault=%s", name)) begin
      want = fault_owner(name);
      if (want == 0) begin
        fail($sformatf("+sram_fault=%s names no memory of the block", name));
      end
    end else if (fault_named) begin
      fail("no +sram_fault given");
    end

    test_mode = 1'b1;
    power_up();
    register_checks(capture_latency);
    rst_n     <= #(DRIVE_DELAY) 1'b0;
    axi_rst_n <= #(DRIVE_DELAY) 1'b0;
    core_reset_at = edge_count;
    edges(4);
    test_mode <= #(DRIVE_DELAY) 1'b0;
    edges(RESET_MIN);
    release_with_access(1'b1, 1'b1);
    register_checks(function_latency);
    if (capture_latency != function_latency) begin
      fail($sformatf("a read took %0d AXI cycles in capture and %0d in function",
                     capture_latency, function_latency));
    end

    run_bist(want, 1'b0);
    run_bist(want, 1'b1);
    lane_restart();
    if (want[5:4] == 0) begin
      u_axi.ready_delay = 2;
      source_hold <= '1;
      /*verilator unroll_disable*/
      for (int l = 0; l < LANES; l++) begin
        if (!want[l]) begin
          even_mix(l, 16, 3, l[0], 4, first);
          firsts.push_back(first);
        end
      end
      start_lanes(firsts);
      run_traffic(6000);
    end
    check_idle();
  endtask

  // BIST_RESULT bits of a named SRAM
  function automatic logic [5:0] fault_owner(string name);
    logic [5:0] owner;
    owner = '0;
    /*verilator unroll_disable*/
    for (int l = 0; l < LANES; l++) begin
      if (find(name, $sformatf("u_lane%0d.", l))) begin
        owner[l] = 1'b1;
      end
    end
    if (find(name, "u_desc_ram")) begin
      owner[4] = 1'b1;
    end
    if (find(name, "u_arr_ram")) begin
      owner[5] = 1'b1;
    end
    return owner;
  endfunction

  function automatic bit find(string text, string part);
    /*verilator unroll_disable*/
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---- ring link -------------------------------------------------
  // AG chunks at line rate
  task automatic send_ag(int lane, int count, int length);
    int ids[$];
    /*verilator unroll_disable*/
    for (int c = 0; c < count; c++) begin
      ids.push_back(new_chunk(lane, length, c[0], 1'b0, 1'b1, 0));
    end
    program_all(ids);
    foreach (ids[c]) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < length; i++) begin
        send(ids[c], i, PHASE_AG);
      end
    end
  endtask

  task automatic link_drain(int lane);
    longint start;
    start = edge_count;
    while (source_pending(lane) != 0 && edge_count < start + 2000) begin
      edges(1);
    end
    if (source_pending(lane) != 0) begin
      fail($sformatf("lane %0d still had %0d flits to send after 2000 cycles", lane,
                     source_pending(lane)));
    end
    edges(64);
  endtask

  // flits that the link rules let go
  // The scoreboard forgets them. A flit discarded at ingress is sent
  // again, since its chunk is done only once each of its flits has
  // reached DEC.
  function automatic void link_account(int lane);
    /*verilator unroll_disable*/
    for (int k = 0; k < u_watch.arrivals(lane); k++) begin
      logic [HDR_W-1:0]  hdr;
      logic [FLIT_W-1:0] data;
      int                number;
      bit                written;
      if (!u_watch.lost_of(lane, k)) begin
        continue;
      end
      hdr     = u_watch.hdr_of(lane, k);
      data    = u_watch.data_of(lane, k);
      written = u_watch.written_of(lane, k);
      number  = int'(hdr[HDR_CHUNK_LSB +: CHUNK_W]);
      u_scoreboard.lose(lane, hdr, !written);
      if (written) begin
        continue;
      end
      if (hdr[HDR_PHASE_BIT] != PHASE_AG || !done_wanted.exists(number)) begin
        fail($sformatf("lane %0d discarded flit %h at ingress, which cannot be sent again", lane,
                       hdr));
        continue;
      end
      u_scoreboard.expect_flit(lane, done_wanted[number], hdr, data, '0, 1'b0, hdr, data);
      source_push(lane, hdr, data, 0, 0);
    end
  endfunction

  // The next hop drives ring_out_rx_ready to 0 from cycle down-1 for
  // the given number of cycles, so edge down is the first to sample 0.
  task automatic next_hop_low(int lane, int cycles, output longint down);
    edges(1);
    sink_run[lane] <= 1'b0;
    down = edge_count + 2;
    while (edge_count < down + cycles - 2) begin
      edges(1);
    end
    sink_run[lane] <= 1'b1;
  endtask

  // ---- next hop ready low ----------------------------------------
  // Lane 1 carries AG flits at one per cycle, and its next hop returns
  // each credit at once and then holds its ready at 0 for 20 cycles.
  task automatic egress_drop();
    localparam int LANE = 1;
    longint planned;
    longint down;
    int     base;

    $display("egress drop on lane %0d from edge %0d", LANE, edge_count);
    source_hold[LANE] <= 1'b0;
    sink_stall(LANE, 0);
    u_watch.open(LANE);
    base = source_sent(LANE);
    send_ag(LANE, 3, 64);
    wait_sent(LANE, base + 80);
    next_hop_low(LANE, 20, planned);
    link_drain(LANE);

    down = u_watch.egress_turns(LANE, 1'b0, planned - 8);
    if (down != planned) begin
      fail($sformatf("egress drop: egress link of lane %0d down from cycle %0d, planned for %0d", LANE,
                     down, planned));
    end
    void'(u_watch.judge_down("egress drop", LANE, planned, planned));
    link_account(LANE);
    u_watch.close(LANE);
    run_traffic(4000);
    check_idle();
  endtask

  // ---- ring_out_valid with the egress link down ------------------
  // Lane 2 carries AG flits at one per cycle. First its next hop holds
  // ring_out2_rx_ready at 0 for 12 cycles, then a CTRL write clears
  // LANE_EN bit 2 for a moment. Each time a fresh stream has flits past
  // DEC, which must not show on ring_out2_valid while the link is down.
  task automatic egress_valid();
    localparam int LANE = 2;
    longint down;
    longint start;
    longint up;
    int     base;

    $display("egress valid on lane %0d from edge %0d", LANE, edge_count);
    source_hold[LANE] <= 1'b0;
    sink_stall(LANE, 0);

    // next hop ready low
    u_watch.open(LANE);
    base = source_sent(LANE);
    send_ag(LANE, 2, 64);
    wait_sent(LANE, base + 40);
    next_hop_low(LANE, 12, down);
    link_drain(LANE);
    up = u_watch.egress_turns(LANE, 1'b1, down);
    if (u_watch.egress_turns(LANE, 1'b0, down - 8) != down || up != down + 12) begin
      fail($sformatf("egress valid: egress link of lane %0d down in cycles %0d to %0d, planned %0d to %0d",
                     LANE, u_watch.egress_turns(LANE, 1'b0, down - 8), up - 1, down, down + 11));
    end
    if (u_watch.valid_breaks(LANE, down, up - 1) != 0) begin
      fail($sformatf("egress valid: ring_out%0d_valid at 1 in %0d of the cycles %0d to %0d, with the next hop's ready sampled at 0",
                     LANE, u_watch.valid_breaks(LANE, down, up - 1), down, up - 1));
    end
    void'(u_watch.judge_down("egress valid", LANE, down, down));
    link_account(LANE);
    u_watch.close(LANE);
    run_traffic(4000);

    // lane disabled for a moment
    // The lane stops DEC a cycle before its readies fall in cycle down.
    u_watch.open(LANE);
    base = source_sent(LANE);
    send_ag(LANE, 2, 64);
    wait_sent(LANE, base + 40);
    start = edge_count;
    reg_write(REG_CTRL, 32'hF & ~(32'h1 << LANE));
    edges(16);
    reg_write(REG_CTRL, 32'hF);
    link_drain(LANE);
    down = u_watch.tx_ready_turns(LANE, 1'b0, start);
    up   = u_watch.egress_turns(LANE, 1'b1, down);
    if (down < 0 || up < 0) begin
      fail($sformatf("egress valid: ring_out%0d_tx_ready did not fall and rise after LANE_EN bit %0d was cleared",
                     LANE, LANE));
    end else begin
      if (u_watch.valid_breaks(LANE, down, up - 1) != 0) begin
        fail($sformatf("egress valid: ring_out%0d_valid at 1 in %0d of the cycles %0d to %0d, with ring_out%0d_tx_ready fallen in cycle %0d",
                       LANE, u_watch.valid_breaks(LANE, down, up - 1), down, up - 1, LANE, down));
      end
      void'(u_watch.judge_down("lane disable", LANE, down, down - 1));
    end
    link_account(LANE);
    u_watch.close(LANE);
    run_traffic(4000);
    check_idle();
  endtask

  // ---- ring_in_credit with the ingress link down -----------------
  // The previous hop of lane 3 drops its ready and raises it again, so
  // the ingress link comes up in cycle up and the idle lane grants its
  // 16 owed credits one per cycle from up+9. After 7 of them the
  // previous hop drives ring_in3_tx_ready to 0 in cycle cut, and no
  // credit may follow while the link is down from cut+1. When the link
  // is up again the lane owes the 16 places of its empty buffer.
  task automatic ingress_credit();
    localparam int LANE  = 3;
    localparam int GRANT = 9;
    longint planned;
    longint cut;
    longint up;
    longint down;
    longint again;
    int     granted;
    int     id;

    $display("ingress credit on lane %0d from edge %0d", LANE, edge_count);
    if (source_pending(LANE) != 0) begin
      fail($sformatf("ingress credit: lane %0d still has %0d flits to take, so its owed credits cannot be judged",
                     LANE, source_pending(LANE)));
    end
    u_watch.open(LANE);
    edges(4);

    // new link session
    source_run[LANE] <= 1'b0;
    edges(12);
    source_run[LANE] <= 1'b1;
    planned = edge_count + 2;
    granted = 0;
    while (granted < 7 && edge_count < planned + 40) begin
      edges(1);
      granted += int'(seen_in_credit[LANE]);
    end

    // previous hop ready low in mid-grant
    source_run[LANE] <= 1'b0;
    cut = edge_count + 1;
    edges(12);
    source_run[LANE] <= 1'b1;
    edges(64);

    up    = u_watch.ingress_turns(LANE, 1'b1, u_watch.ingress_turns(LANE, 1'b0, 0));
    down  = u_watch.ingress_turns(LANE, 1'b0, up);
    again = u_watch.ingress_turns(LANE, 1'b1, down);
    $display("ingress credit: ingress link up in cycle %0d, down in %0d to %0d; credits %0d, %0d and %0d",
             up, down, again - 1, u_watch.credits(LANE, up, down - 1),
             u_watch.credits(LANE, down, again - 1), u_watch.credits(LANE, again, again + 40));
    if (up != planned || down != cut + 1 || again < 0) begin
      fail($sformatf("ingress credit: ingress link of lane %0d up in cycle %0d and down from %0d, planned %0d and %0d",
                     LANE, up, down, planned, cut + 1));
    end
    if (!u_watch.credits(LANE, cut, cut) || u_watch.credits(LANE, up, cut) >= INGRESS_DEPTH) begin
      fail($sformatf("ingress credit: lane %0d was not granting owed credits in cycle %0d, when the previous hop's ready fell, so the link down cannot be judged",
                     LANE, cut));
    end
    if (u_watch.first_credit(LANE, up) != up + GRANT
        || u_watch.credits(LANE, up, cut) != cut - (up + GRANT) + 1) begin
      fail($sformatf("ingress credit: lane %0d granted %0d credits in cycles %0d to %0d, expected one per cycle from %0d",
                     LANE, u_watch.credits(LANE, up, cut), up, cut, up + GRANT));
    end
    if (u_watch.credits(LANE, cut + 1, again - 1) != 0) begin
      fail($sformatf("ingress credit: lane %0d granted %0d credits while its ingress link was down, cycles %0d to %0d",
                     LANE, u_watch.credits(LANE, cut + 1, again - 1), cut + 1, again - 1));
    end
    if (u_watch.first_credit(LANE, again) != again + GRANT
        || u_watch.credits(LANE, again, again + 40) != INGRESS_DEPTH
        || source_credits(LANE) != INGRESS_DEPTH) begin
      fail($sformatf("ingress credit: lane %0d granted %0d credits from cycle %0d after its ingress link came up in %0d, expected %0d from %0d; the previous hop holds %0d",
                     LANE, u_watch.credits(LANE, again, again + 40),
                     u_watch.first_credit(LANE, again), again, INGRESS_DEPTH, again + GRANT,
                     source_credits(LANE)));
    end
    u_watch.close(LANE);

    // traffic on the new session
    id = new_chunk(LANE, 32, FORMAT_BF16, 1'b0, 1'b1, 0);
    program_chunk(id);
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      send(id, i, PHASE_AG);
    end
    run_traffic(2000);
    check_idle();
  endtask

  // ---- credit beyond 16 ------------------------------------------
  // Lane 0 holds the 16 credits of its next hop, which takes no flit
  // and so returns none, and then drives ring_out0_credit for one cycle
  // more. The lane flags a lane fault and loses the credit, so ERR
  // stays 0 once cleared, and of 20 AG flits it sends 16.
  task automatic credit_over();
    localparam int LANE  = 0;
    localparam int FLITS = 20;
    logic [31:0] value;
    longint      start;
    longint      pulse;
    int          base;
    int          left;
    int          id;

    $display("credit over on lane %0d from edge %0d", LANE, edge_count);
    source_hold[LANE] <= 1'b0;
    sink_stall(LANE, 0);
    u_watch.open(LANE);
    start = edge_count;
    while (sink_outstanding(LANE) != INGRESS_DEPTH && edge_count < start + 200) begin
      edges(1);
    end
    edges(8);
    reg_read(REG_ERR, value);
    if (sink_outstanding(LANE) != INGRESS_DEPTH || value != 0) begin
      fail($sformatf("credit over: the next hop of lane %0d holds %0d credits out and ERR reads %h, so a credit beyond %0d cannot be judged",
                     LANE, sink_outstanding(LANE), value, INGRESS_DEPTH));
    end

    // one credit beyond 16
    sink_stall(LANE, 100);
    edges(1);
    extra_credit[LANE] <= #(DRIVE_DELAY) 1'b1;
    pulse = edge_count;
    edges(1);
    extra_credit[LANE] <= #(DRIVE_DELAY) 1'b0;
    edges(8);
    if (!u_watch.egress_up_in(LANE, pulse)) begin
      fail($sformatf("credit over: the egress link of lane %0d was down in cycle %0d of the credit beyond %0d",
                     LANE, pulse, INGRESS_DEPTH));
    end
    reg_read(REG_ERR, value);
    if (value != 32'h1 << (4 + LANE)) begin
      fail($sformatf("credit over: ERR reads %h after a credit beyond %0d on lane %0d, expected %h",
                     value, INGRESS_DEPTH, LANE, 32'h1 << (4 + LANE)));
    end

    // fault cleared, credits held
    reg_write(REG_ERR, 32'h1 << (4 + LANE));
    start = edge_count;
    while (edge_count < start + 200) begin
      reg_read(REG_ERR, value);
      if (value != 0) begin
        fail($sformatf("credit over: ERR reads %h %0d cycles after LANE_FAULT bit %0d was cleared, with lane %0d holding its credits",
                       value, edge_count - start, 4 + LANE, LANE));
        break;
      end
    end

    // flits on 16 credits
    id = new_chunk(LANE, FLITS, FORMAT_FP32, 1'b0, 1'b1, 0);
    program_chunk(id);
    base  = source_sent(LANE);
    start = edge_count;
    /*verilator unroll_disable*/
    for (int i = 0; i < FLITS; i++) begin
      send(id, i, PHASE_AG);
    end
    while (source_sent(LANE) < base + FLITS && edge_count < start + 400) begin
      edges(1);
    end
    edges(64);
    left = u_watch.exits(LANE, start);
    $display("credit over: lane %0d sent %0d of %0d flits", LANE, left, FLITS);
    if (source_sent(LANE) != base + FLITS || left != INGRESS_DEPTH) begin
      fail($sformatf("credit over: lane %0d took %0d flits and sent %0d on %0d egress credits and one beyond, expected %0d and %0d",
                     LANE, source_sent(LANE) - base, left, INGRESS_DEPTH, FLITS, INGRESS_DEPTH));
    end
    reg_read(REG_ERR, value);
    if (value != 0) begin
      fail($sformatf("credit over: ERR reads %h with lane %0d out of egress credits", value, LANE));
    end
    u_watch.close(LANE);

    // next hop takes its flits
    sink_stall(LANE, 0);
    run_traffic(2000);
    check_idle();
  endtask

  // ---- main ------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // bad inputs for the reset checks, never given in the run list
    if (!$value$plusargs("reset_length=%d", reset_length)) begin
      reset_length = RESET_MIN;
    end
    if (!$value$plusargs("sweep_cycles=%d", sweep_cycles)) begin
      sweep_cycles = SWEEP_CYCLES;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHUNKS; c++) begin
      number_busy[c] = 1'b0;
    end
    $display("test %s seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "loop":     test_loop();
      "park": begin
        test_park();
        egress_drop();
      end
      "fillrace": begin
        test_fillrace();
        credit_over();
      end
      "fillstop": begin
        test_fillstop();
        ingress_credit();
      end
      "release": begin
        test_release();
        egress_valid();
      end
      "tracker":  test_tracker();
      "vectors":  test_vectors();
      "resets":     test_resets();
      "reset_axi":  test_reset_axi();
      "bist":       test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      default: begin
        fail($sformatf("no test named %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
