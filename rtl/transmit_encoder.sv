// ============================================================================
// transmit_encoder.sv: systematic RS(360,326) encoder, two symbols per cycle
// ============================================================================

module transmit_encoder
  import gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        parity,
  input  logic [19:0] message,
  output logic [19:0] code
);

  // ==========================================================================
  // Generator polynomial
  // ==========================================================================

  // Coefficients g_0 to g_33 of (x - alpha^0) ... (x - alpha^33), g_i at
  // [10i+9:10i]; the leading coefficient g_34 is 1.
  function automatic logic [339:0] generator_coefficients();
    logic [349:0] polynomial;
    symbol_t      root;
    symbol_t      term;
    polynomial = '0;
    polynomial[9:0] = 10'd1;
    for (int i = 0; i < PARITY_LENGTH; i++) begin
      root = gf_alpha_power(i);
      for (int k = PARITY_LENGTH; k >= 0; k--) begin
        term = gf_multiply(polynomial[10*k +: 10], root);
        if (k > 0) begin
          term = term ^ polynomial[10*(k-1) +: 10];
        end
        polynomial[10*k +: 10] = term;
      end
    end
    return polynomial[339:0];
  endfunction

  localparam logic [339:0] GENERATOR = generator_coefficients();

  // Coefficients of the two-step update. With f1 = m0 + r_33 and
  // b = m1 + r_32, two division steps give
  //   r'_i = r_(i-2) + (g_(i-1) + g_i g_33) f1 + g_i b,
  // so both feedbacks come from the register and the input in one XOR level,
  // and no constant product waits on another (the loop is about seven XOR
  // levels deep instead of twelve).
  function automatic logic [339:0] first_coefficients();
    logic [339:0] result;
    for (int i = 0; i < PARITY_LENGTH; i++) begin
      result[10*i +: 10] = gf_multiply(GENERATOR[10*i +: 10], GENERATOR[339:330]);
      if (i > 0) begin
        result[10*i +: 10] = result[10*i +: 10] ^ GENERATOR[10*(i-1) +: 10];
      end
    end
    return result;
  endfunction

  localparam logic [339:0] FIRST = first_coefficients();

  // Two division steps, for the message symbols m0 then m1
  function automatic logic [339:0] divide_pair(input logic [339:0] remainder, input logic [19:0] message);
    logic [339:0] result;
    symbol_t      first_feedback;
    symbol_t      second_input;
    first_feedback = message[9:0] ^ remainder[339:330];
    second_input   = message[19:10] ^ remainder[329:320];
    for (int i = 0; i < PARITY_LENGTH; i++) begin
      result[10*i +: 10] = gf_multiply(first_feedback, FIRST[10*i +: 10])
                         ^ gf_multiply(second_input, GENERATOR[10*i +: 10]);
      if (i > 1) begin
        result[10*i +: 10] = result[10*i +: 10] ^ remainder[10*(i-2) +: 10];
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Remainder register
  // ==========================================================================

  // Coefficient of x^i at [10i+9:10i]. Shifting out the parity leaves the
  // register at zero, ready for the next codeword without a clear.
  logic [339:0] remainder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (valid && parity) begin
      remainder <= {remainder[319:0], 20'd0};
    end else if (valid) begin
      remainder <= divide_pair(remainder, message);
    end
  end

  assign code = parity ? {remainder[329:320], remainder[339:330]} : message;

endmodule
