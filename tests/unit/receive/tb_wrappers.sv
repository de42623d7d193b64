// ============================================================================
// tb_wrappers.sv: clock mux, clock gate, reset and bit synchronizers
// ============================================================================

`timescale 1ns/1ps

module tb_wrappers;

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $realtime);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic clk_test = 1'b0;

  always #0.5 clk = ~clk;
  always #5.0 clk_test = ~clk_test;

  // --------------------------------------------------------------------------
  // Devices
  // --------------------------------------------------------------------------

  logic select    = 1'b0;
  logic clk_out;

  clock_mux u_mux (
    .clk_func (clk),
    .clk_test (clk_test),
    .select   (select),
    .clk_out  (clk_out)
  );

  logic rst_async_n = 1'b0;
  logic test_mode   = 1'b0;
  logic rst_sync_n;

  reset_sync u_reset (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  logic d = 1'b0;
  logic q;

  bit_sync u_sync (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  logic active     = 1'b0;
  logic force_open = 1'b0;
  logic scan_en    = 1'b0;
  logic gated_clk;

  region_gate u_gate (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .active     (active),
    .force_open (force_open),
    .scan_en    (scan_en),
    .gated_clk  (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The mux output must follow the selected clock in the middle of each phase.
  task automatic check_mux(input logic expected_from_test, input string label);
    repeat (20) begin
      #0.23;
      if (clk_out !== (expected_from_test ? clk_test : clk)) begin
        fail($sformatf("clock_mux %s", label));
      end
    end
  endtask

  // Gated edges seen over a number of clock cycles
  int gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  function automatic int edges_since(input int start_count);
    return gated_edges - start_count;
  endfunction

  initial begin
    int start_count;

    // Clock mux, both selections
    check_mux(1'b0, "functional");
    select = 1'b1;
    check_mux(1'b1, "test");
    select = 1'b0;

    // Reset: asserted at once, released on the second edge
    @(negedge clk);
    if (rst_sync_n !== 1'b0) begin
      fail("reset_sync not asserted");
    end
    rst_async_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (rst_sync_n !== 1'b0) begin
      fail("reset_sync released on the first edge");
    end
    @(posedge clk);
    #0.1;
    if (rst_sync_n !== 1'b1) begin
      fail("reset_sync not released on the second edge");
    end
    #0.2;
    rst_async_n = 1'b0;
    #0.01;
    if (rst_sync_n !== 1'b0) begin
      fail("reset_sync assertion waited for a clock");
    end
    test_mode = 1'b1;
    #0.01;
    if (rst_sync_n !== 1'b1) begin
      fail("reset_sync active in test mode");
    end
    test_mode = 1'b0;

    // Region gate: open through reset
    start_count = gated_edges;
    repeat (4) @(posedge clk);
    if (edges_since(start_count) < 3) begin
      fail("region_gate closed during reset");
    end
    rst_async_n = 1'b1;
    repeat (6) @(posedge clk);

    // Closed while idle
    start_count = gated_edges;
    repeat (8) @(posedge clk);
    if (edges_since(start_count) != 0) begin
      fail("region_gate open while idle");
    end

    // Active in one cycle opens exactly the edge after the next
    @(negedge clk);
    active = 1'b1;
    start_count = gated_edges;
    @(posedge clk);
    #0.1;
    if (edges_since(start_count) != 0) begin
      fail("region_gate opened on the next edge");
    end
    @(negedge clk);
    active = 1'b0;
    @(posedge clk);
    #0.1;
    if (edges_since(start_count) != 1) begin
      fail("region_gate did not open on the edge after the next");
    end
    repeat (4) @(posedge clk);
    #0.1;
    if (edges_since(start_count) != 1) begin
      fail("region_gate stayed open");
    end

    // Force bit and scan enable hold the gate open
    force_open = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    start_count = gated_edges;
    repeat (5) @(posedge clk);
    #0.1;
    if (edges_since(start_count) != 5) begin
      fail("region_gate closed while forced open");
    end
    force_open = 1'b0;
    scan_en    = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    start_count = gated_edges;
    repeat (5) @(posedge clk);
    #0.1;
    if (edges_since(start_count) != 5) begin
      fail("region_gate closed in shift");
    end
    scan_en = 1'b0;

    // Bit synchronizer: two edges
    @(negedge clk);
    d = 1'b1;
    @(posedge clk);
    #0.1;
    if (q !== 1'b0) begin
      fail("bit_sync passed the bit on the first edge");
    end
    @(posedge clk);
    #0.1;
    if (q !== 1'b1) begin
      fail("bit_sync did not pass the bit on the second edge");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
