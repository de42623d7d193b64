// ============================================================================
// cycle_counter.sv: free-running arrival stamp of core cycles
// ============================================================================

module cycle_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] cycle
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 12'd1;
    end
  end

endmodule
