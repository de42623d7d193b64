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
  output logic [82:0] out_payload,
  output logic        out_coming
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

  // A block enters the empty output at the coming edge. An empty output
  // slice always takes its input, and both terms are registers on this free
  // clock, so the receiving side can open its clock gate for the edge on
  // which the block is first offered without a path through its own enable.
  assign out_coming = middle_valid && !out_valid;

endmodule
