// ============================================================================
// syndrome_gate_tb.sv: syndrome unit pair gate against an open gate
// ============================================================================

`timescale 1ns/1ps

module syndrome_gate_tb;

  localparam int PAIRS = 180;

  int codewords = 400;

  // ==========================================================================
  // Clock and the two copies
  // ==========================================================================

  // Copy 0 runs on its pair gate, copy 1 has the gate held open by scan_en.
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic        rst_n      = 1'b0;
  logic        pair_valid = 1'b0;
  logic [19:0] pair_data  = '0;
  logic        pair_first = 1'b0;
  logic        pair_last  = 1'b0;
  logic        pair_abort = 1'b0;
  logic [2:0]  write_slot = '0;
  logic        write_kept = 1'b0;
  logic        syn_ready  = 1'b0;

  logic         syn_valid [2];
  logic [339:0] syn_data  [2];
  logic [2:0]   syn_slot  [2];
  logic         active    [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    syndrome_unit u_unit (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'(copy)),
      .pair_valid (pair_valid),
      .pair_data  (pair_data),
      .pair_first (pair_first),
      .pair_last  (pair_last),
      .pair_abort (pair_abort),
      .write_slot (write_slot),
      .write_kept (write_kept),
      .syn_valid  (syn_valid[copy]),
      .syn_ready  (syn_ready),
      .syn_data   (syn_data[copy]),
      .syn_slot   (syn_slot[copy]),
      .active     (active[copy])
    );
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int     mismatches = 0;
  longint cycles     = 0;
  longint closed     = 0;
  int     pairs      = 0;
  int     handoffs   = 0;
  int     dropped    = 0;
  int     aborts     = 0;
  int     unkept     = 0;
  int     resets     = 0;
  int     stalls     = 0;

  function automatic void differ(string what);
    mismatches++;
    if (mismatches <= 10) begin
      $display("syndrome_gate: cycle %0d: %s differs with the gate closing", cycles, what);
    end
  endfunction

  always @(posedge clk) begin
    cycles++;
    closed += longint'(!pair_valid);
    pairs  += int'(pair_valid);
    if (rst_n && g_copy[0].u_unit.complete && !g_copy[0].u_unit.handoff_free) begin
      dropped++;
    end
    if (rst_n && syn_valid[0] && syn_ready) begin
      handoffs++;
    end
    #0.25;
    if (syn_valid[0] !== syn_valid[1]) differ("syn_valid");
    if (syn_data[0] !== syn_data[1]) differ("syn_data");
    if (syn_slot[0] !== syn_slot[1]) differ("syn_slot");
    if (active[0] !== active[1]) differ("active");
    if (g_copy[0].u_unit.accumulator !== g_copy[1].u_unit.accumulator) differ("accumulator");
  end

  // ==========================================================================
  // Solver side: mostly ready, rare holds longer than a codeword
  // ==========================================================================

  int hold = 0;

  always @(negedge clk) begin
    if (hold > 0) begin
      hold--;
      syn_ready = 1'b0;
    end else if ($urandom_range(0, 599) == 0) begin
      hold      = $urandom_range(300, 700);
      syn_ready = 1'b0;
      stalls++;
    end else begin
      syn_ready = $urandom_range(0, 3) != 0;
    end
  end

  // ==========================================================================
  // Pair stream
  // ==========================================================================

  // Inputs change on the falling edge. Between pairs the flags and data
  // carry noise, which the gated registers must ignore.
  task automatic idle(int count);
    repeat (count) begin
      pair_valid = 1'b0;
      pair_abort = 1'b0;
      pair_first = 1'($urandom);
      pair_last  = 1'($urandom);
      pair_data  = 20'($urandom);
      @(negedge clk);
    end
  endtask

  task automatic reset_pulse();
    resets += int'(g_copy[0].u_unit.receiving);
    rst_n = 1'b0;
    repeat ($urandom_range(1, 4)) begin
      pair_valid = 1'($urandom);
      pair_data  = 20'($urandom);
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic send_codeword();
    int gaps [5] = '{0, 20, 45, 45, 80};
    int gap;
    int stop_at;
    int event_kind;
    gap        = gaps[$urandom_range(0, 4)];
    event_kind = $urandom_range(0, 9);
    stop_at    = event_kind <= 2 ? $urandom_range(0, PAIRS - 1) : -1;
    write_slot = 3'($urandom);
    write_kept = $urandom_range(0, 9) != 0;
    unkept    += int'(!write_kept);
    for (int p = 0; p < PAIRS; p++) begin
      while ($urandom_range(0, 99) < gap) begin
        idle(1);
      end
      if (p == stop_at && event_kind == 0) begin
        reset_pulse();
      end
      pair_valid = 1'b1;
      pair_first = p == 0;
      pair_last  = p == PAIRS - 1;
      pair_data  = 20'($urandom);
      pair_abort = p == stop_at && event_kind >= 1;
      if (p == stop_at && event_kind == 2) begin
        pair_valid = 1'b0;
      end
      aborts += int'(pair_abort);
      @(negedge clk);
      pair_abort = 1'b0;
      if (p == stop_at && event_kind >= 1) begin
        break;
      end
    end
    pair_valid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("codewords=%d", codewords));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(3);
    for (int c = 0; c < codewords; c++) begin
      send_codeword();
      idle($urandom_range(0, 3));
    end
    idle(20);

    $display("syndrome_gate: %0d cycles, gate closed in %0d, %0d pairs, %0d hand-offs, %0d dropped at a full hand-off",
             cycles, closed, pairs, handoffs, dropped);
    $display("syndrome_gate: %0d aborts, %0d codewords not kept, %0d resets in mid-codeword, %0d solver holds",
             aborts, unkept, resets, stalls);
    if (closed == 0 || aborts == 0 || unkept == 0 || resets == 0 || dropped == 0 || stalls == 0) begin
      $display("syndrome_gate: FAIL, a case was not reached");
    end else if (mismatches != 0) begin
      $display("syndrome_gate: FAIL, %0d mismatches against the open gate", mismatches);
    end else begin
      $display("syndrome_gate: PASS");
    end
    $finish;
  end

endmodule
