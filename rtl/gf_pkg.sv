// ============================================================================
// gf_pkg.sv: GF(2^10) arithmetic for the RS(360,326) code
// ============================================================================

package gf_pkg;

  // Field and code constants
  localparam int SYMBOL_BITS    = 10;
  localparam int CODE_LENGTH    = 360;
  localparam int MESSAGE_LENGTH = 326;
  localparam int PARITY_LENGTH  = 34;
  localparam int CORRECTABLE    = 17;

  typedef logic [SYMBOL_BITS-1:0] symbol_t;

  // Product modulo x^10 + x^3 + 1
  function automatic symbol_t gf_multiply(input symbol_t a, input symbol_t b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (b[i]) begin
        product = product ^ (19'(a) << i);
      end
    end
    for (int i = 18; i >= SYMBOL_BITS; i--) begin
      if (product[i]) begin
        product = product ^ (19'b000_0000_0100_0000_1001 << (i - SYMBOL_BITS));
      end
    end
    return product[SYMBOL_BITS-1:0];
  endfunction

  function automatic symbol_t gf_square(input symbol_t a);
    return gf_multiply(a, a);
  endfunction

  // alpha^exponent, for constants at elaboration
  function automatic symbol_t gf_alpha_power(input int exponent);
    symbol_t value;
    int reduced;
    reduced = exponent % 1023;
    if (reduced < 0) begin
      reduced = reduced + 1023;
    end
    value = 10'd1;
    for (int i = 0; i < reduced; i++) begin
      value = gf_multiply(value, 10'd2);
    end
    return value;
  endfunction

  // a^(2^k) by repeated squaring
  function automatic symbol_t gf_square_times(input symbol_t a, input int times);
    symbol_t value;
    value = a;
    for (int i = 0; i < times; i++) begin
      value = gf_square(value);
    end
    return value;
  endfunction

  // Inverse as a^1022 (Itoh-Tsujii), four products deep; callers pipeline it.
  // The inverse of zero is zero.
  function automatic symbol_t gf_inverse(input symbol_t a);
    symbol_t power_3;
    symbol_t power_15;
    symbol_t power_255;
    symbol_t power_511;
    power_3   = gf_multiply(gf_square(a), a);
    power_15  = gf_multiply(gf_square_times(power_3, 2), power_3);
    power_255 = gf_multiply(gf_square_times(power_15, 4), power_15);
    power_511 = gf_multiply(gf_square(power_255), a);
    return gf_square(power_511);
  endfunction

endpackage
