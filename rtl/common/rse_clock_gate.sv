// ------------------------------------------------------------------
// rse_clock_gate.sv    integrated clock gate, open during scan shift
// ------------------------------------------------------------------

module rse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gclk)
  );

endmodule
