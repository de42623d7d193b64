// ============================================================================
// block_crossing.sv: two register slices across the die
// ============================================================================

module block_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [82:0] in_payload,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [82:0] out_payload
);

  logic        middle_valid;
  logic        middle_ready;
  logic [82:0] middle_payload;

  // One slice leaves the receive region and one enters the transmit region, so
  // no single cycle has to cross the whole die.
  register_slice #(.WIDTH(83)) u_near (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_payload),
    .out_valid (middle_valid),
    .out_ready (middle_ready),
    .out_data  (middle_payload)
  );

  register_slice #(.WIDTH(83)) u_far (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .in_data   (middle_payload),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_payload)
  );

endmodule
