// ============================================================================
// register_slice.sv: valid/ready register slice with skid buffer
// ============================================================================

module register_slice #(
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_open;

  // in_ready is a register output, so the upstream timing stops here
  assign in_ready = !skid_valid;
  assign out_open = out_ready || !out_valid;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_open) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (out_open && skid_valid) begin
      out_data <= skid_data;
    end else if (out_open && in_valid) begin
      out_data <= in_data;
    end
    if (!out_open && in_valid && in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
