// ------------------------------------------------------------------
// rse_find_first.sv    lowest set bit of a vector, as one-hot
// ------------------------------------------------------------------

// Kept as its own module, so that synthesis cannot fold a late select
// into the prefix tree.
module rse_find_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] mask,
  output logic [WIDTH-1:0] onehot,
  output logic             any
);

  logic [WIDTH-1:0] below;

  always_comb begin
    below = mask << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign onehot = mask & ~below;
  assign any    = |mask;

endmodule
