// ============================================================================
// region_gate.sv: regional clock gate with its registered enable
// ============================================================================

module region_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic active,
  input  logic force_open,
  input  logic scan_en,
  output logic gated_clk,
  output logic enabled
);

  logic enable;

  // Ungated, and open through reset so that the region sees its reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= active | force_open;
    end
  end

  assign enabled = enable;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
