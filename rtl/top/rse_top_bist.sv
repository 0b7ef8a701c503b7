// ------------------------------------------------------------------
// rse_top_bist.sv    March C- on the top SRAMs, lane test start
// ------------------------------------------------------------------

module rse_top_bist
  import rse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // ---- control and result ----------------------------------------
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic             finish,
  output logic [5:0]       result,

  // ---- top SRAM test ports ---------------------------------------
  output logic             bist_en,
  output logic             desc_ce,
  output logic             desc_we,
  output logic [7:0]       desc_addr,
  output logic [63:0]      desc_wdata,
  input  logic [63:0]      desc_rdata,
  output logic             arr_ce,
  output logic             arr_we,
  output logic [7:0]       arr_addr,
  output logic [31:0]      arr_wdata,
  input  logic [31:0]      arr_rdata,

  // ---- lane memory test ------------------------------------------
  output logic             lane_start,
  input  logic [LANES-1:0] lane_done,
  input  logic [LANES-1:0] lane_fail
);

  // ---- March C- elements -----------------------------------------
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST  = 3'd5;

  logic             march_active;
  logic [2:0]       element;
  logic [7:0]       address;
  logic             phase_write;
  logic             single_op;
  logic             descending;
  logic             next_descending;
  logic             address_last;
  logic             op_write;
  logic             read_value;
  logic             write_value;
  logic             check;
  logic             check_value;
  logic             desc_fail;
  logic             arr_fail;
  logic [LANES-1:0] lane_done_last;
  logic [LANES-1:0] lane_seen;
  logic [LANES-1:0] lane_failed;
  logic             march_complete;

  // ---- operation decode ------------------------------------------
  assign single_op       = element == 3'd0 || element == 3'd5;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign address_last    = descending ? address == 8'd0 : address == 8'hFF;
  assign op_write        = element == 3'd0 || (!single_op && phase_write);
  assign read_value      = element == 3'd2 || element == 3'd4;
  assign write_value     = element == 3'd1 || element == 3'd3;

  assign desc_ce    = march_active;
  assign desc_we    = op_write;
  assign desc_addr  = address;
  assign desc_wdata = {64{write_value}};
  assign arr_ce     = march_active;
  assign arr_we     = op_write;
  assign arr_addr   = address;
  assign arr_wdata  = {32{write_value}};

  // ---- sequence --------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_active <= 1'b0;
      element      <= ELEMENT_FIRST;
      address      <= '0;
      phase_write  <= 1'b0;
    end else if (start && !busy) begin
      march_active <= 1'b1;
      element      <= ELEMENT_FIRST;
      address      <= '0;
      phase_write  <= 1'b0;
    end else if (march_active) begin
      if (single_op || phase_write) begin
        phase_write <= 1'b0;
        if (address_last) begin
          element      <= element + 3'd1;
          address      <= next_descending ? 8'hFF : 8'h00;
          march_active <= element != ELEMENT_LAST;
        end else begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end else begin
        phase_write <= 1'b1;
      end
    end
  end

  // ---- compare ---------------------------------------------------
  // The SRAM answers a read on the next edge, so each read is compared
  // one cycle after it is issued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= march_active && !op_write;
    end
    check_value <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (start && !busy)) begin
      desc_fail <= 1'b0;
      arr_fail  <= 1'b0;
    end else if (check) begin
      desc_fail <= desc_fail || desc_rdata != {64{check_value}};
      arr_fail  <= arr_fail || arr_rdata != {32{check_value}};
    end
  end

  // ---- lanes -----------------------------------------------------
  // A lane's result is taken on the rising edge of its done signal, so
  // a done level left over from an earlier test is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start     <= 1'b0;
      lane_done_last <= '0;
      lane_seen      <= '0;
      lane_failed    <= '0;
    end else begin
      lane_start     <= start && !busy;
      lane_done_last <= lane_done;
      if (start && !busy) begin
        lane_seen   <= '0;
        lane_failed <= '0;
      end else if (busy) begin
        lane_seen   <= lane_seen | (lane_done & ~lane_done_last);
        lane_failed <= lane_failed | (lane_done & ~lane_done_last & lane_fail);
      end
    end
  end

  // ---- status ----------------------------------------------------
  assign march_complete = !march_active && !check;
  assign result         = {arr_fail, desc_fail, lane_failed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (busy && march_complete && lane_seen == '1) begin
        busy   <= 1'b0;
        done   <= 1'b1;
        finish <= 1'b1;
      end
    end
  end

  assign bist_en = busy;

endmodule
