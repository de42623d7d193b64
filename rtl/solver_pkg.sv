// ============================================================================
// solver_pkg.sv: key solver state and expanded-operand multiplier
// ============================================================================

package solver_pkg;

  import gf_pkg::*;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // round counts update slots: 0 to 33 are the iterations and 34 to 41 the
  // evaluator steps, each taken in the discrepancy slot of its round.
  localparam logic [5:0] LAST_ITERATION = 6'd33;
  localparam logic [5:0] LAST_STEP      = 6'd41;

  // ==========================================================================
  // Per-direction state
  // ==========================================================================

  // After the iterations the auxiliary polynomial holds Omega_0 to Omega_8
  // in entries 8 down to 0 and Omega_9 to Omega_16 in entries 9 to 16.
  // The flags after round are decoded one half ahead, so that the selects
  // of the discrepancy half come straight from registers.
  typedef struct packed {
    logic [2:0]     slot;
    logic [5:0]     round;
    logic           busy;
    logic           iterating;
    logic           last_iteration;
    logic           evaluating;
    logic [8:2]     low_term;
    logic           last_step;
    logic [5:0]     length;
    symbol_t        inverse;
    symbol_t [16:0] auxiliary;
    symbol_t [17:1] locator;
    symbol_t [33:0] ring;
  } solver_state_t;

  // Reset clears the control flags and leaves the datapath fields as they are
  function automatic solver_state_t reset_flags(input solver_state_t state);
    solver_state_t cleared;
    cleared                = state;
    cleared.busy           = 1'b0;
    cleared.iterating      = 1'b0;
    cleared.last_iteration = 1'b0;
    cleared.evaluating     = 1'b0;
    cleared.low_term       = '0;
    cleared.last_step      = 1'b0;
    return cleared;
  endfunction

  // ==========================================================================
  // Multiplication with one operand expanded
  // ==========================================================================

  // Column i of the expansion of b is b alpha^i, in bits 10i+9 to 10i, so
  // a b is the XOR of the columns selected by the bits of a.  The expansion
  // depends on b alone and settles while a is still on its way.
  typedef logic [SYMBOL_BITS*SYMBOL_BITS-1:0] expansion_t;

  function automatic symbol_t times_alpha(input symbol_t value);
    return {value[8:3], value[2] ^ value[9], value[1:0], value[9]};
  endfunction

  function automatic expansion_t expand(input symbol_t value);
    expansion_t columns;
    symbol_t    column;
    column = value;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      columns[SYMBOL_BITS*i +: SYMBOL_BITS] = column;
      column = times_alpha(column);
    end
    return columns;
  endfunction

  // alpha^(step i) for i = 0 to 9, for constants at elaboration
  function automatic expansion_t alpha_steps(input int step);
    expansion_t powers;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      powers[SYMBOL_BITS*i +: SYMBOL_BITS] = gf_alpha_power(step * i);
    end
    return powers;
  endfunction

  // With powers = alpha_steps(2^k), a^(2^k) b is the XOR of the columns
  // b alpha^(2^k i) selected by the bits of a, since squaring is linear.
  function automatic expansion_t expand_scaled(input symbol_t value, input expansion_t powers);
    expansion_t columns;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      columns[SYMBOL_BITS*i +: SYMBOL_BITS] = gf_multiply(value, powers[SYMBOL_BITS*i +: SYMBOL_BITS]);
    end
    return columns;
  endfunction

  function automatic symbol_t multiply_expanded(input symbol_t late, input expansion_t columns);
    symbol_t                product;
    logic [SYMBOL_BITS-1:0] row;
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      for (int i = 0; i < SYMBOL_BITS; i++) begin
        row[i] = columns[SYMBOL_BITS*i + k];
      end
      product[k] = ^(late & row);
    end
    return product;
  endfunction

endpackage
