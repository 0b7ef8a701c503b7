// ------------------------------------------------------------------
// rse_tb_link.sv    one register stage on a ring link, both ways
// ------------------------------------------------------------------

module rse_tb_link
  import rse_pkg::*;
(
  input  logic              clk,

  // ---- sender side -----------------------------------------------
  input  logic              send_valid,
  input  logic [HDR_W-1:0]  send_hdr,
  input  logic [FLIT_W-1:0] send_data,
  input  logic              send_tx_ready,
  output logic              send_credit,
  output logic              send_rx_ready,

  // ---- receiver side ---------------------------------------------
  output logic              recv_valid,
  output logic [HDR_W-1:0]  recv_hdr,
  output logic [FLIT_W-1:0] recv_data,
  output logic              recv_tx_ready,
  input  logic              recv_credit,
  input  logic              recv_rx_ready
);

  localparam realtime DRIVE_DELAY = 100ps;

  initial begin
    recv_valid    = 1'b0;
    recv_hdr      = '0;
    recv_data     = '0;
    recv_tx_ready = 1'b0;
    send_credit   = 1'b0;
    send_rx_ready = 1'b0;
  end

  always @(posedge clk) begin
    recv_valid    <= #(DRIVE_DELAY) send_valid;
    recv_hdr      <= #(DRIVE_DELAY) send_hdr;
    recv_data     <= #(DRIVE_DELAY) send_data;
    recv_tx_ready <= #(DRIVE_DELAY) send_tx_ready;
    send_credit   <= #(DRIVE_DELAY) recv_credit;
    send_rx_ready <= #(DRIVE_DELAY) recv_rx_ready;
  end

endmodule
