// ------------------------------------------------------------------
// sram_stub.sv    SRAM wrapper as a black box for the proof
// ------------------------------------------------------------------

(* blackbox *)
module rse_sram #(parameter int DEPTH = 128, parameter int WIDTH = 64, parameter int ADDR = $clog2(DEPTH)) (
  input  logic clk, input logic ce, input logic we, input logic [ADDR-1:0] addr,
  input logic [WIDTH-1:0] wdata, output logic [WIDTH-1:0] rdata,
  input logic bist_en, input logic bist_ce, input logic bist_we, input logic [ADDR-1:0] bist_addr,
  input logic [WIDTH-1:0] bist_wdata);
endmodule
