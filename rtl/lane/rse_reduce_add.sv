// ------------------------------------------------------------------
// rse_reduce_add.sv    floating-point adder, stages AL, AD and NR
// ------------------------------------------------------------------

module rse_reduce_add #(
  parameter int FRAC = 23
) (
  input  logic            clk,
  input  logic [FRAC+8:0] a,
  input  logic [FRAC+8:0] b,
  input  logic            narrow,
  input  logic            keep,
  output logic [FRAC+8:0] sum
);

  localparam int WORD    = FRAC + 9;
  localparam int SIG     = FRAC + 1;
  localparam int ALIGN   = SIG + 3;
  localparam int TOTAL   = SIG + 4;
  localparam int DIST_W  = $clog2(ALIGN);
  localparam int COUNT_W = $clog2(TOTAL + 1);
  localparam int ROUND   = FRAC - 7;

  // ---- AL: unpack ------------------------------------------------
  // Subnormals take level 1, the exponent of the smallest normal.
  logic            a_sign;
  logic            b_sign;
  logic [7:0]      a_exp;
  logic [7:0]      b_exp;
  logic [FRAC-1:0] a_frac;
  logic [FRAC-1:0] b_frac;
  logic [7:0]      a_level;
  logic [7:0]      b_level;
  logic [SIG-1:0]  a_sig;
  logic [SIG-1:0]  b_sig;

  assign {a_sign, a_exp, a_frac} = a;
  assign {b_sign, b_exp, b_frac} = b;

  assign a_level = {a_exp[7:1], a_exp[0] | ~|a_exp};
  assign b_level = {b_exp[7:1], b_exp[0] | ~|b_exp};
  assign a_sig   = {|a_exp, a_frac};
  assign b_sig   = {|b_exp, b_frac};

  // ---- AL: compare -----------------------------------------------
  // Operands of different levels are ordered by level, and operands of
  // equal levels need no shift, so the word compare chooses the minor
  // operand and the level difference sets the distance.
  logic [8:0] a_over_b;
  logic [7:0] b_over_a;
  logic [7:0] distance;
  logic       a_larger;
  logic       equal;
  logic       subtract;
  logic       clear;

  assign a_over_b = {1'b0, a_level} - {1'b0, b_level};
  assign b_over_a = b_level - a_level;
  assign distance = a_over_b[8] ? b_over_a : a_over_b[7:0];
  assign a_larger = a[WORD-2:0] >= b[WORD-2:0];
  assign equal    = a[WORD-2:0] == b[WORD-2:0];
  assign subtract = (a_sign ^ b_sign) & ~keep;
  assign clear    = |distance[7:DIST_W] | keep;

  // ---- AL: align shift -------------------------------------------
  // The minor operand is complemented for a subtraction before the
  // shift, which then fills with ones, to keep the inversion out of
  // AD. The sticky bit is taken beside the shift for both orders, from
  // the bits that the shift drops.
  logic [SIG-1:0]   shift_in;
  logic [SIG+1:0]   shifted;
  logic [SIG-1:0]   a_dropped;
  logic [SIG-1:0]   b_dropped;
  logic             sticky_in;
  logic [ALIGN-1:0] minor;

  assign shift_in = a_larger ? b_sig : a_sig;
  assign shifted  = (SIG + 2)'($signed({subtract, shift_in ^ {SIG{subtract}}, {2{subtract}}})
                                >>> distance[DIST_W-1:0]);

  always_comb begin
    for (int i = 0; i < SIG; i++) begin
      a_dropped[i] = b_over_a > 8'(i + 2);
      b_dropped[i] = a_over_b[7:0] > 8'(i + 2);
    end
  end

  assign sticky_in = a_larger ? |(b_sig & b_dropped) : |(a_sig & a_dropped);
  assign minor     = {clear ? {(SIG + 2){subtract}} : shifted, (sticky_in ^ subtract) & ~keep};

  // ---- AL: major operand -----------------------------------------
  // A kept operand a passes with nothing added.
  logic            use_a;
  logic [7:0]      major_exp;
  logic [FRAC-1:0] major_frac;
  logic            sign;
  logic            nan;

  assign use_a      = a_larger | keep;
  assign major_exp  = use_a ? a_exp : b_exp;
  assign major_frac = use_a ? a_frac : b_frac;

  assign sign = keep ? a_sign : (a_larger ? a_sign : b_sign) & ~(subtract & equal);
  assign nan  = &major_exp & (|major_frac | (&a_exp & &b_exp & subtract));

  // ---- AL/AD register --------------------------------------------
  logic             ad_sign;
  logic             ad_subtract;
  logic [7:0]       ad_exp;
  logic [SIG-1:0]   ad_major;
  logic [ALIGN-1:0] ad_minor;
  logic             ad_nan;
  logic             ad_narrow;
  logic             ad_keep;

  always_ff @(posedge clk) begin
    ad_sign     <= sign;
    ad_subtract <= subtract;
    ad_exp      <= major_exp;
    ad_major    <= {|major_exp, major_frac};
    ad_minor    <= minor;
    ad_nan      <= nan;
    ad_narrow   <= narrow;
    ad_keep     <= keep;
  end

  // ---- AD: significand add ---------------------------------------
  // The extra low bit carries ad_subtract in, which completes the
  // two's complement of the minor operand.
  logic [TOTAL-1:0] total;

  assign total = TOTAL'(({1'b0, ad_major, 3'b000, 1'b1} + {ad_subtract, ad_minor, ad_subtract}) >> 1);

  // ---- AD: leading-zero count ------------------------------------
  // A marker bit at the position of the minimum exponent stops the
  // count there, so a result below it comes out subnormal.
  logic [7:0]         level;
  logic [TOTAL-1:0]   marker;
  logic [TOTAL-1:0]   probe;
  logic [COUNT_W-1:0] count;

  assign level  = {ad_exp[7:1], ad_exp[0] | ~ad_major[SIG-1]};
  assign marker = {1'b1, (TOTAL - 1)'(0)} >> level;
  assign probe  = total | marker;

  always_comb begin
    count = COUNT_W'(TOTAL);
    for (int i = 0; i < TOTAL; i++) begin
      if (probe[i]) begin
        count = COUNT_W'(TOTAL - 1 - i);
      end
    end
  end

  // ---- AD/NR register --------------------------------------------
  logic               nr_sign;
  logic [TOTAL-1:0]   nr_total;
  logic [COUNT_W-1:0] nr_count;
  logic [7:0]         nr_level;
  logic               nr_special;
  logic               nr_nan;
  logic               nr_narrow;
  logic               nr_keep;

  always_ff @(posedge clk) begin
    nr_sign    <= ad_sign;
    nr_total   <= total;
    nr_count   <= count;
    nr_level   <= level;
    nr_special <= &ad_exp;
    nr_nan     <= ad_nan;
    nr_narrow  <= ad_narrow;
    nr_keep    <= ad_keep;
  end

  // ---- NR: normalize ---------------------------------------------
  logic [TOTAL-1:0] norm;
  logic [7:0]       top_exp;
  logic [7:0]       exp_field;
  logic [FRAC-1:0]  frac_field;
  logic             overflow;

  assign norm       = nr_total << nr_count;
  assign top_exp    = nr_level + 8'd1 - 8'(nr_count);
  assign exp_field  = norm[TOTAL-1] ? top_exp : 8'd0;
  assign frac_field = norm[TOTAL-2:4];
  assign overflow   = norm[TOTAL-1] & &top_exp;

  // ---- NR: round to nearest even ---------------------------------
  // The sticky bit is taken beside the shift, from the bits of the
  // sum that the shift leaves below the guard bit. The increment goes
  // into the packed exponent and fraction, so a carry turns a
  // subnormal normal and the largest normal infinite.
  logic [TOTAL-1:0] below;
  logic             lsb;
  logic             guard;
  logic             sticky;
  logic [WORD-2:0]  truncated;
  logic [WORD-2:0]  step;
  logic [WORD-2:0]  rounded;

  assign below     = (nr_narrow ? TOTAL'((1 << (ROUND + 3)) - 1) : TOTAL'(7)) >> nr_count;
  assign lsb       = nr_narrow ? norm[ROUND+4] : norm[4];
  assign guard     = nr_narrow ? norm[ROUND+3] : norm[3];
  assign sticky    = |(nr_total & below);
  assign truncated = {exp_field, frac_field};
  assign step      = nr_narrow ? (WORD - 1)'(1) << ROUND : (WORD - 1)'(1);
  assign rounded   = guard && (sticky || lsb) ? truncated + step : truncated;

  // ---- NR: pack --------------------------------------------------
  // A kept operand (pass flit) leaves a NaN with its own payload.
  logic            out_sign;
  logic [FRAC-1:0] special_frac;

  assign out_sign     = nr_sign & ~(nr_nan & ~nr_keep);
  assign special_frac = nr_keep ? frac_field : {nr_nan, (FRAC - 1)'(0)};

  always_comb begin
    if (nr_special || overflow) begin
      sum = {out_sign, 8'hFF, special_frac};
    end else begin
      sum = {out_sign, rounded};
    end
  end

endmodule
