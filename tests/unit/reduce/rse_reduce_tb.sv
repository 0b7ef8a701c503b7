// ------------------------------------------------------------------
// rse_reduce_tb.sv    reduction array bench, vectors in and sums out
// ------------------------------------------------------------------

module rse_reduce_tb;
  import rse_pkg::*;

  localparam int LATENCY = 3;

  logic              clk;
  logic              in_valid;
  logic              in_add;
  logic              in_format;
  logic [FLIT_W-1:0] in_flit;
  logic [FLIT_W-1:0] in_staged;
  logic [FLIT_W-1:0] out_data;

  rse_reduce dut (
    .clk       (clk),
    .in_valid  (in_valid),
    .in_add    (in_add),
    .in_format (in_format),
    .in_flit   (in_flit),
    .in_staged (in_staged),
    .out_data  (out_data)
  );

  always begin
    clk = 1'b0;
    #5;
    clk = 1'b1;
    #5;
  end

  // ---- stimulus and capture --------------------------------------
  // Each vector line is driven for one cycle, and out_data is written
  // for every valid line LATENCY cycles later, in the same order.
  string             vector_path;
  string             result_path;
  int                vectors;
  int                results;
  int                fields;
  int                cycle;
  logic [LATENCY:0]  issued;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path) ||
        !$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "usage: +vectors=FILE +results=FILE");
    end
    vectors = $fopen(vector_path, "r");
    results = $fopen(result_path, "w");
    if (vectors == 0 || results == 0) begin
      $fatal(1, "cannot open %s or %s", vector_path, result_path);
    end

    in_valid  = 1'b0;
    in_add    = 1'b0;
    in_format = 1'b0;
    in_flit   = '0;
    in_staged = '0;
    issued    = '0;
    cycle     = 0;

    do begin
      @(posedge clk);
      #1;
      fields = $fscanf(vectors, "%h %h %h %h %h\n", in_valid, in_add,
                       in_format, in_flit, in_staged);
      if (fields <= 0 && $feof(vectors)) begin
        in_valid = 1'b0;
      end else if (fields != 5) begin
        $fatal(1, "bad vector line after cycle %0d", cycle);
      end
      issued = {issued[LATENCY-1:0], in_valid};

      @(negedge clk);
      if (issued[LATENCY]) begin
        $fwrite(results, "%h\n", out_data);
      end
      cycle = cycle + 1;
    end while (!$feof(vectors) || issued != '0);

    $fclose(vectors);
    $fclose(results);
    $display("rse_reduce_tb: %0d cycles", cycle);
    $finish;
  end

endmodule
