// ============================================================================
// key_solver.sv: shared Berlekamp-Massey key-equation solver
// ============================================================================

module key_solver
  import gf_pkg::*;
  import solver_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Syndromes, direction A
  input  logic          syn_valid_a,
  output logic          syn_ready_a,
  input  logic [339:0]  syn_data_a,
  input  logic [2:0]    syn_slot_a,

  // Syndromes, direction B
  input  logic          syn_valid_b,
  output logic          syn_ready_b,
  input  logic [339:0]  syn_data_b,
  input  logic [2:0]    syn_slot_b,

  // Result, direction A
  output logic          res_valid_a,
  input  logic          res_ready_a,
  output logic [2:0]    res_slot_a,
  output logic [179:0]  res_lambda_a,
  output logic [169:0]  res_omega_a,
  output logic [5:0]    res_degree_a,
  output logic          res_overflow_a,

  // Result, direction B
  output logic          res_valid_b,
  input  logic          res_ready_b,
  output logic [2:0]    res_slot_b,
  output logic [179:0]  res_lambda_b,
  output logic [169:0]  res_omega_b,
  output logic [5:0]    res_degree_b,
  output logic          res_overflow_b,

  output logic          active
);

  // ==========================================================================
  // Slot phase and wake state
  // ==========================================================================

  // The two directions' states circulate between the discrepancy half and
  // the update half, one edge each way.  Phase 0 has direction A in the
  // discrepancy half and direction B in the update half.
  logic phase;
  logic awake;

  // awake is active one edge late, and it only changes on edges that the
  // regional gate lets through, so it is 1 only when the gate passes the
  // coming edge.  Both readies wait for it, so no handshake falls on an edge
  // that the gate holds back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      awake <= 1'b0;
    end else begin
      phase <= ~phase;
      awake <= active;
    end
  end

  // ==========================================================================
  // Halves
  // ==========================================================================

  solver_state_t  discrepancy_state;
  solver_state_t  update_state;
  solver_state_t  handoff;
  solver_state_t  state_next;
  symbol_t [17:1] operand_next;
  symbol_t        discrepancy_next;
  symbol_t        discrepancy;
  symbol_t        inverse_result;
  logic           inverse_write;
  logic           length_change;
  logic           finishing;
  logic           load;
  logic [339:0]   load_syndromes;
  logic [2:0]     load_slot;

  solver_discrepancy u_discrepancy (
    .clk            (clk),
    .rst_n          (rst_n),
    .state_next     (state_next),
    .operand_next   (operand_next),
    .state          (discrepancy_state),
    .finishing      (finishing),
    .inverse_result (inverse_result),
    .inverse_write  (inverse_write),
    .handoff        (handoff),
    .discrepancy    (discrepancy_next)
  );

  solver_update u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .handoff          (handoff),
    .discrepancy_next (discrepancy_next),
    .state            (update_state),
    .discrepancy      (discrepancy),
    .length_change    (length_change),
    .load             (load),
    .load_syndromes   (load_syndromes),
    .load_slot        (load_slot),
    .state_next       (state_next),
    .operand_next     (operand_next)
  );

  solver_inverse u_inverse (
    .clk            (clk),
    .discrepancy    (discrepancy),
    .length_change  (length_change),
    .inverse_result (inverse_result),
    .inverse_write  (inverse_write)
  );

  // ==========================================================================
  // Loads and results
  // ==========================================================================

  // A direction loads from the update half, so its first discrepancy pass
  // follows at once.
  logic load_a;
  logic load_b;
  logic finish_a;
  logic finish_b;
  logic taken_a;
  logic taken_b;

  assign syn_ready_a    = awake & phase & ~update_state.busy & ~res_valid_a;
  assign syn_ready_b    = awake & ~phase & ~update_state.busy & ~res_valid_b;
  assign load_a         = syn_valid_a & syn_ready_a;
  assign load_b         = syn_valid_b & syn_ready_b;
  assign load           = load_a | load_b;
  assign load_syndromes = phase ? syn_data_a : syn_data_b;
  assign load_slot      = phase ? syn_slot_a : syn_slot_b;
  assign finish_a       = finishing & ~phase;
  assign finish_b       = finishing & phase;
  assign taken_a        = res_valid_a & res_ready_a;
  assign taken_b        = res_valid_b & res_ready_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_a <= 1'b0;
      res_valid_b <= 1'b0;
    end else begin
      if (finish_a) begin
        res_valid_a <= 1'b1;
      end else if (taken_a) begin
        res_valid_a <= 1'b0;
      end

      if (finish_b) begin
        res_valid_b <= 1'b1;
      end else if (taken_b) begin
        res_valid_b <= 1'b0;
      end
    end
  end

  // A finished state keeps circulating unchanged, so each result is read
  // from whichever half holds its direction.
  symbol_t [17:1] locator_a;
  symbol_t [17:1] locator_b;
  symbol_t [16:0] auxiliary_a;
  symbol_t [16:0] auxiliary_b;
  logic [5:0]     length_a;
  logic [5:0]     length_b;

  assign locator_a   = phase ? update_state.locator        : discrepancy_state.locator;
  assign locator_b   = phase ? discrepancy_state.locator   : update_state.locator;
  assign auxiliary_a = phase ? update_state.auxiliary      : discrepancy_state.auxiliary;
  assign auxiliary_b = phase ? discrepancy_state.auxiliary : update_state.auxiliary;
  assign length_a    = phase ? update_state.length         : discrepancy_state.length;
  assign length_b    = phase ? discrepancy_state.length    : update_state.length;
  assign res_slot_a  = phase ? update_state.slot           : discrepancy_state.slot;
  assign res_slot_b  = phase ? discrepancy_state.slot      : update_state.slot;

  assign res_lambda_a   = {locator_a, symbol_t'(1)};
  assign res_lambda_b   = {locator_b, symbol_t'(1)};
  assign res_degree_a   = length_a;
  assign res_degree_b   = length_b;
  assign res_overflow_a = length_a > 6'(CORRECTABLE);
  assign res_overflow_b = length_b > 6'(CORRECTABLE);

  genvar i;
  generate
    for (i = 0; i <= 8; i++) begin : g_omega_low
      assign res_omega_a[10*i +: 10] = auxiliary_a[8-i];
      assign res_omega_b[10*i +: 10] = auxiliary_b[8-i];
    end
    for (i = 9; i <= 16; i++) begin : g_omega_high
      assign res_omega_a[10*i +: 10] = auxiliary_a[i];
      assign res_omega_b[10*i +: 10] = auxiliary_b[i];
    end
  endgenerate

  assign active = discrepancy_state.busy | update_state.busy | res_valid_a | res_valid_b
                | syn_valid_a | syn_valid_b;

endmodule
