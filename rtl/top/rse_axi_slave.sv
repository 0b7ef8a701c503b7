// ------------------------------------------------------------------
// rse_axi_slave.sv    AXI4-Lite slave on the AXI clock
// ------------------------------------------------------------------

module rse_axi_slave
  import rse_pkg::*;
(
  input  logic                  clk_axi,
  input  logic                  rst_n,
  input  logic                  core_rst_n,

  // ---- AXI4-Lite -------------------------------------------------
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

  // ---- request to the register file, core domain -----------------
  output logic                  request,
  output logic                  request_write,
  output logic [AXI_ADDR_W-1:2] request_addr,
  output logic [AXI_DATA_W-1:0] request_wdata,
  output logic                  request_strobe_full,
  input  logic                  answer,
  input  logic                  regfile_busy,
  input  logic [1:0]            answer_resp,
  input  logic [AXI_DATA_W-1:0] answer_rdata,
  input  logic                  irq_pending
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---- request handshake -----------------------------------------
  // The slave and the register file trade a four-phase level handshake.
  // The slave raises request with the access already in its registers,
  // the register file copies the access on the first core edge that
  // sees request and raises answer once it is performed, and both
  // levels fall in turn. Every signal the core samples is a register
  // on clk_axi, so it changes only on the shared AXI edge and is seen
  // settled for two core edges.
  //
  // A reset of one side alone is the hazard. A toggle handshake would
  // see a new request when the AXI reset returns its toggle to 0, so a
  // level is used, and the AXI reset only withdraws it. The core always
  // finishes an access it has copied, whatever happens to request, and
  // keeps regfile_busy at 1 until it has answered and seen request fall.
  // The slave accepts no new access while regfile_busy is 1, or the
  // late answer of a withdrawn access would be taken for the new one.
  // The slave loads its access registers only at acceptance, so the
  // core never sees a request whose address and data are not the ones
  // accepted with it. A core reset is seen one AXI edge late in
  // core_running, after answer has already cleared, and the access then
  // pending is answered with SLVERR.

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_READ_ACCEPT,
    STATE_PENDING,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  state_t     state;
  logic       core_running;
  logic       open;
  logic       accept_write;
  logic       accept_read;
  logic [1:0] response;

  // ---- core reset observation ------------------------------------
  always_ff @(posedge clk_axi) begin
    core_running <= core_rst_n;
  end

  assign open = rst_n && core_running;

  // ---- handshakes ------------------------------------------------
  assign axi_awready = open && state == STATE_WRITE_ACCEPT;
  assign axi_wready  = open && state == STATE_WRITE_ACCEPT;
  assign axi_arready = open && state == STATE_READ_ACCEPT;
  assign axi_bvalid  = rst_n && state == STATE_WRITE_RESPONSE;
  assign axi_rvalid  = rst_n && state == STATE_READ_RESPONSE;
  assign axi_bresp   = response;
  assign axi_rresp   = response;

  assign accept_write = axi_awready && axi_awvalid && axi_wvalid;
  assign accept_read  = axi_arready && axi_arvalid;

  // ---- access state ----------------------------------------------
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      state   <= STATE_IDLE;
      request <= 1'b0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (open && !regfile_busy && axi_awvalid && axi_wvalid) begin
            state <= STATE_WRITE_ACCEPT;
          end else if (open && !regfile_busy && axi_arvalid) begin
            state <= STATE_READ_ACCEPT;
          end
        end
        STATE_WRITE_ACCEPT: begin
          state   <= accept_write ? STATE_PENDING : STATE_IDLE;
          request <= accept_write;
        end
        STATE_READ_ACCEPT: begin
          state   <= accept_read ? STATE_PENDING : STATE_IDLE;
          request <= accept_read;
        end
        STATE_PENDING: begin
          if (!core_running || answer) begin
            state   <= request_write ? STATE_WRITE_RESPONSE : STATE_READ_RESPONSE;
            request <= 1'b0;
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (axi_bready) begin
            state <= STATE_IDLE;
          end
        end
        STATE_READ_RESPONSE: begin
          if (axi_rready) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state   <= STATE_IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // ---- access registers ------------------------------------------
  always_ff @(posedge clk_axi) begin
    if (accept_write) begin
      request_write       <= 1'b1;
      request_addr        <= axi_awaddr[AXI_ADDR_W-1:2];
      request_wdata       <= axi_wdata;
      request_strobe_full <= &axi_wstrb;
    end else if (accept_read) begin
      request_write       <= 1'b0;
      request_addr        <= axi_araddr[AXI_ADDR_W-1:2];
      request_strobe_full <= 1'b1;
    end
  end

  // ---- response registers ----------------------------------------
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      response <= RESP_OKAY;
    end else if (state == STATE_PENDING && !core_running) begin
      response <= RESP_SLVERR;
    end else if (state == STATE_PENDING && answer) begin
      response <= answer_resp;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (state == STATE_PENDING && core_running && answer) begin
      axi_rdata <= answer_rdata;
    end
  end

  // ---- interrupt -------------------------------------------------
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

endmodule
