// ------------------------------------------------------------------
// rse_top.sv    four-lane ring reduce-scatter engine, block top
// ------------------------------------------------------------------

module rse_top
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_axi_en,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,

  // ---- lane 0 ring ingress and staging fill, west ----------------
  input  logic                  ring_in0_valid,
  input  logic [HDR_W-1:0]      ring_in0_hdr,
  input  logic [FLIT_W-1:0]     ring_in0_data,
  output logic                  ring_in0_credit,
  output logic                  ring_in0_rx_ready,
  input  logic                  ring_in0_tx_ready,
  input  logic                  fill0_valid,
  output logic                  fill0_ready,
  input  logic [FILL_W-1:0]     fill0_data,
  input  logic [CHUNK_W-1:0]    fill0_chunk,
  input  logic                  fill0_last,

  // ---- lane 0 ring egress, east ----------------------------------
  output logic                  ring_out0_valid,
  output logic [HDR_W-1:0]      ring_out0_hdr,
  output logic [FLIT_W-1:0]     ring_out0_data,
  input  logic                  ring_out0_credit,
  input  logic                  ring_out0_rx_ready,
  output logic                  ring_out0_tx_ready,

  // ---- lane 1 ring ingress and staging fill, west ----------------
  input  logic                  ring_in1_valid,
  input  logic [HDR_W-1:0]      ring_in1_hdr,
  input  logic [FLIT_W-1:0]     ring_in1_data,
  output logic                  ring_in1_credit,
  output logic                  ring_in1_rx_ready,
  input  logic                  ring_in1_tx_ready,
  input  logic                  fill1_valid,
  output logic                  fill1_ready,
  input  logic [FILL_W-1:0]     fill1_data,
  input  logic [CHUNK_W-1:0]    fill1_chunk,
  input  logic                  fill1_last,

  // ---- lane 1 ring egress, east ----------------------------------
  output logic                  ring_out1_valid,
  output logic [HDR_W-1:0]      ring_out1_hdr,
  output logic [FLIT_W-1:0]     ring_out1_data,
  input  logic                  ring_out1_credit,
  input  logic                  ring_out1_rx_ready,
  output logic                  ring_out1_tx_ready,

  // ---- lane 2 ring ingress and staging fill, west ----------------
  input  logic                  ring_in2_valid,
  input  logic [HDR_W-1:0]      ring_in2_hdr,
  input  logic [FLIT_W-1:0]     ring_in2_data,
  output logic                  ring_in2_credit,
  output logic                  ring_in2_rx_ready,
  input  logic                  ring_in2_tx_ready,
  input  logic                  fill2_valid,
  output logic                  fill2_ready,
  input  logic [FILL_W-1:0]     fill2_data,
  input  logic [CHUNK_W-1:0]    fill2_chunk,
  input  logic                  fill2_last,

  // ---- lane 2 ring egress, east ----------------------------------
  output logic                  ring_out2_valid,
  output logic [HDR_W-1:0]      ring_out2_hdr,
  output logic [FLIT_W-1:0]     ring_out2_data,
  input  logic                  ring_out2_credit,
  input  logic                  ring_out2_rx_ready,
  output logic                  ring_out2_tx_ready,

  // ---- lane 3 ring ingress and staging fill, west ----------------
  input  logic                  ring_in3_valid,
  input  logic [HDR_W-1:0]      ring_in3_hdr,
  input  logic [FLIT_W-1:0]     ring_in3_data,
  output logic                  ring_in3_credit,
  output logic                  ring_in3_rx_ready,
  input  logic                  ring_in3_tx_ready,
  input  logic                  fill3_valid,
  output logic                  fill3_ready,
  input  logic [FILL_W-1:0]     fill3_data,
  input  logic [CHUNK_W-1:0]    fill3_chunk,
  input  logic                  fill3_last,

  // ---- lane 3 ring egress, east ----------------------------------
  output logic                  ring_out3_valid,
  output logic [HDR_W-1:0]      ring_out3_hdr,
  output logic [FLIT_W-1:0]     ring_out3_data,
  input  logic                  ring_out3_credit,
  input  logic                  ring_out3_rx_ready,
  output logic                  ring_out3_tx_ready,

  // ---- AXI4-Lite and interrupt, north, on clk_axi ----------------
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [AXI_ADDR_W-1:0] axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [AXI_DATA_W-1:0] axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [AXI_DATA_W-1:0] axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  irq,

  // ---- pass-through bus, north to south ----------------------------
  input  logic [PASS_W-1:0]     pass_in,
  output logic [PASS_W-1:0]     pass_out,

  // ---- scan, south -------------------------------------------------
  input  logic                  test_mode,
  input  logic                  scan_enable,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  // ---- clock and reset -------------------------------------------
  logic                  clk_axi;
  logic                  top_rst_n;
  logic [LANES-1:0]      lane_rst_n;
  logic                  axi_slave_rst_n;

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

  // ---- lane signals ----------------------------------------------
  logic                   lane_req_valid [LANES];
  logic [CHUNK_W-1:0]     lane_req_chunk [LANES];
  logic [1:0]             lane_req_kind  [LANES];
  logic                   lane_cmp_valid [LANES];
  logic [CHUNK_W-1:0]     lane_cmp_chunk [LANES];
  logic                   lane_trk_ready [LANES];
  logic                   lane_rel_valid [LANES];
  logic [CHUNK_W-1:0]     lane_rel_chunk [LANES];
  logic                   lane_enable    [LANES];
  logic                   lane_busy      [LANES];
  logic [PARK_W:0]        lane_parked    [LANES];
  logic                   lane_error     [LANES];
  logic                   lane_bist_start;
  logic                   lane_bist_done [LANES];
  logic                   lane_bist_fail [LANES];
  logic [LANE_CHAINS-1:0] lane_scan_in   [LANES];
  logic [LANE_CHAINS-1:0] lane_scan_out  [LANES];

  // ---- lanes -----------------------------------------------------
  rse_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_rst_n[0]),
    .ring_in_valid     (ring_in0_valid),
    .ring_in_hdr       (ring_in0_hdr),
    .ring_in_data      (ring_in0_data),
    .ring_in_credit    (ring_in0_credit),
    .ring_in_rx_ready  (ring_in0_rx_ready),
    .ring_in_tx_ready  (ring_in0_tx_ready),
    .fill_valid        (fill0_valid),
    .fill_ready        (fill0_ready),
    .fill_data         (fill0_data),
    .fill_chunk        (fill0_chunk),
    .fill_last         (fill0_last),
    .ring_out_valid    (ring_out0_valid),
    .ring_out_hdr      (ring_out0_hdr),
    .ring_out_data     (ring_out0_data),
    .ring_out_credit   (ring_out0_credit),
    .ring_out_rx_ready (ring_out0_rx_ready),
    .ring_out_tx_ready (ring_out0_tx_ready),
    .trk_req_valid     (lane_req_valid[0]),
    .trk_req_chunk     (lane_req_chunk[0]),
    .trk_req_kind      (lane_req_kind[0]),
    .trk_cmp_valid     (lane_cmp_valid[0]),
    .trk_cmp_chunk     (lane_cmp_chunk[0]),
    .trk_ready         (lane_trk_ready[0]),
    .trk_rel_valid     (lane_rel_valid[0]),
    .trk_rel_chunk     (lane_rel_chunk[0]),
    .csr_enable        (lane_enable[0]),
    .csr_busy          (lane_busy[0]),
    .csr_parked        (lane_parked[0]),
    .csr_error         (lane_error[0]),
    .mbist_start       (lane_bist_start),
    .mbist_done        (lane_bist_done[0]),
    .mbist_fail        (lane_bist_fail[0]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (lane_scan_in[0]),
    .scan_out          (lane_scan_out[0])
  );

  rse_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_rst_n[1]),
    .ring_in_valid     (ring_in1_valid),
    .ring_in_hdr       (ring_in1_hdr),
    .ring_in_data      (ring_in1_data),
    .ring_in_credit    (ring_in1_credit),
    .ring_in_rx_ready  (ring_in1_rx_ready),
    .ring_in_tx_ready  (ring_in1_tx_ready),
    .fill_valid        (fill1_valid),
    .fill_ready        (fill1_ready),
    .fill_data         (fill1_data),
    .fill_chunk        (fill1_chunk),
    .fill_last         (fill1_last),
    .ring_out_valid    (ring_out1_valid),
    .ring_out_hdr      (ring_out1_hdr),
    .ring_out_data     (ring_out1_data),
    .ring_out_credit   (ring_out1_credit),
    .ring_out_rx_ready (ring_out1_rx_ready),
    .ring_out_tx_ready (ring_out1_tx_ready),
    .trk_req_valid     (lane_req_valid[1]),
    .trk_req_chunk     (lane_req_chunk[1]),
    .trk_req_kind      (lane_req_kind[1]),
    .trk_cmp_valid     (lane_cmp_valid[1]),
    .trk_cmp_chunk     (lane_cmp_chunk[1]),
    .trk_ready         (lane_trk_ready[1]),
    .trk_rel_valid     (lane_rel_valid[1]),
    .trk_rel_chunk     (lane_rel_chunk[1]),
    .csr_enable        (lane_enable[1]),
    .csr_busy          (lane_busy[1]),
    .csr_parked        (lane_parked[1]),
    .csr_error         (lane_error[1]),
    .mbist_start       (lane_bist_start),
    .mbist_done        (lane_bist_done[1]),
    .mbist_fail        (lane_bist_fail[1]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (lane_scan_in[1]),
    .scan_out          (lane_scan_out[1])
  );

  rse_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_rst_n[2]),
    .ring_in_valid     (ring_in2_valid),
    .ring_in_hdr       (ring_in2_hdr),
    .ring_in_data      (ring_in2_data),
    .ring_in_credit    (ring_in2_credit),
    .ring_in_rx_ready  (ring_in2_rx_ready),
    .ring_in_tx_ready  (ring_in2_tx_ready),
    .fill_valid        (fill2_valid),
    .fill_ready        (fill2_ready),
    .fill_data         (fill2_data),
    .fill_chunk        (fill2_chunk),
    .fill_last         (fill2_last),
    .ring_out_valid    (ring_out2_valid),
    .ring_out_hdr      (ring_out2_hdr),
    .ring_out_data     (ring_out2_data),
    .ring_out_credit   (ring_out2_credit),
    .ring_out_rx_ready (ring_out2_rx_ready),
    .ring_out_tx_ready (ring_out2_tx_ready),
    .trk_req_valid     (lane_req_valid[2]),
    .trk_req_chunk     (lane_req_chunk[2]),
    .trk_req_kind      (lane_req_kind[2]),
    .trk_cmp_valid     (lane_cmp_valid[2]),
    .trk_cmp_chunk     (lane_cmp_chunk[2]),
    .trk_ready         (lane_trk_ready[2]),
    .trk_rel_valid     (lane_rel_valid[2]),
    .trk_rel_chunk     (lane_rel_chunk[2]),
    .csr_enable        (lane_enable[2]),
    .csr_busy          (lane_busy[2]),
    .csr_parked        (lane_parked[2]),
    .csr_error         (lane_error[2]),
    .mbist_start       (lane_bist_start),
    .mbist_done        (lane_bist_done[2]),
    .mbist_fail        (lane_bist_fail[2]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (lane_scan_in[2]),
    .scan_out          (lane_scan_out[2])
  );

  rse_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_rst_n[3]),
    .ring_in_valid     (ring_in3_valid),
    .ring_in_hdr       (ring_in3_hdr),
    .ring_in_data      (ring_in3_data),
    .ring_in_credit    (ring_in3_credit),
    .ring_in_rx_ready  (ring_in3_rx_ready),
    .ring_in_tx_ready  (ring_in3_tx_ready),
    .fill_valid        (fill3_valid),
    .fill_ready        (fill3_ready),
    .fill_data         (fill3_data),
    .fill_chunk        (fill3_chunk),
    .fill_last         (fill3_last),
    .ring_out_valid    (ring_out3_valid),
    .ring_out_hdr      (ring_out3_hdr),
    .ring_out_data     (ring_out3_data),
    .ring_out_credit   (ring_out3_credit),
    .ring_out_rx_ready (ring_out3_rx_ready),
    .ring_out_tx_ready (ring_out3_tx_ready),
    .trk_req_valid     (lane_req_valid[3]),
    .trk_req_chunk     (lane_req_chunk[3]),
    .trk_req_kind      (lane_req_kind[3]),
    .trk_cmp_valid     (lane_cmp_valid[3]),
    .trk_cmp_chunk     (lane_cmp_chunk[3]),
    .trk_ready         (lane_trk_ready[3]),
    .trk_rel_valid     (lane_rel_valid[3]),
    .trk_rel_chunk     (lane_rel_chunk[3]),
    .csr_enable        (lane_enable[3]),
    .csr_busy          (lane_busy[3]),
    .csr_parked        (lane_parked[3]),
    .csr_error         (lane_error[3]),
    .mbist_start       (lane_bist_start),
    .mbist_done        (lane_bist_done[3]),
    .mbist_fail        (lane_bist_fail[3]),
    .test_mode         (test_mode),
    .scan_enable       (scan_enable),
    .scan_in           (lane_scan_in[3]),
    .scan_out          (lane_scan_out[3])
  );

  // ---- lane buses ------------------------------------------------
  logic [LANES-1:0]            trk_req_valid;
  logic [LANES*CHUNK_W-1:0]    trk_req_chunk;
  logic [LANES*2-1:0]          trk_req_kind;
  logic [LANES-1:0]            trk_cmp_valid;
  logic [LANES*CHUNK_W-1:0]    trk_cmp_chunk;
  logic [LANES-1:0]            trk_ready;
  logic [LANES-1:0]            trk_rel_valid;
  logic [LANES*CHUNK_W-1:0]    trk_rel_chunk;
  logic [LANES-1:0]            csr_enable;
  logic [LANES-1:0]            csr_busy;
  logic [LANES*(PARK_W+1)-1:0] csr_parked;
  logic [LANES-1:0]            csr_error;
  logic [LANES-1:0]            mbist_done;
  logic [LANES-1:0]            mbist_fail;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_bus
    assign trk_req_valid[l]                                    = lane_req_valid[l];
    assign trk_req_chunk[CHUNK_W*l +: CHUNK_W]                 = lane_req_chunk[l];
    assign trk_req_kind[2*l +: 2]                              = lane_req_kind[l];
    assign trk_cmp_valid[l]                                    = lane_cmp_valid[l];
    assign trk_cmp_chunk[CHUNK_W*l +: CHUNK_W]                 = lane_cmp_chunk[l];
    assign lane_trk_ready[l]                                   = trk_ready[l];
    assign lane_rel_valid[l]                                   = trk_rel_valid[l];
    assign lane_rel_chunk[l]                                   = trk_rel_chunk[CHUNK_W*l +: CHUNK_W];
    assign lane_enable[l]                                      = csr_enable[l];
    assign csr_busy[l]                                         = lane_busy[l];
    assign csr_parked[(PARK_W+1)*l +: PARK_W+1]                = lane_parked[l];
    assign csr_error[l]                                        = lane_error[l];
    assign mbist_done[l]                                       = lane_bist_done[l];
    assign mbist_fail[l]                                       = lane_bist_fail[l];
    assign lane_scan_in[l]                                     = scan_in[TOP_CHAINS + LANE_CHAINS*l +: LANE_CHAINS];
    assign scan_out[TOP_CHAINS + LANE_CHAINS*l +: LANE_CHAINS] = lane_scan_out[l];
  end

  // ---- top scan chains -------------------------------------------
  // Tied off until the flow stitches the top's own chains.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ---- tracker and scheduler link --------------------------------
  logic [CHUNKS-1:0]  desc_valid;
  logic [CHUNKS-1:0]  arr_valid;
  logic               desc_rd;
  logic [CHUNK_W-1:0] desc_rd_chunk;
  logic [8:0]         desc_rd_data;
  logic               arr_rd;
  logic [CHUNK_W-1:0] arr_rd_chunk;
  logic [31:0]        arr_rd_data;
  logic               arr_take;
  logic [CHUNK_W-1:0] arr_take_chunk;
  logic               arr_wb;
  logic [CHUNK_W-1:0] arr_wb_chunk;
  logic [31:0]        arr_wb_data;
  logic               fin_valid;
  logic [CHUNK_W-1:0] fin_chunk;
  logic               fin_phase;
  logic               trk_err_nodesc;
  logic               trk_err_lane;

  // ---- tracker ---------------------------------------------------
  logic trk_idle;

  rse_tracker u_tracker (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .req_valid         (trk_req_valid),
    .req_chunk         (trk_req_chunk),
    .req_kind          (trk_req_kind),
    .cmp_valid         (trk_cmp_valid),
    .cmp_chunk         (trk_cmp_chunk),
    .ready             (trk_ready),
    .rel_valid         (trk_rel_valid),
    .rel_chunk         (trk_rel_chunk),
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
    .parked_count      (),
    .idle              (trk_idle)
  );

  // ---- scheduler -------------------------------------------------
  logic        desc_req;
  logic        desc_write;
  logic [7:0]  desc_chunk;
  logic        desc_word;
  logic [31:0] desc_wdata;
  logic        desc_ack;
  logic        desc_refused;
  logic [31:0] desc_rdata;
  logic        done_pop;
  logic [31:0] done_head;
  logic        err_nodesc;
  logic        err_lane;
  logic        err_done_overflow;
  logic        bist_en;
  logic        bist_desc_ce;
  logic        bist_desc_we;
  logic [7:0]  bist_desc_addr;
  logic [63:0] bist_desc_wdata;
  logic [63:0] bist_desc_rdata;
  logic        bist_arr_ce;
  logic        bist_arr_we;
  logic [7:0]  bist_arr_addr;
  logic [31:0] bist_arr_wdata;
  logic [31:0] bist_arr_rdata;

  rse_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (top_rst_n),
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

  // ---- AXI4-Lite slave -------------------------------------------
  logic                  request;
  logic                  request_write;
  logic [AXI_ADDR_W-1:2] request_addr;
  logic [AXI_DATA_W-1:0] request_wdata;
  logic                  request_strobe_full;
  logic                  answer;
  logic                  regfile_busy;
  logic [1:0]            answer_resp;
  logic [AXI_DATA_W-1:0] answer_rdata;
  logic                  irq_pending;

  rse_axi_slave u_axi_slave (
    .clk_axi             (clk_axi),
    .rst_n               (axi_slave_rst_n),
    .core_rst_n          (top_rst_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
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

  // ---- register file ---------------------------------------------
  logic       bist_start;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_finish;
  logic [5:0] bist_result;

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
    .lane_enable         (csr_enable),
    .lane_busy           (csr_busy),
    .lane_parked         (csr_parked),
    .lane_error          (csr_error),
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

  // ---- memory test -----------------------------------------------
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
    .lane_done  (mbist_done),
    .lane_fail  (mbist_fail)
  );

  // ---- pass-through bus ------------------------------------------
  logic [PASS_W-1:0] pass_stage0;

  rse_pass_stage u_pass_stage0 (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_stage0)
  );

  rse_pass_stage u_pass_stage1 (
    .clk      (clk),
    .pass_in  (pass_stage0),
    .pass_out (pass_out)
  );

endmodule
