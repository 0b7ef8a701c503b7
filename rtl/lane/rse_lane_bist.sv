// ------------------------------------------------------------------
// rse_lane_bist.sv    March C- memory test of the nine lane SRAMs
// ------------------------------------------------------------------

module rse_lane_bist
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---- control ports ---------------------------------------------
  input  logic                  mbist_start,
  output logic                  mbist_done,
  output logic                  mbist_fail,
  output logic                  flush,

  // ---- SRAM test ports -------------------------------------------
  output logic                  bist_en,
  output logic                  bist_we,
  output logic [INDEX_W-1:0]    bist_addr,
  output logic                  bist_bit,
  output logic                  park_ce,
  input  logic [63:0]           stage_rdata [8],
  input  logic [FLIT_W-1:0]     park_rdata
);

  localparam int LAST_ELEMENT = 5;

  // ---- start input register --------------------------------------
  logic start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= mbist_start;
    end
  end

  assign flush = start_q;

  // ---- March C- sequence -----------------------------------------
  // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1,
  // down r1 w0 and up r0. The 64-word parking SRAM takes part while the
  // address is below 64.
  logic               running_q;
  logic [2:0]         element_q;
  logic [INDEX_W-1:0] addr_q;
  logic               second_q;
  logic               single_op;
  logic               is_read;
  logic               descending;
  logic               last_addr;
  logic               last_op;
  logic               step_addr;

  assign single_op  = (element_q == 3'd0) | (element_q == 3'(LAST_ELEMENT));
  assign is_read    = (element_q != 3'd0) & ~second_q;
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_addr  = descending ? (addr_q == '0) : (addr_q == '1);
  assign step_addr  = single_op | second_q;
  assign last_op    = step_addr & last_addr & (element_q == 3'(LAST_ELEMENT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= '0;
      addr_q    <= '0;
      second_q  <= 1'b0;
    end else if (start_q) begin
      running_q <= 1'b1;
      element_q <= '0;
      addr_q    <= '0;
      second_q  <= 1'b0;
    end else if (running_q) begin
      second_q <= ~step_addr;
      if (step_addr) begin
        if (last_addr) begin
          running_q <= ~last_op;
          element_q <= element_q + 1'b1;
          addr_q    <= (element_q == 3'd2 || element_q == 3'd3) ? '1 : '0;
        end else begin
          addr_q <= descending ? addr_q - 1'b1 : addr_q + 1'b1;
        end
      end
    end
  end

  assign bist_en   = running_q;
  assign bist_we   = ~is_read;
  assign bist_addr = addr_q;
  assign bist_bit  = (element_q == 3'd1) | (element_q == 3'd3);
  assign park_ce   = running_q & ~addr_q[INDEX_W-1];

  // ---- compare ---------------------------------------------------
  // Read data is compared in the cycle after the read, one flag per
  // SRAM, and the flags are combined only at the end.
  logic       check_q;
  logic       park_check_q;
  logic       expect_q;
  logic [8:0] fail_q;
  logic [1:0] finish_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q      <= 1'b0;
      park_check_q <= 1'b0;
      finish_q     <= '0;
    end else begin
      check_q      <= running_q & is_read;
      park_check_q <= park_ce & is_read;
      finish_q     <= {finish_q[0], running_q & last_op};
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= (element_q == 3'd2) | (element_q == 3'd4);
  end

  for (genvar j = 0; j < 8; j++) begin : g_stage_check
    always_ff @(posedge clk) begin
      if (!rst_n || start_q) begin
        fail_q[j] <= 1'b0;
      end else if (check_q && stage_rdata[j] != {64{expect_q}}) begin
        fail_q[j] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      fail_q[8] <= 1'b0;
    end else if (park_check_q && park_rdata != {FLIT_W{expect_q}}) begin
      fail_q[8] <= 1'b1;
    end
  end

  // ---- result registers ------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (finish_q[1]) begin
      mbist_done <= 1'b1;
      mbist_fail <= |fail_q;
    end
  end

endmodule
