// ------------------------------------------------------------------
// rse_tb_axi_master.sv    AXI4-Lite master and port timing checks
// ------------------------------------------------------------------

module rse_tb_axi_master
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_edge,
  input  logic                  axi_rst_n,
  input  logic                  judge,
  input  longint                edge_count,

  output logic                  awvalid,
  input  logic                  awready,
  output logic [AXI_ADDR_W-1:0] awaddr,
  output logic                  wvalid,
  input  logic                  wready,
  output logic [AXI_DATA_W-1:0] wdata,
  output logic [3:0]            wstrb,
  input  logic                  bvalid,
  output logic                  bready,
  input  logic [1:0]            bresp,
  output logic                  arvalid,
  input  logic                  arready,
  output logic [AXI_ADDR_W-1:0] araddr,
  input  logic                  rvalid,
  output logic                  rready,
  input  logic [AXI_DATA_W-1:0] rdata,
  input  logic [1:0]            rresp,
  input  logic                  irq
);

  localparam realtime DRIVE_DELAY = 100ps;

  localparam int HANDSHAKE_LIMIT = 400;

  int     errors         = 0;
  bit     expect_b       = 1'b0;
  bit     expect_r       = 1'b0;
  int     last_latency   = 0;
  int     ready_delay    = 0;
  longint accepted_at    = 0;
  longint finished_at    = 0;
  longint last_valid_at  = 0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL axi: %s (edge %0d)", text, edge_count);
  endfunction

  // ---- requests --------------------------------------------------
  // Callers hand their access to the one process below, which keeps the
  // bench's code small however many places make accesses.
  bit                    request   = 1'b0;
  bit                    is_write  = 1'b0;
  logic [AXI_ADDR_W-1:0] req_addr  = '0;
  logic [AXI_DATA_W-1:0] req_data  = '0;
  logic [3:0]            req_strb  = '0;
  logic [AXI_DATA_W-1:0] got_data  = '0;
  logic [1:0]            got_resp  = '0;
  bit                    got_done  = 1'b0;

  // Starts at the next AXI edge. A reset seen at a later AXI edge drops
  // the access, as the master's own reset would, and returns done = 0.
  task automatic write(input logic [AXI_ADDR_W-1:0] addr, input logic [AXI_DATA_W-1:0] data,
                       input logic [3:0] strb, output logic [1:0] resp, output bit done);
    wait (!request);
    is_write = 1'b1;
    req_addr = addr;
    req_data = data;
    req_strb = strb;
    request  = 1'b1;
    wait (!request);
    resp = got_resp;
    done = got_done;
  endtask

  task automatic read(input logic [AXI_ADDR_W-1:0] addr, output logic [AXI_DATA_W-1:0] data,
                      output logic [1:0] resp, output bit done);
    wait (!request);
    is_write = 1'b0;
    req_addr = addr;
    request  = 1'b1;
    wait (!request);
    data = got_data;
    resp = got_resp;
    done = got_done;
  endtask

  // ---- protocol --------------------------------------------------
  // With ready_delay above 0 the master holds bready or rready at 0 for
  // that many AXI edges of a valid response, which must stay offered.
  initial begin
    bit aw_taken;
    bit w_taken;
    bit ready_now;
    int waited;
    int held;
    forever begin
      wait (request);
      @(posedge clk iff axi_edge);
      ready_now = (ready_delay == 0);
      held      = 0;
      if (is_write) begin
        awvalid <= #(DRIVE_DELAY) 1'b1;
        awaddr  <= #(DRIVE_DELAY) req_addr;
        wvalid  <= #(DRIVE_DELAY) 1'b1;
        wdata   <= #(DRIVE_DELAY) req_data;
        wstrb   <= #(DRIVE_DELAY) req_strb;
        bready  <= #(DRIVE_DELAY) ready_now;
      end else begin
        arvalid <= #(DRIVE_DELAY) 1'b1;
        araddr  <= #(DRIVE_DELAY) req_addr;
        rready  <= #(DRIVE_DELAY) ready_now;
      end
      aw_taken      = 1'b0;
      w_taken       = 1'b0;
      waited        = 0;
      got_done      = 1'b0;
      got_resp      = 2'b11;
      got_data      = '0;
      last_valid_at = edge_count;

      while (!got_done) begin
        @(posedge clk iff axi_edge);
        waited++;
        if (!axi_rst_n) begin
          break;
        end
        if ((is_write && expect_b && bvalid) || (!is_write && expect_r && rvalid)) begin
          if (ready_now) begin
            got_data = is_write ? '0 : rdata;
            got_resp = is_write ? bresp : rresp;
            got_done = 1'b1;
          end else begin
            held++;
            if (held >= ready_delay) begin
              ready_now = 1'b1;
              bready   <= #(DRIVE_DELAY) is_write;
              rready   <= #(DRIVE_DELAY) !is_write;
            end
          end
        end else if (held > 0) begin
          fail($sformatf("response to %h withdrawn before its ready", req_addr));
        end
        if (got_done) begin
          last_latency = int'(edge_count - last_valid_at);
          finished_at  = edge_count;
          break;
        end
        if (is_write && !aw_taken && awready) begin
          aw_taken  = 1'b1;
          awvalid  <= #(DRIVE_DELAY) 1'b0;
        end
        if (is_write && !w_taken && wready) begin
          w_taken  = 1'b1;
          wvalid  <= #(DRIVE_DELAY) 1'b0;
        end
        if (is_write && aw_taken && w_taken && !expect_b) begin
          expect_b    = 1'b1;
          accepted_at = edge_count;
        end
        if (!is_write && arvalid && arready) begin
          arvalid     <= #(DRIVE_DELAY) 1'b0;
          expect_r     = 1'b1;
          accepted_at  = edge_count;
        end
        if (waited > HANDSHAKE_LIMIT) begin
          fail($sformatf("access to %h got no response", req_addr));
          break;
        end
      end

      awvalid <= #(DRIVE_DELAY) 1'b0;
      wvalid  <= #(DRIVE_DELAY) 1'b0;
      bready  <= #(DRIVE_DELAY) 1'b0;
      arvalid <= #(DRIVE_DELAY) 1'b0;
      rready  <= #(DRIVE_DELAY) 1'b0;
      expect_b = 1'b0;
      expect_r = 1'b0;
      request  = 1'b0;
    end
  end

  // ---- response checks -------------------------------------------
  // Checked at the core edge between two AXI edges, after this side
  // has acted on the last one.
  always @(posedge clk) begin
    if (judge && !axi_edge && axi_rst_n) begin
      if (bvalid && !expect_b) begin
        fail("B response with no write accepted");
      end
      if (rvalid && !expect_r) begin
        fail("R response with no read accepted");
      end
    end
  end

  // ---- clock domain of the outputs -------------------------------
  logic [AXI_DATA_W+8:0] axi_now;
  logic [AXI_DATA_W+8:0] axi_before    = '0;
  logic                  irq_before    = 1'b0;
  bit                    before_axi    = 1'b0;
  bit                    before_judged = 1'b0;

  assign axi_now = {awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata};

  always @(posedge clk) begin
    if (judge && before_judged && !before_axi) begin
      if (axi_now !== axi_before) begin
        fail($sformatf("AXI outputs changed at a core edge without clk_axi: %h to %h",
                       axi_before, axi_now));
      end
      if (irq !== irq_before) begin
        fail($sformatf("irq changed to %b at a core edge without clk_axi", irq));
      end
    end
    axi_before    = axi_now;
    irq_before    = irq;
    before_axi    = axi_edge;
    before_judged = judge;
  end

endmodule
