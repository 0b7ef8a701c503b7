// ------------------------------------------------------------------
// scan_flop_map.v    maps every flop onto the ASAP7 scan flop
// ------------------------------------------------------------------

module \$_DFF_P_ (
  input  C,
  input  D,
  output Q
);

  wire QN;

  SDFHx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (D),
    .SE  (1'b0),
    .SI  (1'b0),
    .QN  (QN)
  );

  assign Q = ~QN;

endmodule
