// ============================================================================
// solver_discrepancy.sv: discrepancy half and evaluator of the key solver
// ============================================================================

module solver_discrepancy
  import gf_pkg::*;
  import solver_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Direction entering this half at the next edge
  input  solver_state_t  state_next,
  input  symbol_t [17:1] operand_next,

  // Direction now in this half
  output solver_state_t  state,
  output logic           finishing,

  // Inverse of the discrepancy from two cycles back
  input  symbol_t        inverse_result,
  input  logic           inverse_write,

  // To the update half
  output solver_state_t  handoff,
  output symbol_t        discrepancy
);

  symbol_t [17:1] operand;

  always_ff @(posedge clk) begin
    operand <= operand_next;
    if (!rst_n) begin
      state <= reset_flags(state_next);
    end else begin
      state <= state_next;
    end
  end

  // Icarus misreads part-selects of an array member of a packed struct, so
  // members are copied whole before any part of them is selected.
  symbol_t [33:0] ring;
  symbol_t [16:0] auxiliary;

  assign ring      = state.ring;
  assign auxiliary = state.auxiliary;

  logic       iterating;
  logic       evaluating;
  logic [8:2] low_term;

  assign iterating  = state.iterating;
  assign evaluating = state.evaluating;
  assign low_term   = state.low_term;
  assign finishing  = state.last_step;

  // ==========================================================================
  // Products
  // ==========================================================================

  // Iteration r: ring entry m holds S_(r-m), and d_r sums Lambda_m S_(r-m)
  // for m = 0 to 17.  Evaluator step i (round 33 + i): entries 0 to i against
  // Lambda_m give Omega_i, and entries i+1 to 18 against Lambda_(18-m) give
  // Omega_(17-i).  Entry 18 carries the Lambda_0 term of Omega_(17-i).
  symbol_t [18:0] window;
  symbol_t [17:1] product;

  assign window = ring[18:0];

  genvar m;
  generate
    for (m = 1; m <= 17; m++) begin : g_product
      assign product[m] = multiply_expanded(operand[m], expand(window[m]));
    end
  endgenerate

  // ==========================================================================
  // Sums
  // ==========================================================================

  function automatic symbol_t sum_terms(input symbol_t [17:1] terms, input logic [17:1] select);
    symbol_t sum;
    sum = '0;
    for (int j = 1; j <= 17; j++) begin
      if (select[j]) begin
        sum = sum ^ terms[j];
      end
    end
    return sum;
  endfunction

  symbol_t total;
  symbol_t omega_low;
  symbol_t omega_high;

  assign total      = window[0] ^ sum_terms(product, '1);
  assign omega_low  = window[0] ^ sum_terms(product, {9'd0, low_term, 1'b1});
  assign omega_high = window[18] ^ sum_terms(product, {9'h1FF, ~low_term, 1'b0});

  // A direction that is not iterating hands on a zero discrepancy, which
  // leaves its locator, length and auxiliary polynomial unchanged.
  assign discrepancy = iterating ? total : symbol_t'(0);

  // ==========================================================================
  // Hand-off to the update half
  // ==========================================================================

  symbol_t [16:0] evaluator_auxiliary;

  assign evaluator_auxiliary = {auxiliary[15:9], omega_high, auxiliary[7:0], omega_low};

  always_comb begin
    handoff      = state;
    handoff.busy = state.busy & ~state.last_step;
    handoff.ring = {ring[32:0], ring[33]};
    if (inverse_write) begin
      handoff.inverse = inverse_result;
    end
    if (evaluating) begin
      handoff.auxiliary = evaluator_auxiliary;
    end
  end

endmodule
