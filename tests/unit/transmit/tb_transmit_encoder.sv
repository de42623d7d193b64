// ============================================================================
// tb_transmit_encoder.sv: transmit_encoder against model codewords
// ============================================================================

`timescale 1ns/1ps

module tb_transmit_encoder;

  localparam int CODEWORDS   = 44;
  localparam int SYMBOLS     = 360;
  localparam int PAIRS       = 180;
  localparam int PARITY_PAIR = 163;

  // ==========================================================================
  // Clock, reset and checks
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        valid   = 1'b0;
  logic        parity  = 1'b0;
  logic [19:0] message = '0;
  logic [19:0] code;

  transmit_encoder u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (valid),
    .parity  (parity),
    .message (message),
    .code    (code)
  );

  // ==========================================================================
  // Stimulus and comparison
  // ==========================================================================

  logic [9:0] expected [CODEWORDS * SYMBOLS];
  string      vectors;
  int         gap_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors file");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    $readmemh(vectors, expected);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Codewords follow one another, with idle cycles between pairs
    for (int c = 0; c < CODEWORDS; c++) begin
      for (int p = 0; p < PAIRS; p++) begin
        while ($urandom_range(99) < gap_percent) begin
          valid = 1'b0;
          @(negedge clk);
        end
        valid   = 1'b1;
        parity  = p >= PARITY_PAIR;
        message = p < PARITY_PAIR ? {expected[c*SYMBOLS + 2*p + 1], expected[c*SYMBOLS + 2*p]} : $urandom();
        #0.1;
        if (code === {expected[c*SYMBOLS + 2*p + 1], expected[c*SYMBOLS + 2*p]}) begin
          passed++;
        end else begin
          failed++;
          if (failed < 10) begin
            $display("FAIL codeword %0d pair %0d: code %05h, expected %03h %03h", c, p, code,
                     expected[c*SYMBOLS + 2*p + 1], expected[c*SYMBOLS + 2*p]);
          end
        end
        @(negedge clk);
      end
    end
    valid = 1'b0;

    $display("encoder: %0d pairs passed, %0d failed", passed, failed);
    if (failed != 0 || passed != CODEWORDS * PAIRS) begin
      $fatal(1, "transmit_encoder bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
