// ------------------------------------------------------------------
// rse_regfile.sv    control and status registers, core domain
// ------------------------------------------------------------------

module rse_regfile
  import rse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ---- request from the AXI slave --------------------------------
  input  logic                      request,
  input  logic                      request_write,
  input  logic [AXI_ADDR_W-1:2]     request_addr,
  input  logic [AXI_DATA_W-1:0]     request_wdata,
  input  logic                      request_strobe_full,
  output logic                      answer,
  output logic                      busy,
  output logic [1:0]                answer_resp,
  output logic [AXI_DATA_W-1:0]     answer_rdata,
  output logic                      irq_pending,

  // ---- lanes -----------------------------------------------------
  output logic [LANES-1:0]          lane_enable,
  input  logic [LANES-1:0]          lane_busy,
  input  logic [LANES*(PARK_W+1)-1:0] lane_parked,
  input  logic [LANES-1:0]          lane_error,

  // ---- tracker and scheduler -------------------------------------
  input  logic                      trk_idle,
  output logic                      desc_req,
  output logic                      desc_write,
  output logic [CHUNK_W-1:0]        desc_chunk,
  output logic                      desc_word,
  output logic [31:0]               desc_wdata,
  input  logic                      desc_ack,
  input  logic                      desc_refused,
  input  logic [31:0]               desc_rdata,
  output logic                      done_pop,
  input  logic [31:0]               done_head,
  input  logic                      err_nodesc,
  input  logic                      err_lane,
  input  logic                      err_done_overflow,

  // ---- memory test -----------------------------------------------
  output logic                      bist_start,
  input  logic                      bist_busy,
  input  logic                      bist_done,
  input  logic                      bist_finish,
  input  logic [5:0]                bist_result
);

  // ---- register map ----------------------------------------------
  localparam logic [31:0] ID_VALUE = 32'h5253_4501;

  localparam logic [3:0] WORD_ID          = 4'd0;
  localparam logic [3:0] WORD_CTRL        = 4'd1;
  localparam logic [3:0] WORD_STATUS      = 4'd2;
  localparam logic [3:0] WORD_IRQ_STATUS  = 4'd3;
  localparam logic [3:0] WORD_IRQ_ENABLE  = 4'd4;
  localparam logic [3:0] WORD_ERR         = 4'd5;
  localparam logic [3:0] WORD_DONE        = 4'd6;
  localparam logic [3:0] WORD_BIST_RESULT = 4'd7;
  localparam logic [3:0] WORD_PARKED0     = 4'd8;
  localparam logic [3:0] WORD_PARKED3     = 4'd11;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_DESCRIPTOR,
    STATE_ANSWER
  } state_t;

  state_t                  state;
  logic                    access_write;
  logic [AXI_ADDR_W-1:2]   access_word;
  logic [AXI_DATA_W-1:0]   access_wdata;
  logic                    access_strobe_full;

  logic                    hit_local;
  logic                    hit_descriptor;
  logic [3:0]              local_word;
  logic                    local_write;
  logic [AXI_DATA_W-1:0]   local_rdata;

  logic [2:0]              irq_enable;
  logic                    irq_bist;
  logic [7:0]              err;
  logic [7:0]              err_set;
  logic [7:0]              err_clear;
  logic [2:0]              irq_status;
  logic                    desc_busy;

  // ---- access capture --------------------------------------------
  // The AXI slave holds these inputs still from the edge that raises
  // request until answer is seen, but they are copied anyway so that a
  // withdrawn request cannot disturb an access already under way.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request) begin
      access_write       <= request_write;
      access_word        <= request_addr;
      access_wdata       <= request_wdata;
      access_strobe_full <= request_strobe_full;
    end
  end

  // ---- decode ----------------------------------------------------
  assign busy = state != STATE_IDLE;

  assign local_word     = access_word[5:2];
  assign hit_local      = access_word[AXI_ADDR_W-1:6] == '0 && local_word <= WORD_PARKED3;
  assign hit_descriptor = access_word[AXI_ADDR_W-1:11] == 5'b00001;
  assign local_write    = state == STATE_EXECUTE && hit_local && access_write && access_strobe_full;

  // ---- access sequence -------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= STATE_IDLE;
      answer   <= 1'b0;
      desc_req <= 1'b0;
      done_pop <= 1'b0;
    end else begin
      desc_req <= 1'b0;
      done_pop <= 1'b0;
      unique case (state)
        STATE_IDLE: begin
          if (request) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (hit_descriptor && (access_strobe_full || !access_write)) begin
            state    <= STATE_DESCRIPTOR;
            desc_req <= 1'b1;
          end else begin
            state  <= STATE_ANSWER;
            answer <= 1'b1;
          end
          done_pop <= hit_local && !access_write && local_word == WORD_DONE && done_head[31];
        end
        STATE_DESCRIPTOR: begin
          if (desc_ack) begin
            state  <= STATE_ANSWER;
            answer <= 1'b1;
          end
        end
        STATE_ANSWER: begin
          if (!request) begin
            state  <= STATE_IDLE;
            answer <= 1'b0;
          end
        end
        default: begin
          state  <= STATE_IDLE;
          answer <= 1'b0;
        end
      endcase
    end
  end

  // ---- answer ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      answer_rdata <= local_rdata;
      if (!hit_local && !hit_descriptor) begin
        answer_resp <= RESP_DECERR;
      end else if (access_write && !access_strobe_full) begin
        answer_resp <= RESP_SLVERR;
      end else begin
        answer_resp <= RESP_OKAY;
      end
    end else if (state == STATE_DESCRIPTOR && desc_ack) begin
      answer_rdata <= access_write ? '0 : desc_rdata;
      answer_resp  <= desc_refused ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // ---- descriptor access -----------------------------------------
  assign desc_write = access_write;
  assign desc_chunk = access_word[10:3];
  assign desc_word  = access_word[2];
  assign desc_wdata = access_wdata;
  assign desc_busy  = state == STATE_DESCRIPTOR && desc_ack && desc_refused;

  // ---- control ---------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '1;
      irq_enable  <= '0;
      bist_start  <= 1'b0;
    end else begin
      bist_start <= local_write && local_word == WORD_CTRL && access_wdata[8];
      if (local_write && local_word == WORD_CTRL) begin
        lane_enable <= access_wdata[LANES-1:0];
      end
      if (local_write && local_word == WORD_IRQ_ENABLE) begin
        irq_enable <= access_wdata[2:0];
      end
    end
  end

  // ---- errors ----------------------------------------------------
  // A new error event wins over a clear of the same bit in one cycle,
  // so that no event is lost.
  assign err_set   = {lane_error, desc_busy, err_done_overflow, err_lane, err_nodesc};
  assign err_clear = local_write && local_word == WORD_ERR ? access_wdata[7:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err <= '0;
    end else begin
      err <= (err & ~err_clear) | err_set;
    end
  end

  // ---- interrupt -------------------------------------------------
  assign irq_status = {irq_bist, err != '0, done_head[31]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_bist    <= 1'b0;
      irq_pending <= 1'b0;
    end else begin
      if (bist_finish) begin
        irq_bist <= 1'b1;
      end else if (local_write && local_word == WORD_IRQ_STATUS && access_wdata[2]) begin
        irq_bist <= 1'b0;
      end
      irq_pending <= (irq_status & irq_enable) != '0;
    end
  end

  // ---- read data -------------------------------------------------
  always_comb begin
    local_rdata = '0;
    unique case (local_word) inside
      WORD_ID:          local_rdata = ID_VALUE;
      WORD_CTRL:        local_rdata[LANES-1:0] = lane_enable;
      WORD_STATUS:      local_rdata[7:0] = {trk_idle, bist_result != '0, bist_done, bist_busy, lane_busy};
      WORD_IRQ_STATUS:  local_rdata[2:0] = irq_status;
      WORD_IRQ_ENABLE:  local_rdata[2:0] = irq_enable;
      WORD_ERR:         local_rdata[7:0] = err;
      WORD_DONE:        local_rdata = done_head[31] ? done_head : '0;
      WORD_BIST_RESULT: local_rdata[5:0] = bist_result;
      [WORD_PARKED0:WORD_PARKED3]: begin
        local_rdata[PARK_W:0] = lane_parked[local_word[1:0] * (PARK_W + 1) +: PARK_W + 1];
      end
      default: begin
        local_rdata = '0;
      end
    endcase
  end

endmodule
