// ============================================================================
// solver_inverse.sv: two-stage inverse of the solver's discrepancy
// ============================================================================

module solver_inverse
  import gf_pkg::*;
  import solver_pkg::*;
(
  input  logic    clk,

  // Discrepancy in the update half, and whether it becomes the new b
  input  symbol_t discrepancy,
  input  logic    length_change,

  // One cycle later, for the same direction in the discrepancy half
  output symbol_t inverse_result,
  output logic    inverse_write
);

  // a^-1 = a^1022 = (a^255)^4 a^2, with a^255 = (a^15)^16 a^15 and
  // a^15 = (a^3)^4 a^3.  Each power of two is folded into the columns of the
  // other operand, and the pipeline register sits after a^15.
  localparam expansion_t SQUARE_STEPS    = alpha_steps(2);
  localparam expansion_t FOURTH_STEPS    = alpha_steps(4);
  localparam expansion_t SIXTEENTH_STEPS = alpha_steps(16);

  symbol_t base_square;
  symbol_t power_3;
  symbol_t power_15;

  assign base_square = gf_square(discrepancy);
  assign power_3     = multiply_expanded(discrepancy, expand_scaled(discrepancy, SQUARE_STEPS));
  assign power_15    = multiply_expanded(power_3, expand_scaled(power_3, FOURTH_STEPS));

  symbol_t power_15_q;
  symbol_t base_square_q;

  always_ff @(posedge clk) begin
    power_15_q    <= power_15;
    base_square_q <= base_square;
    inverse_write <= length_change;
  end

  symbol_t power_255;

  assign power_255      = multiply_expanded(power_15_q, expand_scaled(power_15_q, SIXTEENTH_STEPS));
  assign inverse_result = multiply_expanded(power_255, expand_scaled(base_square_q, FOURTH_STEPS));

endmodule
