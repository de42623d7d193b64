// ============================================================================
// transmit_scrambler.sv: additive codeword scrambler, 20 bits per step
// ============================================================================

module transmit_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        first,
  input  logic [19:0] data_in,
  output logic [19:0] data_out
);

  // Bits s[n] to s[n+57] of the sequence, s[n] at bit 0, for the next step
  logic [57:0] window;
  logic [57:0] current;
  logic [57:0] advanced;

  // The sequence restarts with s[0] to s[57] = 1 at every codeword
  assign current = first ? '1 : window;

  assign data_out = data_in ^ current[19:0];

  // Twenty new bits, each s[n] = s[n-39] ^ s[n-58], all from the old window
  always_comb begin
    advanced[37:0] = current[57:20];
    for (int j = 0; j < 20; j++) begin
      advanced[38+j] = current[19+j] ^ current[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '1;
    end else if (valid) begin
      window <= advanced;
    end
  end

endmodule
