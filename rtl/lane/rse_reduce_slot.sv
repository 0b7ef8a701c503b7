// ------------------------------------------------------------------
// rse_reduce_slot.sv    one reduction slot, one FP32 or two BF16 adds
// ------------------------------------------------------------------

module rse_reduce_slot
  import rse_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_add,
  input  logic        in_format,
  input  logic [31:0] in_flit,
  input  logic [31:0] in_staged,
  output logic [31:0] out_data
);

  // ---- input register --------------------------------------------
  logic        al_pass;
  logic        al_narrow;
  logic [31:0] al_flit;
  logic [31:0] al_staged;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      al_pass   <= ~in_add;
      al_narrow <= in_add & (in_format == FORMAT_BF16);
      al_flit   <= in_flit;
      al_staged <= in_staged;
    end
  end

  // ---- AL: widen -------------------------------------------------
  // The FP32 adder also takes the high BF16 half, widened and rounded
  // to BF16 precision, and a BF16 adder takes the low half. A pass
  // flit goes through the FP32 adder as one word with nothing added.
  logic [31:0] high_flit;
  logic [31:0] high_staged;

  assign high_flit   = {al_flit[31:16], al_flit[15:0] & {16{~al_narrow}}};
  assign high_staged = {al_staged[31:16], al_staged[15:0] & {16{~al_narrow}}};

  // ---- adders ----------------------------------------------------
  logic [31:0] high_sum;
  logic [15:0] low_sum;

  rse_reduce_add #(.FRAC(23)) u_high (
    .clk    (clk),
    .a      (high_flit),
    .b      (high_staged),
    .narrow (al_narrow),
    .keep   (al_pass),
    .sum    (high_sum)
  );

  rse_reduce_add #(.FRAC(7)) u_low (
    .clk    (clk),
    .a      (al_flit[15:0]),
    .b      (al_staged[15:0]),
    .narrow (1'b0),
    .keep   (1'b0),
    .sum    (low_sum)
  );

  // ---- NR: result select -----------------------------------------
  logic ad_narrow;
  logic nr_narrow;

  always_ff @(posedge clk) begin
    ad_narrow <= al_narrow;
    nr_narrow <= ad_narrow;
  end

  assign out_data = nr_narrow ? {high_sum[31:16], low_sum} : high_sum;

endmodule
