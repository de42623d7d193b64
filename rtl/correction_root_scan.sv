// ============================================================================
// correction_root_scan.sv: locator root count and codeword verdict
// ============================================================================

module correction_root_scan
  import gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [179:0] start_lambda,
  input  logic [5:0]   start_degree,
  input  logic         start_overflow,
  output logic         busy,
  output logic         done,
  output logic         good
);

  localparam int TERMS      = CORRECTABLE + 1;
  localparam int POSITIONS  = 8;
  localparam int LAST_CHUNK = CODE_LENGTH / POSITIONS - 1;

  symbol_t                term [TERMS];
  logic                   running;
  logic [5:0]             chunk;
  logic [5:0]             degree;
  logic                   overflow;
  logic [POSITIONS-1:0]   root;
  logic [POSITIONS-1:0]   root_flags;
  logic                   flags_valid;
  logic                   flags_last;
  logic [8:0]             root_count;
  logic [8:0]             root_total;
  logic [3:0]             chunk_roots;

  // ==========================================================================
  // Locator terms
  // ==========================================================================

  // Term j holds Lambda_j * alpha^(-8cj) in chunk c, so position m of the
  // chunk tests x = alpha^-(8c+m) and the 45 chunks cover all 360 positions.
  for (genvar j = 0; j < TERMS; j++) begin : g_term
    localparam symbol_t STEP = gf_alpha_power(-POSITIONS * j);

    always_ff @(posedge clk) begin
      if (start) begin
        term[j] <= start_lambda[10*j +: 10];
      end else if (running) begin
        term[j] <= gf_multiply(term[j], STEP);
      end
    end
  end

  // ==========================================================================
  // Eight evaluations per cycle
  // ==========================================================================

  for (genvar m = 0; m < POSITIONS; m++) begin : g_position
    symbol_t product [TERMS];
    symbol_t value;

    for (genvar j = 0; j < TERMS; j++) begin : g_product
      localparam symbol_t FACTOR = gf_alpha_power(-m * j);
      assign product[j] = gf_multiply(term[j], FACTOR);
    end

    always_comb begin
      value = '0;
      for (int j = 0; j < TERMS; j++) begin
        value = value ^ product[j];
      end
    end

    assign root[m] = value == '0;
  end

  // ==========================================================================
  // Chunk control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      flags_valid <= 1'b0;
      flags_last  <= 1'b0;
    end else begin
      flags_valid <= running;
      flags_last  <= running && chunk == 6'(LAST_CHUNK);
      if (start) begin
        running <= 1'b1;
      end else if (chunk == 6'(LAST_CHUNK)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chunk    <= 6'd0;
      degree   <= start_degree;
      overflow <= start_overflow;
    end else if (running) begin
      chunk <= chunk + 6'd1;
    end
    root_flags <= root;
  end

  // ==========================================================================
  // Root count and verdict
  // ==========================================================================

  always_comb begin
    chunk_roots = '0;
    for (int m = 0; m < POSITIONS; m++) begin
      chunk_roots = chunk_roots + 4'(root_flags[m]);
    end
  end

  assign root_total = root_count + 9'(chunk_roots);

  always_ff @(posedge clk) begin
    if (start) begin
      root_count <= '0;
    end else if (flags_valid) begin
      root_count <= root_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      good <= 1'b0;
    end else begin
      done <= flags_valid && flags_last;
      if (flags_valid && flags_last) begin
        good <= !overflow && degree <= 6'(CORRECTABLE) && root_total == 9'(degree);
      end
    end
  end

  assign busy = running || flags_valid;

endmodule
