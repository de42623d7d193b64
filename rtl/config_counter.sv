// ============================================================================
// config_counter.sv: saturating event counter, cleared by a write
// ============================================================================

module config_counter #(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  // Event register
  // The events come from units across the die, so they are registered here
  // before they reach the adder.
  logic [STEP_WIDTH-1:0] step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= step;
    end
  end

  // Short counters
  if (WIDTH <= 8) begin : short_count

    logic [WIDTH:0] sum;

    assign sum = {1'b0, count} + (WIDTH + 1)'(step_q);

    // Events in the cycle of a clear are kept, so none is lost to the write.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= WIDTH'(step_q);
      end else if (sum[WIDTH]) begin
        count <= '1;
      end else begin
        count <= sum[WIDTH-1:0];
      end
    end

  end else begin : long_count

    localparam int LOW_WIDTH  = 8;
    localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

    // Low byte
    logic [LOW_WIDTH:0] low_sum;
    logic               low_carry;

    assign low_sum   = {1'b0, count[LOW_WIDTH-1:0]} + (LOW_WIDTH + 1)'(step_q);
    assign low_carry = low_sum[LOW_WIDTH];

    // High part, incremented ahead
    // The high part's increment and its all-ones flag are prepared a cycle
    // early from the stored count. A carry out of the low byte needs at least
    // 128 events, so they are always current when it comes, and the long
    // carry chain stays off the event path.
    logic [HIGH_WIDTH-1:0] high_next;
    logic                  high_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        high_next <= HIGH_WIDTH'(1);
        high_full <= 1'b0;
      end else begin
        high_next <= count[WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(1);
        high_full <= &count[WIDTH-1:LOW_WIDTH];
      end
    end

    // Count
    // Events in the cycle of a clear are kept, so none is lost to the write.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= WIDTH'(step_q);
      end else if (low_carry && high_full) begin
        count <= '1;
      end else if (low_carry) begin
        count <= {high_next, low_sum[LOW_WIDTH-1:0]};
      end else begin
        count[LOW_WIDTH-1:0] <= low_sum[LOW_WIDTH-1:0];
      end
    end

  end

endmodule
