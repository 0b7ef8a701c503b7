// ------------------------------------------------------------------
// rse_egress.sv    header pipeline, TX and OUT registers, egress credits
// ------------------------------------------------------------------

module rse_egress
  import rse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,

  // ---- flit beside the reduction array ---------------------------
  input  logic                  rd_valid,
  input  logic [HDR_W-1:0]      rd_hdr,
  input  logic [FLIT_W-1:0]     reduce_data,

  // ---- credits toward DEC ----------------------------------------
  input  logic                  enter,
  input  logic                  rd_park,
  output logic                  credit_ok,
  output logic                  credit_error,

  // ---- ring egress ports -----------------------------------------
  output logic                  ring_out_valid,
  output logic [HDR_W-1:0]      ring_out_hdr,
  output logic [FLIT_W-1:0]     ring_out_data,
  input  logic                  ring_out_credit,
  input  logic                  ring_out_rx_ready,
  output logic                  ring_out_tx_ready,

  // ---- status ----------------------------------------------------
  output logic                  busy
);

  localparam int CREDITS  = INGRESS_DEPTH;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  // ---- AL, AD and NR header stages -------------------------------
  logic [2:0]       stage_valid_q;
  logic [HDR_W-1:0] stage_hdr_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_hdr_q[0] <= rd_hdr;
    stage_hdr_q[1] <= stage_hdr_q[0];
    stage_hdr_q[2] <= stage_hdr_q[1];
  end

  // ---- TX transport register -------------------------------------
  logic              tx_valid_q;
  logic [HDR_W-1:0]  tx_hdr_q;
  logic [FLIT_W-1:0] tx_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= stage_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    tx_hdr_q  <= stage_hdr_q[2];
    tx_data_q <= reduce_data;
  end

  // ---- egress link, east -----------------------------------------
  logic tx_ready_q;
  logic rx_ready_q;
  logic credit_in_q;
  logic link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ready_q  <= 1'b0;
      rx_ready_q  <= 1'b0;
      credit_in_q <= 1'b0;
    end else begin
      tx_ready_q  <= enable;
      rx_ready_q  <= ring_out_rx_ready;
      credit_in_q <= ring_out_credit;
    end
  end

  assign ring_out_tx_ready = tx_ready_q;
  assign link_up           = tx_ready_q & rx_ready_q;

  // The link state of the next cycle, which the same edge loads into
  // the two ready registers.
  logic link_up_next;

  assign link_up_next = enable & ring_out_rx_ready;

  // ---- OUT register ----------------------------------------------
  // A flit that meets a link that is down is dropped, since the sender
  // sends nothing while its egress link is down. The register shows the
  // flit only in a cycle in which the link is up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= tx_valid_q & link_up_next;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_hdr  <= tx_hdr_q;
    ring_out_data <= tx_data_q;
  end

  // ---- credit transport, east to west ----------------------------
  // up_west_q is the link state of its own cycle, loaded at the west
  // side from the next cycle's state, so that DEC spends no credit in a
  // cycle in which the link is down.
  logic up_west_q;
  logic credit_west_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_west_q     <= 1'b0;
      credit_west_q <= 1'b0;
    end else begin
      up_west_q     <= link_up_next;
      credit_west_q <= credit_in_q & link_up;
    end
  end

  // ---- credit counter --------------------------------------------
  // A credit in the transport register is usable in the same cycle, so
  // the loop from DEC to DEC is 11 cycles.
  // The nonzero flag is registered beside the count, so DEC sees no
  // compare behind the counter. The count holds at most CREDITS; a
  // credit beyond it is a fault, flagged once and lost.
  logic [CREDIT_W-1:0] count_q;
  logic [CREDIT_W:0]   count_sum;
  logic                count_over;
  logic [CREDIT_W-1:0] count_next;
  logic                nonzero_q;

  assign credit_ok  = up_west_q & (nonzero_q | credit_west_q);
  assign count_sum  = (CREDIT_W + 1)'(count_q) + (CREDIT_W + 1)'(credit_west_q)
                    + (CREDIT_W + 1)'(rd_park) - (CREDIT_W + 1)'(enter);
  assign count_over = count_sum > (CREDIT_W + 1)'(CREDITS);
  assign count_next = count_over ? CREDIT_W'(CREDITS) : count_sum[CREDIT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || !up_west_q) begin
      count_q      <= '0;
      nonzero_q    <= 1'b0;
      credit_error <= 1'b0;
    end else begin
      count_q      <= count_next;
      nonzero_q    <= count_next != '0;
      credit_error <= count_over;
    end
  end

  // ---- status ----------------------------------------------------
  assign busy = (|stage_valid_q) | tx_valid_q | ring_out_valid;

endmodule
