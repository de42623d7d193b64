// ============================================================================
// solver_update.sv: locator update half of the key solver
// ============================================================================

module solver_update
  import gf_pkg::*;
  import solver_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // From the discrepancy half
  input  solver_state_t  handoff,
  input  symbol_t        discrepancy_next,

  // Direction now in this half
  output solver_state_t  state,
  output symbol_t        discrepancy,
  output logic           length_change,

  // Syndromes loaded in place of this direction's next state
  input  logic           load,
  input  logic [339:0]   load_syndromes,
  input  logic [2:0]     load_slot,

  // To the discrepancy half
  output solver_state_t  state_next,
  output symbol_t [17:1] operand_next
);

  always_ff @(posedge clk) begin
    discrepancy <= discrepancy_next;
    if (!rst_n) begin
      state <= reset_flags(handoff);
    end else begin
      state <= handoff;
    end
  end

  // Icarus misreads part-selects of an array member of a packed struct, so
  // members are copied whole before any part of them is selected.
  symbol_t [33:0] current_ring;
  symbol_t [17:1] current_locator;
  symbol_t [16:0] current_auxiliary;

  assign current_ring      = state.ring;
  assign current_locator   = state.locator;
  assign current_auxiliary = state.auxiliary;

  logic busy;
  logic iterating;
  logic evaluator_load;
  logic length_allows;

  assign busy           = state.busy;
  assign iterating      = state.iterating;
  assign evaluator_load = state.last_iteration;
  assign length_allows  = {state.length, 1'b0} <= {1'b0, state.round};
  assign length_change  = (|discrepancy) & length_allows;

  // ==========================================================================
  // Locator update
  // ==========================================================================

  // Lambda_j + (d / b) B_(j-1), with B kept already shifted.  The scaling
  // by 1/b sits in this half so that the inverse of a new discrepancy has
  // two whole cycles.
  symbol_t        scale;
  symbol_t [17:1] locator;

  assign scale = multiply_expanded(discrepancy, expand(state.inverse));

  genvar j;
  generate
    for (j = 1; j <= 17; j++) begin : g_update
      assign locator[j] = current_locator[j] ^ multiply_expanded(scale, expand(current_auxiliary[j-1]));
    end
  endgenerate

  // Auxiliary polynomial
  symbol_t [16:0] auxiliary;

  always_comb begin
    if (length_change) begin
      auxiliary = {current_locator[16:1], symbol_t'(1)};
    end else if (iterating) begin
      auxiliary = {current_auxiliary[15:0], symbol_t'(0)};
    end else begin
      auxiliary = current_auxiliary;
    end
  end

  // ==========================================================================
  // Evaluator and load layouts
  // ==========================================================================

  // The last iteration also prepares the evaluator.  The ring turns once
  // more and entries 2 to 18 take S_0, S_1 ... S_16, so that step i sees
  // S_i ... S_0, S_0 ... S_(17-i) in entries 0 to 18.  Auxiliary entry 0
  // takes Omega_0 = S_0.
  symbol_t [33:0] evaluator_ring;
  symbol_t [33:0] load_ring;

  assign evaluator_ring[1:0] = {current_ring[0], current_ring[33]};
  assign evaluator_ring[2]   = current_ring[0];

  generate
    for (j = 3; j <= 18; j++) begin : g_evaluator_ring
      assign evaluator_ring[j] = current_ring[36-j];
    end
    for (j = 19; j <= 33; j++) begin : g_turned_ring
      assign evaluator_ring[j] = current_ring[j-1];
    end
    for (j = 0; j <= 33; j++) begin : g_load_ring
      assign load_ring[j] = load_syndromes[10*((34-j)%34) +: 10];
    end
  endgenerate

  // ==========================================================================
  // Next state
  // ==========================================================================

  // Flags for the next round, which is this one plus one while busy
  logic [8:2] low_term;

  generate
    for (j = 2; j <= 8; j++) begin : g_low_term
      assign low_term[j] = busy & (state.round >= LAST_ITERATION - 6'd1 + 6'(j));
    end
  endgenerate

  always_comb begin
    state_next                = state;
    state_next.locator        = locator;
    state_next.auxiliary      = auxiliary;
    state_next.iterating      = busy & (state.round < LAST_ITERATION);
    state_next.last_iteration = busy & (state.round == LAST_ITERATION - 6'd1);
    state_next.evaluating     = busy & (state.round >= LAST_ITERATION);
    state_next.low_term       = low_term;
    state_next.last_step      = busy & (state.round == LAST_STEP - 6'd1);

    if (busy) begin
      state_next.round = state.round + 6'd1;
    end

    if (length_change) begin
      state_next.length = state.round + 6'd1 - state.length;
    end

    if (evaluator_load) begin
      state_next.auxiliary = {auxiliary[16:1], current_ring[0]};
      state_next.ring      = evaluator_ring;
    end

    if (load) begin
      state_next.slot           = load_slot;
      state_next.round          = '0;
      state_next.busy           = 1'b1;
      state_next.iterating      = 1'b1;
      state_next.last_iteration = 1'b0;
      state_next.evaluating     = 1'b0;
      state_next.low_term       = '0;
      state_next.last_step      = 1'b0;
      state_next.length         = '0;
      state_next.inverse        = symbol_t'(1);
      state_next.auxiliary      = 170'd1;
      state_next.locator        = '0;
      state_next.ring           = load_ring;
    end
  end

  // ==========================================================================
  // Discrepancy operands
  // ==========================================================================

  // The evaluator's operand selection is made here and registered beside
  // the state, which keeps the select fan-out off the discrepancy pass.
  symbol_t [17:1] locator_next;
  logic    [8:2]  low_term_next;
  logic           evaluating_next;

  assign locator_next    = state_next.locator;
  assign low_term_next   = state_next.low_term;
  assign evaluating_next = state_next.evaluating;
  assign operand_next[1] = locator_next[1];
  assign operand_next[9] = locator_next[9];

  generate
    for (j = 2; j <= 8; j++) begin : g_operand_low
      assign operand_next[j] = (evaluating_next & ~low_term_next[j]) ? locator_next[18-j] : locator_next[j];
    end
    for (j = 10; j <= 17; j++) begin : g_operand_high
      assign operand_next[j] = evaluating_next ? locator_next[18-j] : locator_next[j];
    end
  endgenerate

endmodule
