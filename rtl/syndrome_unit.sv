// ============================================================================
// syndrome_unit.sv: 34 syndromes by Horner's rule, two symbols per cycle
// ============================================================================

module syndrome_unit
  import gf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Symbol pairs from the receive unit
  input  logic          pair_valid,
  input  logic [19:0]   pair_data,
  input  logic          pair_first,
  input  logic          pair_last,
  input  logic          pair_abort,

  // Slot from the codeword buffer
  input  logic [2:0]    write_slot,
  input  logic          write_kept,

  // Hand-off to the solver
  output logic          syn_valid,
  input  logic          syn_ready,
  output logic [339:0]  syn_data,
  output logic [2:0]    syn_slot,

  output logic          active
);

  // ==========================================================================
  // Horner step
  // ==========================================================================

  // The earlier symbol has the higher power, so each pair applies
  // S_i <- S_i alpha^(2i) + r_even alpha^i + r_odd.
  symbol_t [33:0] accumulator;
  symbol_t [33:0] next_syndrome;
  symbol_t        symbol_even;
  symbol_t        symbol_odd;

  assign symbol_even = pair_data[9:0];
  assign symbol_odd  = pair_data[19:10];

  genvar i;
  generate
    for (i = 0; i < PARITY_LENGTH; i++) begin : g_horner
      localparam symbol_t ROOT        = gf_alpha_power(i);
      localparam symbol_t ROOT_SQUARE = gf_alpha_power(2 * i);

      symbol_t carried;

      assign carried          = pair_first ? symbol_t'(0) : accumulator[i];
      assign next_syndrome[i] = gf_multiply(carried, ROOT_SQUARE) ^ gf_multiply(symbol_even, ROOT) ^ symbol_odd;
    end
  endgenerate

  // Pair clock
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (pair_valid) begin
      accumulator <= next_syndrome;
    end
  end

  // ==========================================================================
  // Codeword tracking
  // ==========================================================================

  // A pair in the cycle of pair_abort belongs to the discarded codeword.
  logic receiving;
  logic complete;
  logic handoff_free;

  assign complete     = pair_valid & pair_last & receiving & write_kept & ~pair_abort;
  assign handoff_free = ~syn_valid | syn_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (pair_abort) begin
      receiving <= 1'b0;
    end else if (pair_valid & pair_first) begin
      receiving <= 1'b1;
    end else if (pair_valid & pair_last) begin
      receiving <= 1'b0;
    end
  end

  // ==========================================================================
  // Hand-off register
  // ==========================================================================

  // A codeword that completes while the previous one still waits is not
  // handed off, since the waiting syndromes must be held until taken.  At
  // one codeword per 320 cycles and a solve of under 90 this cannot happen
  // unless the correction unit holds a result for most of a codeword time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
    end else if (complete & handoff_free) begin
      syn_valid <= 1'b1;
    end else if (syn_ready) begin
      syn_valid <= 1'b0;
    end
  end

  // A complete codeword ends with a pair, so its edge passes the pair gate.
  always_ff @(posedge pair_clk) begin
    if (complete & handoff_free) begin
      syn_data <= next_syndrome;
      syn_slot <= write_slot;
    end
  end

  assign active = pair_valid | receiving | syn_valid;

endmodule
