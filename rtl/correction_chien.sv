// ============================================================================
// correction_chien.sv: Chien search and Forney repair, two symbols per cycle
// ============================================================================

module correction_chien
  import gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [179:0] load_lambda,
  input  logic [169:0] load_omega,
  input  logic         step,
  input  logic [19:0]  step_pair,
  input  logic         step_last,
  output logic         out_valid,
  output logic [19:0]  out_pair,
  output logic         out_last
);

  localparam int LOCATOR_TERMS   = CORRECTABLE + 1;
  localparam int EVALUATOR_TERMS = CORRECTABLE;

  // ==========================================================================
  // Evaluation registers
  // ==========================================================================

  // Symbol k has locator X = alpha^(359-k). The registers start at
  // coefficient * alpha^(-359j) for symbol 0 and advance two symbols a step.
  symbol_t locator   [LOCATOR_TERMS];
  symbol_t evaluator [EVALUATOR_TERMS];

  // Locator terms
  for (genvar j = 0; j < LOCATOR_TERMS; j++) begin : g_locator
    localparam symbol_t START = gf_alpha_power(-(CODE_LENGTH - 1) * j);
    localparam symbol_t STEP  = gf_alpha_power(2 * j);

    always_ff @(posedge clk) begin
      if (load) begin
        locator[j] <= gf_multiply(load_lambda[10*j +: 10], START);
      end else if (step) begin
        locator[j] <= gf_multiply(locator[j], STEP);
      end
    end
  end

  // Evaluator terms
  for (genvar j = 0; j < EVALUATOR_TERMS; j++) begin : g_evaluator
    localparam symbol_t START = gf_alpha_power(-(CODE_LENGTH - 1) * j);
    localparam symbol_t STEP  = gf_alpha_power(2 * j);

    always_ff @(posedge clk) begin
      if (load) begin
        evaluator[j] <= gf_multiply(load_omega[10*j +: 10], START);
      end else if (step) begin
        evaluator[j] <= gf_multiply(evaluator[j], STEP);
      end
    end
  end

  // ==========================================================================
  // Stage 1: polynomial sums
  // ==========================================================================

  // Lambda'(x) = Lambda_odd(x) / x in GF(2^m), so the error value
  // X * Omega(1/X) / Lambda'(1/X) reduces to Omega(x) / Lambda_odd(x).
  logic    stage1_valid;
  logic    stage1_last;
  symbol_t stage1_even  [2];
  symbol_t stage1_odd   [2];
  symbol_t stage1_omega [2];
  symbol_t stage1_data  [2];

  for (genvar s = 0; s < 2; s++) begin : g_symbol
    symbol_t locator_term   [LOCATOR_TERMS];
    symbol_t evaluator_term [EVALUATOR_TERMS];
    symbol_t even_sum;
    symbol_t odd_sum;
    symbol_t omega_sum;

    for (genvar j = 0; j < LOCATOR_TERMS; j++) begin : g_locator_term
      localparam symbol_t FACTOR = gf_alpha_power(s * j);
      assign locator_term[j] = gf_multiply(locator[j], FACTOR);
    end

    for (genvar j = 0; j < EVALUATOR_TERMS; j++) begin : g_evaluator_term
      localparam symbol_t FACTOR = gf_alpha_power(s * j);
      assign evaluator_term[j] = gf_multiply(evaluator[j], FACTOR);
    end

    always_comb begin
      even_sum  = '0;
      odd_sum   = '0;
      omega_sum = '0;
      for (int j = 0; j < LOCATOR_TERMS; j += 2) begin
        even_sum = even_sum ^ locator_term[j];
      end
      for (int j = 1; j < LOCATOR_TERMS; j += 2) begin
        odd_sum = odd_sum ^ locator_term[j];
      end
      for (int j = 0; j < EVALUATOR_TERMS; j++) begin
        omega_sum = omega_sum ^ evaluator_term[j];
      end
    end

    always_ff @(posedge clk) begin
      stage1_even[s]  <= even_sum;
      stage1_odd[s]   <= odd_sum;
      stage1_omega[s] <= omega_sum;
      stage1_data[s]  <= step_pair[10*s +: 10];
    end
  end

  // Codeword end marker
  always_ff @(posedge clk) begin
    stage1_last <= step_last;
  end

  // ==========================================================================
  // Stages 2 to 5: inverse of Lambda_odd
  // ==========================================================================

  // a^-1 = a^1022 by Itoh-Tsujii, one product per stage, because two GF
  // products in series do not fit in a cycle at the slow corner
  localparam int DEPTH = 4;

  logic [DEPTH-1:0] chain_valid;
  logic [DEPTH-1:0] chain_last;
  logic             chain_root  [DEPTH][2];
  symbol_t          chain_base  [DEPTH][2];
  symbol_t          chain_power [DEPTH][2];
  symbol_t          chain_omega [DEPTH][2];
  symbol_t          chain_data  [DEPTH][2];

  for (genvar s = 0; s < 2; s++) begin : g_inverse
    symbol_t power_3;
    symbol_t power_15;
    symbol_t power_255;
    symbol_t power_511;

    assign power_3   = gf_multiply(gf_square(stage1_odd[s]), stage1_odd[s]);
    assign power_15  = gf_multiply(gf_square_times(chain_power[0][s], 2), chain_power[0][s]);
    assign power_255 = gf_multiply(gf_square_times(chain_power[1][s], 4), chain_power[1][s]);
    assign power_511 = gf_multiply(gf_square(chain_power[2][s]), chain_base[2][s]);

    always_ff @(posedge clk) begin
      chain_root[0][s]  <= stage1_even[s] == stage1_odd[s];
      chain_base[0][s]  <= stage1_odd[s];
      chain_power[0][s] <= power_3;
      chain_omega[0][s] <= stage1_omega[s];
      chain_data[0][s]  <= stage1_data[s];
      chain_power[1][s] <= power_15;
      chain_power[2][s] <= power_255;
      chain_power[3][s] <= power_511;
    end

    for (genvar d = 1; d < DEPTH; d++) begin : g_carry
      always_ff @(posedge clk) begin
        chain_root[d][s]  <= chain_root[d-1][s];
        chain_base[d][s]  <= chain_base[d-1][s];
        chain_omega[d][s] <= chain_omega[d-1][s];
        chain_data[d][s]  <= chain_data[d-1][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    chain_last <= {chain_last[DEPTH-2:0], stage1_last};
  end

  // ==========================================================================
  // Stage 6: error value and repair
  // ==========================================================================

  symbol_t repaired [2];

  for (genvar s = 0; s < 2; s++) begin : g_repair
    symbol_t error_value;

    assign error_value = gf_multiply(chain_omega[DEPTH-1][s], gf_square(chain_power[DEPTH-1][s]));
    assign repaired[s] = chain_root[DEPTH-1][s] ? chain_data[DEPTH-1][s] ^ error_value
                                                : chain_data[DEPTH-1][s];
  end

  always_ff @(posedge clk) begin
    out_pair <= {repaired[1], repaired[0]};
    out_last <= chain_last[DEPTH-1];
  end

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      chain_valid  <= '0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= step;
      chain_valid  <= {chain_valid[DEPTH-2:0], stage1_valid};
      out_valid    <= chain_valid[DEPTH-1];
    end
  end

endmodule
