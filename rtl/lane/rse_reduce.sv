// ------------------------------------------------------------------
// rse_reduce.sv    lane reduction array, stages AL, AD and NR
// ------------------------------------------------------------------

module rse_reduce
  import rse_pkg::*;
(
  input  logic              clk,
  input  logic              in_valid,
  input  logic              in_add,
  input  logic              in_format,
  input  logic [FLIT_W-1:0] in_flit,
  input  logic [FLIT_W-1:0] in_staged,
  output logic [FLIT_W-1:0] out_data
);

  localparam int SLOT_W = 32;

  for (genvar k = 0; k < REDUCE_SLOTS; k++) begin : g_slot
    rse_reduce_slot u_slot (
      .clk       (clk),
      .in_valid  (in_valid),
      .in_add    (in_add),
      .in_format (in_format),
      .in_flit   (in_flit[SLOT_W*k +: SLOT_W]),
      .in_staged (in_staged[SLOT_W*k +: SLOT_W]),
      .out_data  (out_data[SLOT_W*k +: SLOT_W])
    );
  end

endmodule
