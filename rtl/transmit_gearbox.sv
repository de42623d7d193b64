// ============================================================================
// transmit_gearbox.sv: 20-bit pairs into 32-bit line words
// ============================================================================

module transmit_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [19:0] data_in,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [3:0]  fill
);

  // Fill counts held bits in fours, since pairs and words are both whole
  // multiples of four bits. It never exceeds 12 (48 bits).
  logic [47:0] held;
  logic [47:0] remaining;
  logic [2:0]  base;

  assign word_valid = fill[3];
  assign word_data  = held[31:0];

  // Bits left once the word at the bottom has gone to the FIFO
  assign remaining = word_valid ? {32'd0, held[47:32]} : held;
  assign base      = fill[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      fill <= '0;
    end else if (valid) begin
      held <= remaining | (48'(data_in) << {base, 2'b00});
      fill <= {1'b0, base} + 4'd5;
    end else begin
      held <= remaining;
      fill <= {1'b0, base};
    end
  end

endmodule
