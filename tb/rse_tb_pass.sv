// ------------------------------------------------------------------
// rse_tb_pass.sv    pass-through bus driver and two-stage check
// ------------------------------------------------------------------

module rse_tb_pass
  import rse_pkg::*;
(
  input  logic              clk,
  input  longint            edge_count,
  input  logic              judge,
  input  logic              core_up,
  input  logic              toggle_all,
  output logic [PASS_W-1:0] pass_in,
  input  logic [PASS_W-1:0] pass_out
);

  localparam realtime DRIVE_DELAY = 100ps;

  localparam int STAGES = 2;

  logic [PASS_W-1:0] history [STAGES];

  int errors  = 0;
  int checked = 0;
  int up_for  = 0;

  initial begin
    pass_in = '0;
    for (int s = 0; s < STAGES; s++) begin
      history[s] = '0;
    end
  end

  function automatic logic [PASS_W-1:0] random_word();
    logic [PASS_W-1:0] word;
    for (int k = 0; k < PASS_W; k += 32) begin
      word[k +: 32] = $urandom();
    end
    return word;
  endfunction

  // ---- drive and compare -----------------------------------------
  // The value sampled at edge e leaves the second stage after edge e+1
  // and is seen here at edge e+2.
  always @(posedge clk) begin
    if (core_up) begin
      up_for = (up_for < 16) ? up_for + 1 : up_for;
    end else begin
      up_for = 0;
    end
    if (judge && up_for >= 8) begin
      checked++;
      if (pass_out !== history[STAGES-1]) begin
        errors++;
        if (errors <= 4) begin
          $display("BENCH FAIL pass: pass_out %h, expected %h (edge %0d)",
                   pass_out, history[STAGES-1], edge_count);
        end
      end
    end
    for (int s = STAGES - 1; s > 0; s--) begin
      history[s] = history[s-1];
    end
    history[0] = pass_in;
    pass_in <= #(DRIVE_DELAY) toggle_all ? ~pass_in : random_word();
  end

endmodule
