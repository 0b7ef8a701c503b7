// ------------------------------------------------------------------
// rse_tb_reference.sv    slot arithmetic and header rules of flits
// ------------------------------------------------------------------

module rse_tb_reference
  import rse_pkg::*;
();

  // The larger operand's significand sits 38 bits up in a 64-bit word
  // and the smaller one is aligned below it. A smaller operand shifted
  // past the word's end is held as one unit at bit 0, which keeps every
  // rounding decision exact, since no tie can then occur.
  localparam int GUARD = 38;

  // ---- one sum, rounded once -------------------------------------
  // The sum is a static class method so that the simulator compiles it
  // once instead of copying it into every caller.
  class arith;
  static function automatic logic [31:0] add_round(logic [31:0] a, logic [31:0] b, bit to_bf16);
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [63:0] sig_larger;
    logic [63:0] sig_smaller;
    logic [63:0] sum;
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [63:0] half;
    logic        sign;
    int          exp_larger;
    int          exp_smaller;
    int          shift;
    int          top;
    int          lsb;
    int          step;
    int          precision;
    int          floor_step;
    int          exponent;
    bit          nan_a;
    bit          nan_b;
    bit          inf_a;
    bit          inf_b;

    nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 0);
    nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 0);
    inf_a = (a[30:23] == 8'hFF) && (a[22:0] == 0);
    inf_b = (b[30:23] == 8'hFF) && (b[22:0] == 0);

    // special operands
    if (nan_a || nan_b || (inf_a && inf_b && a[31] != b[31])) begin
      return 32'h7FC0_0000;
    end
    if (inf_a) begin
      return a;
    end
    if (inf_b) begin
      return b;
    end

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger  = a;
      smaller = b;
    end else begin
      larger  = b;
      smaller = a;
    end
    exp_larger  = (larger[30:23] == 0) ? 1 : int'(larger[30:23]);
    exp_smaller = (smaller[30:23] == 0) ? 1 : int'(smaller[30:23]);
    sig_larger  = 64'({larger[30:23] != 0, larger[22:0]}) << GUARD;
    sig_smaller = 64'({smaller[30:23] != 0, smaller[22:0]});
    shift       = GUARD - (exp_larger - exp_smaller);
    if (shift >= 0) begin
      sig_smaller = sig_smaller << shift;
    end else if (sig_smaller != 0) begin
      sig_smaller = 64'd1;
    end

    // exact sum, in units of 2^(exp_larger - 1 - GUARD) times 2^-149
    if (larger[31] == smaller[31]) begin
      sum = sig_larger + sig_smaller;
    end else begin
      sum = sig_larger - sig_smaller;
    end
    if (sum == 0) begin
      return {(a[31] == b[31]) ? a[31] : 1'b0, 31'd0};
    end
    sign = larger[31];

    // round to nearest even at the format's step
    precision = to_bf16 ? 8 : 24;
    floor_step = to_bf16 ? 16 : 0;
    top = 63;
    while (!sum[top]) begin
      top--;
    end
    step = top + exp_larger - 1 - GUARD - (precision - 1);
    if (step < floor_step) begin
      step = floor_step;
    end
    lsb = step - (exp_larger - 1 - GUARD);
    if (lsb > 0) begin
      quotient = sum >> lsb;
      remainder  = sum & ((64'd1 << lsb) - 1);
      half = 64'd1 << (lsb - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 1;
      end
    end else begin
      quotient    = sum;
      step = exp_larger - 1 - GUARD;
    end

    // pack the rounded value
    top = 63;
    while (!quotient[top]) begin
      top--;
    end
    if (top + step < 23) begin
      return {sign, 8'd0, 23'(quotient << step)};
    end
    exponent = top + step - 22;
    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    quotient = (top >= 23) ? quotient >> (top - 23) : quotient << (23 - top);
    return {sign, exponent[7:0], quotient[22:0]};
  endfunction

  // ---- formats ---------------------------------------------------
  static function automatic logic [31:0] add_fp32(logic [31:0] a, logic [31:0] b);
    return add_round(a, b, 1'b0);
  endfunction

  static function automatic logic [15:0] add_bf16(logic [15:0] a, logic [15:0] b);
    logic [31:0] sum;
    sum = add_round({a, 16'd0}, {b, 16'd0}, 1'b1);
    return sum[31:16];
  endfunction

  static function automatic logic [31:0] add_slot(logic format, logic [31:0] a, logic [31:0] b);
    if (format == FORMAT_BF16) begin
      return {add_bf16(a[31:16], b[31:16]), add_bf16(a[15:0], b[15:0])};
    end
    return add_fp32(a, b);
  endfunction

  // ---- flits -----------------------------------------------------
  static function automatic logic [FLIT_W-1:0] reduce_data(logic format, logic [FLIT_W-1:0] flit,
                                                           logic [FLIT_W-1:0] staged);
    logic [FLIT_W-1:0] sum;
    for (int k = 0; k < FLIT_W / 32; k++) begin
      sum[32*k +: 32] = add_slot(format, flit[32*k +: 32], staged[32*k +: 32]);
    end
    return sum;
  endfunction
  endclass

  // ---- callers ---------------------------------------------------
  function automatic logic [31:0] add_fp32(logic [31:0] a, logic [31:0] b);
    return arith::add_fp32(a, b);
  endfunction

  function automatic logic [15:0] add_bf16(logic [15:0] a, logic [15:0] b);
    return arith::add_bf16(a, b);
  endfunction

  function automatic logic [FLIT_W-1:0] reduce_data(logic format, logic [FLIT_W-1:0] flit,
                                                    logic [FLIT_W-1:0] staged);
    return arith::reduce_data(format, flit, staged);
  endfunction

  function automatic logic [HDR_W-1:0] reduce_hdr(logic [HDR_W-1:0] hdr);
    logic [HOPS_W-1:0] hops;
    logic [HDR_W-1:0]  out;
    out = hdr;
    if (hdr[HDR_PHASE_BIT] == PHASE_AG) begin
      return out;
    end
    hops = hdr[HDR_HOPS_LSB +: HOPS_W];
    if (hops != 0) begin
      hops = hops - 1;
    end
    out[HDR_HOPS_LSB +: HOPS_W] = hops;
    if (hops == 0) begin
      out[HDR_PHASE_BIT] = PHASE_AG;
    end
    return out;
  endfunction

  function automatic logic [HDR_W-1:0] make_hdr(int chunk, int index, logic phase, logic format,
                                                int hops, int reserved);
    logic [HDR_W-1:0] hdr;
    hdr                              = '0;
    hdr[HDR_CHUNK_LSB +: CHUNK_W]    = CHUNK_W'(chunk);
    hdr[HDR_INDEX_LSB +: INDEX_W]    = INDEX_W'(index);
    hdr[HDR_PHASE_BIT]               = phase;
    hdr[HDR_FORMAT_BIT]              = format;
    hdr[HDR_HOPS_LSB +: HOPS_W]      = HOPS_W'(hops);
    hdr[HDR_W-1:HDR_HOPS_LSB+HOPS_W] = 11'(reserved);
    return hdr;
  endfunction

endmodule
