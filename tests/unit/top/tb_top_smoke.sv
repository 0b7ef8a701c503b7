// ------------------------------------------------------------------
// tb_top_smoke.sv    smoke run of rse_top through lane 0
// ------------------------------------------------------------------

module tb_top_smoke;
  import rse_pkg::*;

  localparam int TIMEOUT = 4000;

  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] ADDR_ERR         = 16'h0014;
  localparam logic [15:0] ADDR_DONE        = 16'h0018;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h001C;
  localparam logic [15:0] ADDR_PARKED0     = 16'h0020;
  localparam logic [15:0] ADDR_DESC        = 16'h0800;

  localparam int FLITS = 4;

  // FP32 operands and sums of the reduced flits, by flit index
  localparam logic [31:0] CONTRIBUTION = 32'h3F00_0000;
  localparam logic [31:0] ARRIVING [FLITS] = '{32'h3F80_0000, 32'h4000_0000, 32'h4040_0000, 32'h4080_0000};
  localparam logic [31:0] REDUCED  [FLITS] = '{32'h3FC0_0000, 32'h4020_0000, 32'h4060_0000, 32'h4090_0000};

  // ---- clocks and resets -----------------------------------------
  logic clk         = 1'b0;
  logic clk_axi_en  = 1'b0;
  logic rst_n       = 1'b0;
  logic axi_rst_n   = 1'b0;
  logic test_mode   = 1'b0;
  logic scan_enable = 1'b0;

  always #455 clk = !clk;

  always @(posedge clk) begin
    clk_axi_en <= !clk_axi_en;
  end

  // ---- lane 0 ports ----------------------------------------------
  logic                ring_in0_valid = 1'b0;
  logic [HDR_W-1:0]    ring_in0_hdr   = '0;
  logic [FLIT_W-1:0]   ring_in0_data  = '0;
  logic                ring_in0_credit;
  logic                ring_in0_rx_ready;
  logic                fill0_valid = 1'b0;
  logic                fill0_ready;
  logic [FILL_W-1:0]   fill0_data  = '0;
  logic [CHUNK_W-1:0]  fill0_chunk = '0;
  logic                fill0_last  = 1'b0;
  logic                ring_out0_valid;
  logic [HDR_W-1:0]    ring_out0_hdr;
  logic [FLIT_W-1:0]   ring_out0_data;
  logic                ring_out0_credit = 1'b0;
  logic                ring_out0_tx_ready;

  // ---- other ports -----------------------------------------------
  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [AXI_ADDR_W-1:0] axi_awaddr  = '0;
  logic                  axi_wvalid  = 1'b0;
  logic                  axi_wready;
  logic [AXI_DATA_W-1:0] axi_wdata   = '0;
  logic [3:0]            axi_wstrb   = 4'hF;
  logic                  axi_bvalid;
  logic                  axi_bready  = 1'b0;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [AXI_ADDR_W-1:0] axi_araddr  = '0;
  logic                  axi_rvalid;
  logic                  axi_rready  = 1'b0;
  logic [AXI_DATA_W-1:0] axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  irq;
  logic [PASS_W-1:0]     pass_in = '0;
  logic [PASS_W-1:0]     pass_out;
  logic [SCAN_PORTS-1:0] scan_out;

  // ---- design ----------------------------------------------------
  rse_top u_dut (
    .clk                (clk),
    .clk_axi_en         (clk_axi_en),
    .rst_n              (rst_n),
    .axi_rst_n          (axi_rst_n),
    .ring_in0_valid     (ring_in0_valid),
    .ring_in0_hdr       (ring_in0_hdr),
    .ring_in0_data      (ring_in0_data),
    .ring_in0_credit    (ring_in0_credit),
    .ring_in0_rx_ready  (ring_in0_rx_ready),
    .ring_in0_tx_ready  (1'b1),
    .fill0_valid        (fill0_valid),
    .fill0_ready        (fill0_ready),
    .fill0_data         (fill0_data),
    .fill0_chunk        (fill0_chunk),
    .fill0_last         (fill0_last),
    .ring_out0_valid    (ring_out0_valid),
    .ring_out0_hdr      (ring_out0_hdr),
    .ring_out0_data     (ring_out0_data),
    .ring_out0_credit   (ring_out0_credit),
    .ring_out0_rx_ready (1'b1),
    .ring_out0_tx_ready (ring_out0_tx_ready),
    .ring_in1_valid     (1'b0),
    .ring_in1_hdr       ('0),
    .ring_in1_data      ('0),
    .ring_in1_credit    (),
    .ring_in1_rx_ready  (),
    .ring_in1_tx_ready  (1'b0),
    .fill1_valid        (1'b0),
    .fill1_ready        (),
    .fill1_data         ('0),
    .fill1_chunk        ('0),
    .fill1_last         (1'b0),
    .ring_out1_valid    (),
    .ring_out1_hdr      (),
    .ring_out1_data     (),
    .ring_out1_credit   (1'b0),
    .ring_out1_rx_ready (1'b0),
    .ring_out1_tx_ready (),
    .ring_in2_valid     (1'b0),
    .ring_in2_hdr       ('0),
    .ring_in2_data      ('0),
    .ring_in2_credit    (),
    .ring_in2_rx_ready  (),
    .ring_in2_tx_ready  (1'b0),
    .fill2_valid        (1'b0),
    .fill2_ready        (),
    .fill2_data         ('0),
    .fill2_chunk        ('0),
    .fill2_last         (1'b0),
    .ring_out2_valid    (),
    .ring_out2_hdr      (),
    .ring_out2_data     (),
    .ring_out2_credit   (1'b0),
    .ring_out2_rx_ready (1'b0),
    .ring_out2_tx_ready (),
    .ring_in3_valid     (1'b0),
    .ring_in3_hdr       ('0),
    .ring_in3_data      ('0),
    .ring_in3_credit    (),
    .ring_in3_rx_ready  (),
    .ring_in3_tx_ready  (1'b0),
    .fill3_valid        (1'b0),
    .fill3_ready        (),
    .fill3_data         ('0),
    .fill3_chunk        ('0),
    .fill3_last         (1'b0),
    .ring_out3_valid    (),
    .ring_out3_hdr      (),
    .ring_out3_data     (),
    .ring_out3_credit   (1'b0),
    .ring_out3_rx_ready (1'b0),
    .ring_out3_tx_ready (),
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

  // ---- checking --------------------------------------------------
  int errors;
  int checks;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL  %0t  %s", $time, what);
    end
  endtask

  // ---- ring source, lane 0 ingress -------------------------------
  logic [HDR_W-1:0]  source_hdr  [$];
  logic [FLIT_W-1:0] source_data [$];
  int                source_credits;

  always @(posedge clk) begin
    ring_in0_valid <= 1'b0;
    if (!ring_in0_rx_ready) begin
      source_credits <= 0;
    end else if (source_hdr.size() > 0 && source_credits + int'(ring_in0_credit) > 0) begin
      ring_in0_valid <= 1'b1;
      ring_in0_hdr   <= source_hdr.pop_front();
      ring_in0_data  <= source_data.pop_front();
      source_credits <= source_credits + int'(ring_in0_credit) - 1;
    end else begin
      source_credits <= source_credits + int'(ring_in0_credit);
    end
  end

  // ---- ring sink, lane 0 egress ----------------------------------
  // The sink grants its 16 places once it has seen the lane's ready for
  // a few cycles, then returns one credit for each flit received.
  logic [HDR_W-1:0]  sink_hdr  [$];
  logic [FLIT_W-1:0] sink_data [$];
  int                sink_ready_cycles;
  int                sink_grants;
  int                sink_returns;

  always @(posedge clk) begin
    ring_out0_credit <= 1'b0;
    sink_ready_cycles <= ring_out0_tx_ready ? sink_ready_cycles + 1 : 0;
    if (ring_out0_valid) begin
      sink_hdr.push_back(ring_out0_hdr);
      sink_data.push_back(ring_out0_data);
    end
    if (!ring_out0_tx_ready) begin
      sink_grants  <= 0;
      sink_returns <= 0;
    end else if (sink_ready_cycles >= 4 && sink_grants < INGRESS_DEPTH) begin
      ring_out0_credit <= 1'b1;
      sink_grants      <= sink_grants + 1;
      sink_returns     <= sink_returns + int'(ring_out0_valid);
    end else if (sink_returns + int'(ring_out0_valid) > 0) begin
      ring_out0_credit <= 1'b1;
      sink_returns     <= sink_returns + int'(ring_out0_valid) - 1;
    end
  end

  // ---- staging fill, lane 0 --------------------------------------
  logic [FILL_W-1:0]  fill_beat  [$];
  logic [CHUNK_W-1:0] fill_chunk [$];
  logic               fill_last  [$];

  always @(posedge clk) begin
    if (!fill0_valid || fill0_ready) begin
      if (fill_beat.size() > 0) begin
        fill0_valid <= 1'b1;
        fill0_data  <= fill_beat.pop_front();
        fill0_chunk <= fill_chunk.pop_front();
        fill0_last  <= fill_last.pop_front();
      end else begin
        fill0_valid <= 1'b0;
      end
    end
  end

  // ---- pass-through bus ------------------------------------------
  logic [PASS_W-1:0] pass_history [3];
  int                pass_checked;

  always @(posedge clk) begin
    pass_in         <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                        $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                        $urandom(), $urandom(), $urandom()};
    pass_history[0] <= pass_in;
    pass_history[1] <= pass_history[0];
    pass_history[2] <= pass_history[1];
    if (pass_checked < 1000 && rst_n) begin
      pass_checked <= pass_checked + 1;
      if (pass_checked > 4) begin
        check(pass_out == pass_history[1], "pass_out is pass_in two cycles late");
      end
    end
  end

  // ---- AXI master ------------------------------------------------
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit accepted;
    bit answered;
    accepted = 1'b0;
    answered = 1'b0;
    resp     = 'x;
    @(negedge u_dut.clk_axi);
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    for (int t = 0; t < TIMEOUT && !accepted; t++) begin
      accepted = axi_awready && axi_wready;
      @(negedge u_dut.clk_axi);
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    for (int t = 0; t < TIMEOUT && accepted && !answered; t++) begin
      answered = axi_bvalid;
      resp     = axi_bresp;
      @(negedge u_dut.clk_axi);
    end
    axi_bready = 1'b0;
    check(answered, $sformatf("write 0x%04h answered", addr));
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [1:0] resp, output logic [31:0] data);
    bit accepted;
    bit answered;
    accepted = 1'b0;
    answered = 1'b0;
    resp     = 'x;
    data     = 'x;
    @(negedge u_dut.clk_axi);
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    for (int t = 0; t < TIMEOUT && !accepted; t++) begin
      accepted = axi_arready;
      @(negedge u_dut.clk_axi);
    end
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    for (int t = 0; t < TIMEOUT && accepted && !answered; t++) begin
      answered = axi_rvalid;
      resp     = axi_rresp;
      data     = axi_rdata;
      @(negedge u_dut.clk_axi);
    end
    axi_rready = 1'b0;
    check(answered, $sformatf("read 0x%04h answered", addr));
  endtask

  task automatic write_okay(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    check(resp === OKAY, $sformatf("write 0x%04h OKAY", addr));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] wanted);
    logic [1:0]  resp;
    logic [31:0] data;
    axi_read(addr, resp, data);
    check(resp === OKAY && data === wanted,
          $sformatf("read 0x%04h: 0x%08h resp %0d, expected 0x%08h", addr, data, resp, wanted));
  endtask

  task automatic poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] wanted);
    logic [1:0]  resp;
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      repeat (50) @(negedge clk);
      axi_read(addr, resp, data);
      polls++;
    end while ((data & mask) !== wanted && polls < 200);
    check((data & mask) === wanted, $sformatf("poll 0x%04h: 0x%08h, expected 0x%08h under 0x%08h", addr, data, wanted, mask));
  endtask

  // ---- traffic ---------------------------------------------------
  function automatic logic [HDR_W-1:0] header(input logic [7:0] chunk, input int index, input logic phase,
                                              input int hops);
    logic [HDR_W-1:0] value;
    value = '0;
    value[HDR_CHUNK_LSB +: CHUNK_W] = chunk;
    value[HDR_INDEX_LSB +: INDEX_W] = INDEX_W'(index);
    value[HDR_PHASE_BIT]            = phase;
    value[HDR_FORMAT_BIT]           = FORMAT_FP32;
    value[HDR_HOPS_LSB +: HOPS_W]   = HOPS_W'(hops);
    value[31:21]                    = 11'h5A5;
    return value;
  endfunction

  task automatic stage_chunk(input logic [7:0] chunk);
    for (int i = 0; i < FLITS; i++) begin
      fill_beat.push_back({4{CONTRIBUTION}});
      fill_chunk.push_back(chunk);
      fill_last.push_back(1'b0);
      fill_beat.push_back({4{CONTRIBUTION}});
      fill_chunk.push_back(chunk);
      fill_last.push_back(i == FLITS - 1);
    end
  endtask

  task automatic send_chunk(input logic [7:0] chunk);
    for (int i = 0; i < FLITS; i++) begin
      source_hdr.push_back(header(chunk, i, PHASE_RS, 1));
      source_data.push_back({8{ARRIVING[i]}});
    end
  endtask

  task automatic describe(input logic [7:0] chunk, input logic [15:0] tag);
    // LAST = FLITS - 1, LANE 0, EXPECT_RS
    write_okay(ADDR_DESC + 16'(8 * chunk), {tag, 16'h0200 | 16'(FLITS - 1)});
    write_okay(ADDR_DESC + 16'(8 * chunk + 4), 32'h600D_0000 | 32'(chunk));
    read_expect(ADDR_DESC + 16'(8 * chunk), {tag, 16'h0200 | 16'(FLITS - 1)});
  endtask

  task automatic check_sink(input logic [7:0] chunk);
    int seen [FLITS];
    for (int i = 0; i < FLITS; i++) seen[i] = 0;
    for (int f = 0; f < sink_hdr.size(); f++) begin
      if (sink_hdr[f][HDR_CHUNK_LSB +: CHUNK_W] == chunk) begin
        int index;
        index = int'(sink_hdr[f][HDR_INDEX_LSB +: INDEX_W]);
        check(index < FLITS, $sformatf("chunk %0d flit index %0d", chunk, index));
        if (index < FLITS) begin
          seen[index]++;
          check(sink_hdr[f] == header(chunk, index, PHASE_AG, 0),
                $sformatf("chunk %0d flit %0d header 0x%08h", chunk, index, sink_hdr[f]));
          check(sink_data[f] == {8{REDUCED[index]}},
                $sformatf("chunk %0d flit %0d data 0x%064h", chunk, index, sink_data[f]));
        end
      end
    end
    for (int i = 0; i < FLITS; i++) begin
      check(seen[i] == 1, $sformatf("chunk %0d flit %0d left lane 0 %0d times", chunk, i, seen[i]));
    end
  endtask

  // ---- sequence --------------------------------------------------
  initial begin
    logic [1:0]  resp;
    logic [31:0] data;

    repeat (20) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    read_expect(ADDR_ID, 32'h5253_4501);
    read_expect(ADDR_CTRL, 32'hF);

    // memory test of the top and all four lanes
    write_okay(ADDR_CTRL, 32'h100);
    poll(ADDR_STATUS, 32'h30, 32'h20);
    read_expect(ADDR_BIST_RESULT, 32'h0);
    read_expect(ADDR_IRQ_STATUS, 32'h4);
    write_okay(ADDR_IRQ_STATUS, 32'h4);
    write_okay(ADDR_CTRL, 32'hF);

    // chunk 7 is staged before its flits, chunk 8 after them
    describe(8'd7, 16'hBEEF);
    describe(8'd8, 16'hCAFE);
    stage_chunk(8'd7);
    repeat (40) @(negedge clk);
    send_chunk(8'd7);
    send_chunk(8'd8);
    repeat (60) @(negedge clk);
    axi_read(ADDR_PARKED0, resp, data);
    $display("PARKED0 before chunk 8 is staged: %0d", data);
    check(resp === OKAY && data == FLITS, "chunk 8 parked while not staged");
    stage_chunk(8'd8);

    for (int t = 0; t < TIMEOUT && sink_hdr.size() < 2 * FLITS; t++) begin
      @(negedge clk);
    end
    check(sink_hdr.size() == 2 * FLITS, $sformatf("%0d flits left lane 0", sink_hdr.size()));
    check_sink(8'd7);
    check_sink(8'd8);

    // both chunks done
    poll(ADDR_IRQ_STATUS, 32'h1, 32'h1);
    read_expect(ADDR_DONE, 32'h80BE_EF07);
    read_expect(ADDR_DONE, 32'h80CA_FE08);
    read_expect(ADDR_DONE, 32'h0);
    read_expect(ADDR_ERR, 32'h0);
    read_expect(ADDR_PARKED0, 32'h0);
    poll(ADDR_STATUS, 32'hFF, 32'hA0);
    check(scan_out[TOP_CHAINS-1:0] == '0, "top scan outputs tied off");

    $display("%0d flits through lane 0, %0d checks, %0d errors", sink_hdr.size(), checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_top_smoke FAILED");
    end
    $display("tb_top_smoke PASSED");
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $fatal(1, "tb_top_smoke timed out");
  end

endmodule
