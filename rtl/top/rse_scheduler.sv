// ------------------------------------------------------------------
// rse_scheduler.sv    descriptor and arrival-state store, done queue
// ------------------------------------------------------------------

module rse_scheduler
  import rse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // ---- tracker ---------------------------------------------------
  output logic [CHUNKS-1:0]   desc_valid,
  output logic [CHUNKS-1:0]   arr_valid,
  input  logic                desc_rd,
  input  logic [CHUNK_W-1:0]  desc_rd_chunk,
  output logic [8:0]          desc_rd_data,
  input  logic                arr_rd,
  input  logic [CHUNK_W-1:0]  arr_rd_chunk,
  output logic [31:0]         arr_rd_data,
  input  logic                arr_take,
  input  logic [CHUNK_W-1:0]  arr_take_chunk,
  input  logic                arr_wb,
  input  logic [CHUNK_W-1:0]  arr_wb_chunk,
  input  logic [31:0]         arr_wb_data,
  input  logic                fin_valid,
  input  logic [CHUNK_W-1:0]  fin_chunk,
  input  logic                fin_phase,
  input  logic                trk_err_nodesc,
  input  logic                trk_err_lane,

  // ---- register file descriptor access ---------------------------
  input  logic                desc_req,
  input  logic                desc_write,
  input  logic [7:0]          desc_chunk,
  input  logic                desc_word,
  input  logic [31:0]         desc_wdata,
  output logic                desc_ack,
  output logic                desc_refused,
  output logic [31:0]         desc_rdata,

  // ---- done queue ------------------------------------------------
  input  logic                done_pop,
  output logic [31:0]         done_head,

  // ---- errors ----------------------------------------------------
  output logic                err_nodesc,
  output logic                err_lane,
  output logic                err_done_overflow,

  // ---- memory test -----------------------------------------------
  input  logic                bist_en,
  input  logic                bist_desc_ce,
  input  logic                bist_desc_we,
  input  logic [7:0]          bist_desc_addr,
  input  logic [63:0]         bist_desc_wdata,
  output logic [63:0]         bist_desc_rdata,
  input  logic                bist_arr_ce,
  input  logic                bist_arr_we,
  input  logic [7:0]          bist_arr_addr,
  input  logic [31:0]         bist_arr_wdata,
  output logic [31:0]         bist_arr_rdata
);

  localparam int DONE_DEPTH     = 16;
  localparam int DONE_W         = $clog2(DONE_DEPTH);
  localparam int DESC_EXPECT_RS = 9;
  localparam int DESC_EXPECT_AG = 10;
  localparam int DESC_TAG_LSB   = 16;

  // ---- register file access --------------------------------------
  logic                access_pending;
  logic                access_write;
  logic [CHUNK_W-1:0]  access_chunk;
  logic                access_word;
  logic [31:0]         access_wdata;
  logic                access_busy;
  logic                access_sram;
  logic                access_go;
  logic                access_store;
  logic                read_wait;
  logic                read_word;
  logic [31:0]         word0_hold;

  assign access_busy  = desc_valid[access_chunk];
  assign access_sram  = !access_write || (access_word && !access_busy);
  assign access_go    = access_pending && !(access_sram && (desc_rd || fin_valid));
  assign access_store = access_go && access_write && access_word && !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      read_wait      <= 1'b0;
      desc_ack       <= 1'b0;
      desc_refused   <= 1'b0;
    end else begin
      if (desc_req) begin
        access_pending <= 1'b1;
      end else if (access_go) begin
        access_pending <= 1'b0;
      end
      read_wait    <= access_go && !access_write;
      desc_ack     <= (access_go && access_write) || read_wait;
      desc_refused <= access_go && access_write && access_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_req) begin
      access_write <= desc_write;
      access_chunk <= desc_chunk;
      access_word  <= desc_word;
      access_wdata <= desc_wdata;
    end
    if (access_go && access_write && !access_word && !access_busy) begin
      word0_hold <= access_wdata;
    end
    if (access_go) begin
      read_word <= access_word;
    end
  end

  // ---- descriptor SRAM -------------------------------------------
  // A completion reads its chunk's descriptor first, the tracker then
  // reads for allocation, and a register file access waits for a cycle
  // with neither. The tracker holds its read back in a completion cycle.
  logic                desc_ce;
  logic                desc_we;
  logic [CHUNK_W-1:0]  desc_addr;
  logic [63:0]         desc_word_data;

  assign desc_ce   = fin_valid || desc_rd || (access_go && access_sram);
  assign desc_we   = access_store;
  assign desc_addr = fin_valid ? fin_chunk : (desc_rd ? desc_rd_chunk : access_chunk);

  rse_sram #(
    .DEPTH (CHUNKS),
    .WIDTH (64)
  ) u_desc_ram (
    .clk        (clk),
    .ce         (desc_ce),
    .we         (desc_we),
    .addr       (desc_addr),
    .wdata      ({access_wdata, word0_hold}),
    .rdata      (desc_word_data),
    .bist_en    (bist_en),
    .bist_ce    (bist_desc_ce),
    .bist_we    (bist_desc_we),
    .bist_addr  (bist_desc_addr),
    .bist_wdata (bist_desc_wdata)
  );

  assign desc_rd_data    = desc_word_data[8:0];
  assign bist_desc_rdata = desc_word_data;

  always_ff @(posedge clk) begin
    if (read_wait) begin
      desc_rdata <= read_word ? desc_word_data[63:32] : desc_word_data[31:0];
    end
  end

  // ---- arrival-state SRAM ----------------------------------------
  logic                arr_ce;
  logic                arr_we;
  logic [CHUNK_W-1:0]  arr_addr;
  logic [31:0]         arr_word_data;

  assign arr_ce   = arr_rd || arr_wb;
  assign arr_we   = arr_wb && !arr_rd;
  assign arr_addr = arr_rd ? arr_rd_chunk : arr_wb_chunk;

  rse_sram #(
    .DEPTH (CHUNKS),
    .WIDTH (32)
  ) u_arr_ram (
    .clk        (clk),
    .ce         (arr_ce),
    .we         (arr_we),
    .addr       (arr_addr),
    .wdata      (arr_wb_data),
    .rdata      (arr_word_data),
    .bist_en    (bist_en),
    .bist_ce    (bist_arr_ce),
    .bist_we    (bist_arr_we),
    .bist_addr  (bist_arr_addr),
    .bist_wdata (bist_arr_wdata)
  );

  assign arr_rd_data    = arr_word_data;
  assign bist_arr_rdata = arr_word_data;

  // ---- phase and chunk completion --------------------------------
  // The phase's done bit is set in the completion cycle, and the chunk
  // is judged in the next one from the descriptor then read.
  logic [CHUNKS-1:0]   rs_done;
  logic [CHUNKS-1:0]   ag_done;
  logic                judge;
  logic [CHUNK_W-1:0]  judge_chunk;
  logic                chunk_done;
  logic [15:0]         judge_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge <= 1'b0;
    end else begin
      judge <= fin_valid;
    end
    judge_chunk <= fin_chunk;
  end

  assign judge_tag  = desc_word_data[DESC_TAG_LSB +: 16];
  assign chunk_done = judge
                   && (rs_done[judge_chunk] || !desc_word_data[DESC_EXPECT_RS])
                   && (ag_done[judge_chunk] || !desc_word_data[DESC_EXPECT_AG]);

  // ---- valid vectors ---------------------------------------------
  // A new descriptor clears the chunk's done bits and its arrival-state
  // word, so nothing left from an earlier use of the chunk is counted.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      desc_valid <= '0;
      arr_valid  <= '0;
      rs_done    <= '0;
      ag_done    <= '0;
    end else begin
      for (int c = 0; c < CHUNKS; c++) begin
        if (access_store && access_chunk == CHUNK_W'(c)) begin
          desc_valid[c] <= 1'b1;
        end else if (chunk_done && judge_chunk == CHUNK_W'(c)) begin
          desc_valid[c] <= 1'b0;
        end

        if (access_store && access_chunk == CHUNK_W'(c)) begin
          rs_done[c] <= 1'b0;
          ag_done[c] <= 1'b0;
        end else if (fin_valid && fin_chunk == CHUNK_W'(c)) begin
          rs_done[c] <= rs_done[c] || (fin_phase == PHASE_RS);
          ag_done[c] <= ag_done[c] || (fin_phase == PHASE_AG);
        end

        if (access_store && access_chunk == CHUNK_W'(c)) begin
          arr_valid[c] <= 1'b0;
        end else if (arr_wb && arr_wb_chunk == CHUNK_W'(c)) begin
          arr_valid[c] <= 1'b1;
        end else if (arr_take && arr_take_chunk == CHUNK_W'(c)) begin
          arr_valid[c] <= 1'b0;
        end
      end
    end
  end

  // ---- done queue ------------------------------------------------
  logic [23:0]         done_entry [DONE_DEPTH];
  logic [DONE_W-1:0]   done_read;
  logic [DONE_W-1:0]   done_write;
  logic [DONE_W:0]     done_count;
  logic                done_take;
  logic                done_push;

  assign done_take = done_pop && (done_count != '0);
  assign done_push = chunk_done && ((done_count != (DONE_W+1)'(DONE_DEPTH)) || done_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_read  <= '0;
      done_write <= '0;
      done_count <= '0;
    end else begin
      if (done_take) begin
        done_read <= done_read + 1'b1;
      end
      if (done_push) begin
        done_write <= done_write + 1'b1;
      end
      done_count <= done_count + done_push - done_take;
    end
  end

  always_ff @(posedge clk) begin
    if (done_push) begin
      done_entry[done_write] <= {judge_tag, judge_chunk};
    end
  end

  assign done_head = (done_count != '0) ? {8'h80, done_entry[done_read]} : 32'h0;

  // ---- errors ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_done_overflow <= 1'b0;
    end else begin
      err_done_overflow <= chunk_done && !done_push;
    end
  end

  assign err_nodesc = trk_err_nodesc;
  assign err_lane   = trk_err_lane;

endmodule
