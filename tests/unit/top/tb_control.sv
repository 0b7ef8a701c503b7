// ------------------------------------------------------------------
// tb_control.sv    unit bench of the AXI slave and register file
// ------------------------------------------------------------------

module tb_control;
  import rse_pkg::*;

  localparam int TIMEOUT = 400;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0010;
  localparam logic [15:0] ADDR_ERR         = 16'h0014;
  localparam logic [15:0] ADDR_DONE        = 16'h0018;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h001C;
  localparam logic [15:0] ADDR_PARKED0     = 16'h0020;
  localparam logic [15:0] ADDR_DESC        = 16'h0800;

  // ---- clocks and resets -----------------------------------------
  logic clk         = 1'b0;
  logic clk_axi_en  = 1'b0;
  logic rst_n       = 1'b0;
  logic axi_rst_n   = 1'b0;
  logic test_mode   = 1'b0;
  logic scan_enable = 1'b0;
  bit   tamper_enable;
  bit   tamper_active;

  always #455 clk = !clk;

  always @(posedge clk) begin
    clk_axi_en <= tamper_active ? 1'b1 : !clk_axi_en;
  end

  // ---- AXI master signals ----------------------------------------
  logic        awvalid = 1'b0;
  logic [15:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bready  = 1'b0;
  logic        arvalid = 1'b0;
  logic [15:0] araddr  = '0;
  logic        rready  = 1'b0;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  // ---- bench-driven unit inputs ----------------------------------
  logic [LANES-1:0]            lane_busy   = '0;
  logic [LANES*(PARK_W+1)-1:0] lane_parked = '0;
  logic [LANES-1:0]            lane_error  = '0;
  logic                        trk_idle    = 1'b1;
  logic                        desc_rd     = 1'b0;
  logic                        fin_valid   = 1'b0;
  logic [CHUNK_W-1:0]          fin_chunk   = '0;
  logic                        trk_err_nodesc = 1'b0;
  logic                        trk_err_lane   = 1'b0;

  // ---- design ----------------------------------------------------
  logic                  clk_axi;
  logic                  top_rst_n;
  logic [LANES-1:0]      lane_rst_n;
  logic                  axi_slave_rst_n;
  logic                  request;
  logic                  request_write;
  logic [AXI_ADDR_W-1:2] request_addr;
  logic [31:0]           request_wdata;
  logic                  request_strobe_full;
  logic                  answer;
  logic                  regfile_busy;
  logic [1:0]            answer_resp;
  logic [31:0]           answer_rdata;
  logic                  irq_pending;
  logic [LANES-1:0]      lane_enable;
  logic                  desc_req;
  logic                  desc_write;
  logic [7:0]            desc_chunk;
  logic                  desc_word;
  logic [31:0]           desc_wdata;
  logic                  desc_ack;
  logic                  desc_refused;
  logic [31:0]           desc_rdata;
  logic                  done_pop;
  logic [31:0]           done_head;
  logic                  err_nodesc;
  logic                  err_lane;
  logic                  err_done_overflow;
  logic                  bist_start;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_finish;
  logic [5:0]            bist_result;
  logic                  bist_en;
  logic                  bist_desc_ce;
  logic                  bist_desc_we;
  logic [7:0]            bist_desc_addr;
  logic [63:0]           bist_desc_wdata;
  logic [63:0]           bist_desc_rdata;
  logic                  bist_arr_ce;
  logic                  bist_arr_we;
  logic [7:0]            bist_arr_addr;
  logic [31:0]           bist_arr_wdata;
  logic [31:0]           bist_arr_rdata;
  logic                  lane_bist_start;
  logic [LANES-1:0]      lane_bist_done;
  logic [LANES-1:0]      lane_bist_fail;
  logic [CHUNKS-1:0]     desc_valid;
  logic [CHUNKS-1:0]     arr_valid;
  logic [8:0]            desc_rd_data;
  logic [31:0]           arr_rd_data;

  rse_clock_reset u_clock_reset (
    .clk             (clk),
    .clk_axi_en      (clk_axi_en),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .clk_axi         (clk_axi),
    .top_rst_n       (top_rst_n),
    .lane_rst_n      (lane_rst_n),
    .axi_slave_rst_n (axi_slave_rst_n)
  );

  rse_axi_slave u_axi_slave (
    .clk_axi             (clk_axi),
    .rst_n               (axi_slave_rst_n),
    .core_rst_n          (top_rst_n),
    .axi_awvalid         (awvalid),
    .axi_awready         (awready),
    .axi_awaddr          (awaddr),
    .axi_wvalid          (wvalid),
    .axi_wready          (wready),
    .axi_wdata           (wdata),
    .axi_wstrb           (wstrb),
    .axi_bvalid          (bvalid),
    .axi_bready          (bready),
    .axi_bresp           (bresp),
    .axi_arvalid         (arvalid),
    .axi_arready         (arready),
    .axi_araddr          (araddr),
    .axi_rvalid          (rvalid),
    .axi_rready          (rready),
    .axi_rdata           (rdata),
    .axi_rresp           (rresp),
    .irq                 (irq),
    .request             (request),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .request_strobe_full (request_strobe_full),
    .answer              (answer),
    .regfile_busy        (regfile_busy),
    .answer_resp         (answer_resp),
    .answer_rdata        (answer_rdata),
    .irq_pending         (irq_pending)
  );

  rse_regfile u_regfile (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .request_strobe_full (request_strobe_full),
    .answer              (answer),
    .busy                (regfile_busy),
    .answer_resp         (answer_resp),
    .answer_rdata        (answer_rdata),
    .irq_pending         (irq_pending),
    .lane_enable         (lane_enable),
    .lane_busy           (lane_busy),
    .lane_parked         (lane_parked),
    .lane_error          (lane_error),
    .trk_idle            (trk_idle),
    .desc_req            (desc_req),
    .desc_write          (desc_write),
    .desc_chunk          (desc_chunk),
    .desc_word           (desc_word),
    .desc_wdata          (desc_wdata),
    .desc_ack            (desc_ack),
    .desc_refused        (desc_refused),
    .desc_rdata          (desc_rdata),
    .done_pop            (done_pop),
    .done_head           (done_head),
    .err_nodesc          (err_nodesc),
    .err_lane            (err_lane),
    .err_done_overflow   (err_done_overflow),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_finish         (bist_finish),
    .bist_result         (bist_result)
  );

  rse_top_bist u_top_bist (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .finish     (bist_finish),
    .result     (bist_result),
    .bist_en    (bist_en),
    .desc_ce    (bist_desc_ce),
    .desc_we    (bist_desc_we),
    .desc_addr  (bist_desc_addr),
    .desc_wdata (bist_desc_wdata),
    .desc_rdata (bist_desc_rdata),
    .arr_ce     (bist_arr_ce),
    .arr_we     (bist_arr_we),
    .arr_addr   (bist_arr_addr),
    .arr_wdata  (bist_arr_wdata),
    .arr_rdata  (bist_arr_rdata),
    .lane_start (lane_bist_start),
    .lane_done  (lane_bist_done),
    .lane_fail  (lane_bist_fail)
  );

  rse_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .desc_valid        (desc_valid),
    .arr_valid         (arr_valid),
    .desc_rd           (desc_rd),
    .desc_rd_chunk     (8'd0),
    .desc_rd_data      (desc_rd_data),
    .arr_rd            (1'b0),
    .arr_rd_chunk      (8'd0),
    .arr_rd_data       (arr_rd_data),
    .arr_take          (1'b0),
    .arr_take_chunk    (8'd0),
    .arr_wb            (1'b0),
    .arr_wb_chunk      (8'd0),
    .arr_wb_data       (32'd0),
    .fin_valid         (fin_valid),
    .fin_chunk         (fin_chunk),
    .fin_phase         (PHASE_RS),
    .trk_err_nodesc    (trk_err_nodesc || collision_event),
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
    .bist_en           (bist_en),
    .bist_desc_ce      (bist_desc_ce),
    .bist_desc_we      (bist_desc_we),
    .bist_desc_addr    (bist_desc_addr),
    .bist_desc_wdata   (bist_desc_wdata),
    .bist_desc_rdata   (bist_desc_rdata),
    .bist_arr_ce       (bist_arr_ce),
    .bist_arr_we       (bist_arr_we),
    .bist_arr_addr     (bist_arr_addr),
    .bist_arr_wdata    (bist_arr_wdata),
    .bist_arr_rdata    (bist_arr_rdata)
  );

  // ---- lane memory test model ------------------------------------
  // Each lane answers a start with a one-cycle done after its own
  // delay. +lane_fail=L makes lane L report a failure.
  int lane_countdown [LANES];
  int lane_fail_index;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_bist_done[l] <= 1'b0;
      lane_bist_fail[l] <= 1'b0;
      if (!lane_rst_n[l]) begin
        lane_countdown[l] <= 0;
      end else if (lane_bist_start) begin
        lane_countdown[l] <= 900 + 211 * l;
      end else if (lane_countdown[l] == 1) begin
        lane_countdown[l] <= 0;
        lane_bist_done[l] <= 1'b1;
        lane_bist_fail[l] <= lane_fail_index == l;
      end else if (lane_countdown[l] > 1) begin
        lane_countdown[l] <= lane_countdown[l] - 1;
      end
    end
  end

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

  task automatic check_equal(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    check(seen === wanted, $sformatf("%s: 0x%08h, expected 0x%08h", what, seen, wanted));
  endtask

  // ---- core write monitor ----------------------------------------
  // Every write that the register file performs must be exactly the
  // last write the master issued, and performed at most once.
  logic [15:0] issued_addr;
  logic [31:0] issued_data;
  int          issued_count;
  int          performed_count;

  always @(posedge clk) begin
    if (top_rst_n && 2'(u_regfile.state) == 2'd1 && u_regfile.access_write) begin
      performed_count <= performed_count + 1;
      check({u_regfile.access_word, 2'b00} == issued_addr && u_regfile.access_wdata == issued_data,
            $sformatf("core performed write 0x%04h <- 0x%08h, issued 0x%04h <- 0x%08h",
                      {u_regfile.access_word, 2'b00}, u_regfile.access_wdata, issued_addr, issued_data));
      check(performed_count < issued_count, "core performed one write twice");
    end
  end

  // ---- ready monitor ---------------------------------------------
  // Ready must be 0 once either reset port has been low long enough to
  // pass its synchronizer and distribution.
  int axi_reset_edges;
  int core_reset_edges;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge clk_axi) begin
    axi_reset_edges <= axi_rst_n ? 0 : axi_reset_edges + 1;
  end

  always @(negedge clk_axi) begin
    if (axi_reset_edges >= 2 || core_reset_edges >= 6) begin
      check(!awready && !wready && !arready, "ready at 1 during a reset");
    end
  end

  // ---- read hold-off monitor -------------------------------------
  bit write_open;

  always @(negedge clk_axi) begin
    if (!axi_slave_rst_n) begin
      write_open <= 1'b0;
    end else if (awready && awvalid && wvalid) begin
      write_open <= 1'b1;
    end else if (bvalid && bready) begin
      write_open <= 1'b0;
    end
    if (write_open) begin
      check(!arready, "arready at 1 while a write is in progress");
    end
  end

  // ---- error event collision -----------------------------------
  bit   collide_err;
  logic collision_event = 1'b0;

  always @(negedge clk) begin
    collision_event = collide_err && 2'(u_regfile.state) == 2'd1 && u_regfile.local_word == 4'd5;
  end

  // ---- memory test sequence monitor -------------------------------
  // Both top SRAMs must see exactly the March C- sequence, one
  // operation per cycle, while the test runs.
  typedef struct packed {
    logic       write;
    logic [7:0] address;
    logic       value;
  } march_op_t;

  march_op_t march_ops [$];
  int        march_index;

  function automatic void build_march();
    march_ops.delete();
    for (int a = 0; a < 256; a++) march_ops.push_back('{1'b1, 8'(a), 1'b0});
    for (int a = 0; a < 256; a++) begin
      march_ops.push_back('{1'b0, 8'(a), 1'b0});
      march_ops.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 0; a < 256; a++) begin
      march_ops.push_back('{1'b0, 8'(a), 1'b1});
      march_ops.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 255; a >= 0; a--) begin
      march_ops.push_back('{1'b0, 8'(a), 1'b0});
      march_ops.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 255; a >= 0; a--) begin
      march_ops.push_back('{1'b0, 8'(a), 1'b1});
      march_ops.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 0; a < 256; a++) march_ops.push_back('{1'b0, 8'(a), 1'b0});
  endfunction

  always @(posedge clk) begin
    if (bist_start) begin
      march_index <= 0;
    end else if (bist_desc_ce || bist_arr_ce) begin
      march_index <= march_index + 1;
      if (march_index >= march_ops.size()) begin
        check(1'b0, "memory test runs past March C-");
      end else begin
        check(bist_en && bist_desc_ce && bist_arr_ce, "both SRAMs tested in the same cycle");
        check(bist_desc_we == march_ops[march_index].write && bist_arr_we == march_ops[march_index].write
              && bist_desc_addr == march_ops[march_index].address && bist_arr_addr == march_ops[march_index].address,
              $sformatf("March C- operation %0d", march_index));
        if (march_ops[march_index].write) begin
          check(bist_desc_wdata == {64{march_ops[march_index].value}} && bist_arr_wdata == {32{march_ops[march_index].value}},
                $sformatf("March C- write data %0d", march_index));
        end
      end
    end
  end

  // ---- AXI master ------------------------------------------------
  // The master drives and samples at the falling AXI edge, so a
  // handshake seen there takes place at the next rising edge.
  bit master_abort;

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output bit answered, output logic [1:0] resp);
    bit accepted;
    answered = 1'b0;
    accepted = 1'b0;
    resp     = 'x;
    @(negedge clk_axi);
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strb;
    issued_addr = {addr[15:2], 2'b00};
    issued_data = data;
    issued_count++;
    for (int t = 0; t < TIMEOUT && !master_abort && !accepted; t++) begin
      accepted = awready && wready;
      @(negedge clk_axi);
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    if (accepted) begin
      bready = 1'b1;
      for (int t = 0; t < TIMEOUT && !master_abort && !answered; t++) begin
        answered = bvalid;
        resp     = bresp;
        @(negedge clk_axi);
      end
      bready = 1'b0;
    end
    answered = answered && !master_abort;
  endtask

  task automatic axi_read(input logic [15:0] addr, output bit answered, output logic [1:0] resp,
                          output logic [31:0] data);
    bit accepted;
    answered = 1'b0;
    accepted = 1'b0;
    resp     = 'x;
    data     = 'x;
    @(negedge clk_axi);
    arvalid = 1'b1;
    araddr  = addr;
    for (int t = 0; t < TIMEOUT && !master_abort && !accepted; t++) begin
      accepted = arready;
      @(negedge clk_axi);
    end
    arvalid = 1'b0;
    if (accepted) begin
      rready = 1'b1;
      for (int t = 0; t < TIMEOUT && !master_abort && !answered; t++) begin
        answered = rvalid;
        resp     = rresp;
        data     = rdata;
        @(negedge clk_axi);
      end
      rready = 1'b0;
    end
    answered = answered && !master_abort;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] wanted);
    bit         answered;
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, answered, resp);
    check(answered, $sformatf("write 0x%04h answered", addr));
    check(resp === wanted, $sformatf("write 0x%04h response %0d, expected %0d", addr, resp, wanted));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] wanted, input logic [1:0] wanted_resp);
    bit          answered;
    logic [1:0]  resp;
    logic [31:0] data;
    axi_read(addr, answered, resp, data);
    check(answered, $sformatf("read 0x%04h answered", addr));
    check(resp === wanted_resp, $sformatf("read 0x%04h response %0d, expected %0d", addr, resp, wanted_resp));
    if (wanted_resp == OKAY) begin
      check_equal(data, wanted, $sformatf("read 0x%04h", addr));
    end
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    bit         answered;
    logic [1:0] resp;
    axi_read(addr, answered, resp, data);
    check(answered && resp === OKAY, $sformatf("read 0x%04h answered OKAY", addr));
  endtask

  // ---- reset helpers ---------------------------------------------
  task automatic release_resets();
    repeat (20) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int core_cycles);
    axi_rst_n    = 1'b0;
    master_abort = 1'b1;
    repeat (core_cycles) @(negedge clk);
    axi_rst_n = 1'b1;
    @(negedge clk);
    master_abort = 1'b0;
  endtask

  task automatic pulse_core_reset(input int core_cycles);
    rst_n = 1'b0;
    repeat (core_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core(input int core_cycles);
    repeat (core_cycles) @(negedge clk);
  endtask

  task automatic pulse_fin(input logic [7:0] chunk);
    @(negedge clk);
    fin_valid = 1'b1;
    fin_chunk = chunk;
    @(negedge clk);
    fin_valid = 1'b0;
    wait_core(4);
  endtask

  // ---- tests -----------------------------------------------------
  task automatic test_first_access();
    read_expect(ADDR_ID, 32'h5253_4501, OKAY);
    read_expect(ADDR_CTRL, 32'h0000_000F, OKAY);
    check(lane_enable == 4'hF, "lane enables at reset");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    read_expect(ADDR_ERR, 32'h0, OKAY);
    read_expect(ADDR_DONE, 32'h0, OKAY);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    write_expect(ADDR_CTRL, 32'hFFFF_FEF5, OKAY);
    read_expect(ADDR_CTRL, 32'h0000_0005, OKAY);
    check(lane_enable == 4'h5, "lane enables follow CTRL");
    write_expect(ADDR_ID, 32'h0, OKAY);
    read_expect(ADDR_ID, 32'h5253_4501, OKAY);

    lane_busy   = 4'b1010;
    trk_idle    = 1'b1;
    lane_parked = {7'd64, 7'd3, 7'd127, 7'd1};
    wait_core(4);
    read_expect(ADDR_STATUS, 32'h0000_008A, OKAY);
    read_expect(ADDR_PARKED0 + 0, 32'd1, OKAY);
    read_expect(ADDR_PARKED0 + 4, 32'd127, OKAY);
    read_expect(ADDR_PARKED0 + 8, 32'd3, OKAY);
    read_expect(ADDR_PARKED0 + 12, 32'd64, OKAY);
    trk_idle  = 1'b0;
    lane_busy = '0;
    wait_core(4);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    trk_idle = 1'b1;

    // strobe other than all ones
    write_expect(ADDR_IRQ_ENABLE, 32'h7, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    begin
      bit         answered;
      logic [1:0] resp;
      axi_write(ADDR_IRQ_ENABLE, 32'h7, 4'h7, answered, resp);
      check(answered && resp === SLVERR, "partial strobe answered SLVERR");
      axi_write(ADDR_DESC + 16'h0010, 32'h1, 4'hE, answered, resp);
      check(answered && resp === SLVERR, "partial strobe on DESC answered SLVERR");
    end
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    check(!desc_valid[2], "partial strobe on DESC not performed");

    // outside the map
    read_expect(16'h0030, 32'h0, DECERR);
    read_expect(16'h003C, 32'h0, DECERR);
    read_expect(16'h0040, 32'h0, DECERR);
    read_expect(16'h0400, 32'h0, DECERR);
    read_expect(16'h07FC, 32'h0, DECERR);
    read_expect(16'h1000, 32'h0, DECERR);
    read_expect(16'hFFFC, 32'h0, DECERR);
    write_expect(16'h0030, 32'hFFFF_FFFF, DECERR);
    write_expect(16'h1004, 32'hFFFF_FFFF, DECERR);
    read_expect(ADDR_CTRL, 32'h0000_0005, OKAY);

    // byte offset ignored
    read_expect(ADDR_ID + 16'h3, 32'h5253_4501, OKAY);

    read_value(ADDR_IRQ_STATUS, data);
    check_equal(data, 32'h0, "IRQ_STATUS idle");
  endtask

  task automatic test_errors();
    write_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h7, OKAY);
    check(!irq, "irq low with nothing pending");

    @(negedge clk);
    trk_err_nodesc = 1'b1;
    @(negedge clk);
    trk_err_nodesc = 1'b0;
    lane_error     = 4'b0100;
    @(negedge clk);
    lane_error = '0;
    wait_core(8);
    read_expect(ADDR_ERR, 32'h0000_0041, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h2, OKAY);
    check(irq, "irq high on ERROR");

    write_expect(ADDR_IRQ_STATUS, 32'h7, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h2, OKAY);
    write_expect(ADDR_ERR, 32'h0000_0001, OKAY);
    read_expect(ADDR_ERR, 32'h0000_0040, OKAY);
    @(negedge clk);
    trk_err_lane = 1'b1;
    lane_error   = 4'b1001;
    @(negedge clk);
    trk_err_lane = 1'b0;
    lane_error   = '0;
    wait_core(8);
    read_expect(ADDR_ERR, 32'h0000_00D2, OKAY);

    // an event in the cycle of its own clear is kept
    collide_err = 1'b1;
    write_expect(ADDR_ERR, 32'h0000_0001, OKAY);
    collide_err = 1'b0;
    read_expect(ADDR_ERR, 32'h0000_00D3, OKAY);
    write_expect(ADDR_ERR, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_ERR, 32'h0, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    wait_core(6);
    check(!irq, "irq low after ERR cleared");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
  endtask

  task automatic test_descriptors();
    // chunk 5: word 0 then word 1 make it valid
    write_expect(ADDR_DESC + 16'h0028, 32'h1234_0285, OKAY);
    check(!desc_valid[5], "descriptor not valid after word 0");
    write_expect(ADDR_DESC + 16'h002C, 32'hCAFE_F00D, OKAY);
    check(desc_valid[5], "descriptor valid after word 1");
    read_expect(ADDR_DESC + 16'h0028, 32'h1234_0285, OKAY);
    read_expect(ADDR_DESC + 16'h002C, 32'hCAFE_F00D, OKAY);

    // write to a valid descriptor
    write_expect(ADDR_DESC + 16'h0028, 32'h0, SLVERR);
    write_expect(ADDR_DESC + 16'h002C, 32'h0, SLVERR);
    read_expect(ADDR_DESC + 16'h0028, 32'h1234_0285, OKAY);
    read_expect(ADDR_ERR, 32'h0000_0008, OKAY);
    write_expect(ADDR_ERR, 32'h0000_0008, OKAY);

    // last chunk of the map
    write_expect(ADDR_DESC + 16'h07F8, 32'h5555_0201, OKAY);
    write_expect(ADDR_DESC + 16'h07FC, 32'hAAAA_0000, OKAY);
    check(desc_valid[255], "descriptor 255 valid");
    read_expect(ADDR_DESC + 16'h07F8, 32'h5555_0201, OKAY);

    // done queue
    write_expect(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    pulse_fin(8'd5);
    pulse_fin(8'd255);
    wait_core(6);
    check(!desc_valid[5] && !desc_valid[255], "done descriptors no longer valid");
    read_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
    check(irq, "irq high on DONE");
    read_expect(ADDR_DONE, 32'h8012_3405, OKAY);
    read_expect(ADDR_DONE, 32'h8055_55FF, OKAY);
    read_expect(ADDR_DONE, 32'h0, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    wait_core(6);
    check(!irq, "irq low with the done queue empty");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
  endtask

  task automatic test_write_and_read_together();
    bit          write_answered;
    bit          read_answered;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    fork
      axi_write(ADDR_IRQ_ENABLE, 32'h2, 4'hF, write_answered, write_resp);
      axi_read(ADDR_IRQ_ENABLE, read_answered, read_resp, data);
    join
    check(write_answered && write_resp === OKAY, "write beside a read answered OKAY");
    check(read_answered && read_resp === OKAY, "read beside a write answered OKAY");
    check_equal(data, 32'h2, "read after a write accepted first");
    write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
  endtask

  task automatic test_memory_test(input logic [5:0] wanted);
    logic [31:0] data;
    int          polls;
    write_expect(ADDR_CTRL, 32'h0000_0100, OKAY);
    read_value(ADDR_STATUS, data);
    check(data[4] && !data[5], "BIST_BUSY while the test runs");
    check(lane_enable == 4'h0, "lanes disabled by the same CTRL write");
    read_expect(ADDR_CTRL, 32'h0, OKAY);
    polls = 0;
    do begin
      wait_core(200);
      read_value(ADDR_STATUS, data);
      polls++;
    end while (data[4] && polls < 100);
    check(!data[4] && data[5], "BIST_DONE after the test");
    check(march_index == march_ops.size(), $sformatf("March C- ran %0d of %0d operations", march_index, march_ops.size()));
    check(data[6] == (wanted != '0), "BIST_FAIL matches the result");
    read_expect(ADDR_BIST_RESULT, {26'd0, wanted}, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h4, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h4, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    write_expect(ADDR_CTRL, 32'h0000_000F, OKAY);
  endtask

  // An AXI reset lands at every core cycle of a register write and of
  // a descriptor write. The core must perform each write at most once
  // and only as issued, and the first access after the reset works.
  task automatic test_axi_reset_sweep();
    logic [31:0] previous;
    logic [31:0] data;
    int          dropped;
    int          performed;
    dropped   = 0;
    performed = 0;
    for (int k = 0; k < 28; k++) begin
      logic [31:0] value;
      bit          answered;
      logic [1:0]  resp;
      value = 32'(k % 8);
      read_value(ADDR_IRQ_ENABLE, previous);
      fork
        axi_write(ADDR_IRQ_ENABLE, value, 4'hF, answered, resp);
        begin
          wait_core(k);
          pulse_axi_reset(16);
        end
      join
      check(!answered || resp === OKAY, $sformatf("AXI reset at %0d: response", k));
      dropped += answered ? 0 : 1;
      read_value(ADDR_IRQ_ENABLE, data);
      check(data == previous || data == value, $sformatf("AXI reset at %0d: IRQ_ENABLE 0x%0h", k, data));
      read_expect(ADDR_CTRL, 32'hF, OKAY);
    end

    // descriptor write held off by allocation reads
    for (int k = 0; k < 28; k++) begin
      logic [7:0]  chunk;
      bit          answered;
      logic [1:0]  resp;
      chunk = 8'(16 + k);
      write_expect(ADDR_DESC + 16'(8 * chunk), 32'h0000_0000 | chunk, OKAY);
      fork
        begin
          @(negedge clk);
          desc_rd = k >= 14;
          axi_write(ADDR_DESC + 16'(8 * chunk + 4), 32'hD000_0000 | chunk, 4'hF, answered, resp);
        end
        begin
          wait_core(k % 14);
          pulse_axi_reset(16);
          fork
            read_expect(ADDR_ID, 32'h5253_4501, OKAY);
            begin
              wait_core(40);
              desc_rd = 1'b0;
            end
          join
        end
      join
      check(!answered || resp === OKAY, $sformatf("AXI reset at %0d on DESC: response", k));
      dropped   += answered ? 0 : 1;
      performed += !answered && desc_valid[chunk] ? 1 : 0;
      if (desc_valid[chunk]) begin
        read_expect(ADDR_DESC + 16'(8 * chunk), 32'h0000_0000 | chunk, OKAY);
        read_expect(ADDR_DESC + 16'(8 * chunk + 4), 32'hD000_0000 | chunk, OKAY);
      end
    end
    $display("AXI reset sweep: %0d of 56 accesses dropped, %0d dropped descriptor writes performed", dropped, performed);
    check(dropped > 0 && performed > 0, "AXI reset sweep reaches dropped and performed accesses");
  endtask

  // A core reset lands on an access that the scheduler holds off, so
  // the access is still pending and must be answered with SLVERR.
  task automatic test_core_reset();
    int          slverr_count;
    bit          answered;
    logic [1:0]  resp;
    logic [31:0] data;
    write_expect(ADDR_CTRL, 32'h3, OKAY);
    write_expect(ADDR_IRQ_ENABLE, 32'h5, OKAY);
    @(negedge clk);
    desc_rd = 1'b1;
    fork
      axi_read(ADDR_DESC, answered, resp, data);
      begin
        wait_core(30);
        pulse_core_reset(16);
        desc_rd = 1'b0;
      end
    join
    check(answered && resp === SLVERR, "access pending at a core reset answered SLVERR");
    read_expect(ADDR_CTRL, 32'hF, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);

    // access presented during a core reset waits for its end
    fork
      pulse_core_reset(16);
      begin
        wait_core(8);
        read_expect(ADDR_ID, 32'h5253_4501, OKAY);
      end
    join

    // core reset swept across an ordinary write
    slverr_count = 0;
    for (int k = 0; k < 16; k++) begin
      fork
        axi_write(ADDR_IRQ_ENABLE, 32'h3, 4'hF, answered, resp);
        begin
          wait_core(k);
          pulse_core_reset(16);
        end
      join
      check(answered && (resp === OKAY || resp === SLVERR), $sformatf("core reset at %0d: answered", k));
      slverr_count += resp === SLVERR ? 1 : 0;
      read_value(ADDR_IRQ_ENABLE, data);
      check(data == 32'h0 || (data == 32'h3 && resp === OKAY), $sformatf("core reset at %0d: IRQ_ENABLE", k));
      write_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    end

    $display("core reset sweep: %0d of 16 writes answered SLVERR", slverr_count);
    check(slverr_count > 0 && slverr_count < 16, "core reset sweep reaches both answers");

    // both resets together, then the first access
    fork
      pulse_core_reset(16);
      pulse_axi_reset(16);
    join
    read_expect(ADDR_ID, 32'h5253_4501, OKAY);
  endtask

  task automatic test_tamper();
    wait_core(20);
    tamper_active = 1'b1;
    wait_core(20);
    tamper_active = 1'b0;
  endtask

  // ---- sequence --------------------------------------------------
  initial begin
    logic [5:0] bist_wanted;
    string      fault_name;
    tamper_enable   = $test$plusargs("tamper_axi_enable");
    lane_fail_index = -1;
    void'($value$plusargs("lane_fail=%d", lane_fail_index));
    bist_wanted = '0;
    if (lane_fail_index >= 0) begin
      bist_wanted[lane_fail_index] = 1'b1;
    end
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      bist_wanted[4] = fault_name == "tb_control.u_scheduler.u_desc_ram.g_256x64.u_ram";
      bist_wanted[5] = fault_name == "tb_control.u_scheduler.u_arr_ram.g_256x32.u_ram";
    end

    build_march();
    release_resets();
    if (tamper_enable) begin
      test_tamper();
    end
    test_first_access();
    test_registers();
    test_errors();
    test_descriptors();
    test_write_and_read_together();
    test_memory_test(bist_wanted);
    test_axi_reset_sweep();
    test_core_reset();
    test_first_access();

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_control FAILED");
    end
    $display("tb_control PASSED");
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $fatal(1, "tb_control timed out");
  end

endmodule
