// ============================================================================
// crc6.sv: CRC-6 remainder step over one nibble
// ============================================================================

module crc6 (
  input  logic [5:0] remainder,
  input  logic [3:0] nibble,
  output logic [5:0] next_remainder
);

  // Generator x^6 + x + 1, nibble[3] first
  always_comb begin
    logic [5:0] partial;
    partial = remainder;
    for (int i = 3; i >= 0; i--) begin
      partial = {partial[4:0], 1'b0} ^ ((partial[5] ^ nibble[i]) ? 6'b00_0011 : 6'b00_0000);
    end
    next_remainder = partial;
  end

endmodule
