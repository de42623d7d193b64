// ============================================================================
// reset_sync.sv: reset with asynchronous assertion and synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // The kit has one flop with an asynchronous clear (DFFASRHQNx1), and
  // synthesis maps these two onto it.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Inactive in shift so that scan flops keep their shifted values
  assign rst_sync_n = stages[1] | test_mode;

endmodule
