// ============================================================================
// correction_gate_tb.sv: correction unit result gate against an open gate
// ============================================================================

`timescale 1ns/1ps

module correction_gate_tb;

  localparam int PAIRS = 180;

  int codewords = 300;

  // ==========================================================================
  // Clock and the two copies
  // ==========================================================================

  // Each copy is a codeword buffer and a correction unit on the same pair
  // stream and results. Copy 0's correction unit runs on its result gate,
  // copy 1's has it held open by scan_en.
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         rst_n        = 1'b0;
  logic         pair_valid   = 1'b0;
  logic [19:0]  pair_data    = '0;
  logic         pair_first   = 1'b0;
  logic         pair_last    = 1'b0;
  logic [11:0]  pair_stamp   = '0;
  logic         pair_forward = 1'b0;
  logic         pair_abort   = 1'b0;
  logic         res_valid    = 1'b0;
  logic [2:0]   res_slot     = '0;
  logic [179:0] res_lambda   = '0;
  logic [169:0] res_omega    = '0;
  logic [5:0]   res_degree   = '0;
  logic         res_overflow = 1'b0;
  logic         block_ready  = 1'b0;

  logic [2:0]  write_slot      [2];
  logic        write_kept      [2];
  logic        overflow_pulse  [2];
  logic [7:0]  slot_full       [2];
  logic [7:0]  slot_forward    [2];
  logic [95:0] slot_stamp      [2];
  logic        free_valid      [2];
  logic [2:0]  free_slot       [2];
  logic        read_valid      [2];
  logic        read_ready      [2];
  logic [2:0]  read_slot       [2];
  logic [5:0]  read_word       [2];
  logic        read_data_valid [2];
  logic [59:0] read_data       [2];
  logic        buffer_active   [2];

  logic        res_ready       [2];
  logic        verdict_valid   [2];
  logic        verdict_good    [2];
  logic        block_valid     [2];
  logic [64:0] block_data      [2];
  logic [11:0] block_stamp     [2];
  logic [5:0]  block_index     [2];
  logic        oam_valid       [2];
  logic [9:0]  oam_data        [2];
  logic        oam_abort       [2];
  logic [1:0]  corrected_pulse [2];
  logic        uncorrect_pulse [2];
  logic        active          [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    codeword_buffer u_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .pair_valid      (pair_valid),
      .pair_data       (pair_data),
      .pair_first      (pair_first),
      .pair_last       (pair_last),
      .pair_stamp      (pair_stamp),
      .pair_forward    (pair_forward),
      .pair_abort      (pair_abort),
      .write_slot      (write_slot[copy]),
      .write_kept      (write_kept[copy]),
      .overflow_pulse  (overflow_pulse[copy]),
      .slot_full       (slot_full[copy]),
      .slot_forward    (slot_forward[copy]),
      .slot_stamp      (slot_stamp[copy]),
      .free_valid      (free_valid[copy]),
      .free_slot       (free_slot[copy]),
      .read_valid      (read_valid[copy]),
      .read_ready      (read_ready[copy]),
      .read_slot       (read_slot[copy]),
      .read_word       (read_word[copy]),
      .read_data_valid (read_data_valid[copy]),
      .read_data       (read_data[copy]),
      .active          (buffer_active[copy])
    );

    correction_unit u_unit (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'(copy)),
      .res_valid       (res_valid),
      .res_ready       (res_ready[copy]),
      .res_slot        (res_slot),
      .res_lambda      (res_lambda),
      .res_omega       (res_omega),
      .res_degree      (res_degree),
      .res_overflow    (res_overflow),
      .verdict_valid   (verdict_valid[copy]),
      .verdict_good    (verdict_good[copy]),
      .block_valid     (block_valid[copy]),
      .block_ready     (block_ready),
      .block_data      (block_data[copy]),
      .block_stamp     (block_stamp[copy]),
      .block_index     (block_index[copy]),
      .oam_valid       (oam_valid[copy]),
      .oam_data        (oam_data[copy]),
      .oam_abort       (oam_abort[copy]),
      .corrected_pulse (corrected_pulse[copy]),
      .uncorrect_pulse (uncorrect_pulse[copy]),
      .slot_full       (slot_full[copy]),
      .slot_forward    (slot_forward[copy]),
      .slot_stamp      (slot_stamp[copy]),
      .free_valid      (free_valid[copy]),
      .free_slot       (free_slot[copy]),
      .read_valid      (read_valid[copy]),
      .read_ready      (read_ready[copy]),
      .read_slot       (read_slot[copy]),
      .read_word       (read_word[copy]),
      .read_data_valid (read_data_valid[copy]),
      .read_data       (read_data[copy]),
      .active          (active[copy])
    );
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int     mismatches = 0;
  longint cycles     = 0;
  longint closed     = 0;
  int     results    = 0;
  int     verdicts   = 0;
  int     failed     = 0;
  int     blocks     = 0;
  int     overflows  = 0;
  int     aborts     = 0;
  int     resets     = 0;
  int     stalls     = 0;
  int     waiting    = 0;

  function automatic void differ(string what);
    mismatches++;
    if (mismatches <= 10) begin
      $display("correction_gate: cycle %0d: %s differs with the gate closing", cycles, what);
    end
  endfunction

  always @(posedge clk) begin
    cycles++;
    closed    += longint'(!res_ready[0]);
    results   += int'(rst_n && res_valid && res_ready[0]);
    waiting   += int'(rst_n && res_valid && !res_ready[0]);
    verdicts  += int'(rst_n && verdict_valid[0]);
    failed    += int'(rst_n && uncorrect_pulse[0]);
    blocks    += int'(rst_n && block_valid[0] && block_ready);
    overflows += int'(overflow_pulse[0]);
    #0.25;
    if (res_ready[0] !== res_ready[1]) differ("res_ready");
    if (verdict_valid[0] !== verdict_valid[1]) differ("verdict_valid");
    if (verdict_good[0] !== verdict_good[1]) differ("verdict_good");
    if (block_valid[0] !== block_valid[1]) differ("block_valid");
    if (block_valid[0] && {block_data[0], block_stamp[0], block_index[0]} !== {block_data[1], block_stamp[1], block_index[1]}) begin
      differ("block");
    end
    if (oam_valid[0] !== oam_valid[1] || oam_abort[0] !== oam_abort[1]) differ("oam_valid");
    if (oam_valid[0] && oam_data[0] !== oam_data[1]) differ("oam_data");
    if (corrected_pulse[0] !== corrected_pulse[1]) differ("corrected_pulse");
    if (uncorrect_pulse[0] !== uncorrect_pulse[1]) differ("uncorrect_pulse");
    if (free_valid[0] !== free_valid[1] || free_slot[0] !== free_slot[1]) differ("free");
    if (read_valid[0] !== read_valid[1] || read_slot[0] !== read_slot[1] || read_word[0] !== read_word[1]) begin
      differ("read request");
    end
    if (active[0] !== active[1]) differ("active");
    if (g_copy[0].u_unit.scan_slot !== g_copy[1].u_unit.scan_slot) differ("scan_slot");
    if (g_copy[0].u_unit.scan_errors !== g_copy[1].u_unit.scan_errors) differ("scan_errors");
    for (int s = 0; s < 8; s++) begin
      if (g_copy[0].u_unit.slot_lambda[s] !== g_copy[1].u_unit.slot_lambda[s]) differ($sformatf("slot_lambda[%0d]", s));
      if (g_copy[0].u_unit.slot_omega[s] !== g_copy[1].u_unit.slot_omega[s]) differ($sformatf("slot_omega[%0d]", s));
    end
  end

  // ==========================================================================
  // Solver stand-in
  // ==========================================================================

  // Results follow the kept codewords in order, each after a random solve
  // time. Half are clean (no error), the rest random locators that mostly
  // fail, and a few overflow.
  int     pending_slot [$];
  longint pending_due  [$];
  bit     taken = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      pending_slot.delete();
      pending_due.delete();
      res_valid = 1'b0;
    end else begin
      if (taken) begin
        res_valid = 1'b0;
      end
      if (!res_valid && pending_slot.size() > 0 && pending_due[0] <= cycles) begin
        res_valid    = 1'b1;
        res_slot     = 3'(pending_slot.pop_front());
        void'(pending_due.pop_front());
        res_overflow = $urandom_range(0, 19) == 0;
        if ($urandom_range(0, 1) == 0) begin
          res_lambda = 180'd1;
          res_omega  = '0;
          res_degree = '0;
        end else begin
          res_degree = 6'($urandom_range(1, 17));
          res_lambda = '0;
          for (int k = 0; k <= int'(res_degree); k++) begin
            res_lambda[10 * k +: 10] = 10'($urandom);
          end
          for (int k = 0; k < 17; k++) begin
            res_omega[10 * k +: 10] = 10'($urandom);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    taken = res_valid && res_ready[0];
    if (rst_n && pair_valid && pair_last && !pair_abort && g_copy[0].u_buffer.writing) begin
      pending_slot.push_back(int'(write_slot[0]));
      pending_due.push_back(cycles + $urandom_range(20, 200));
    end
  end

  // ==========================================================================
  // Block sink: mostly ready, rare stalls that fill the buffer
  // ==========================================================================

  int hold = 0;

  always @(negedge clk) begin
    if (hold > 0) begin
      hold--;
      block_ready = 1'b0;
    end else if ($urandom_range(0, 3999) == 0) begin
      hold        = $urandom_range(2000, 5000);
      block_ready = 1'b0;
      stalls++;
    end else begin
      block_ready = $urandom_range(0, 4) != 0;
    end
  end

  // ==========================================================================
  // Pair stream
  // ==========================================================================

  task automatic idle(int count);
    repeat (count) begin
      pair_valid   = 1'b0;
      pair_abort   = 1'b0;
      pair_first   = 1'($urandom);
      pair_last    = 1'($urandom);
      pair_data    = 20'($urandom);
      pair_stamp   = 12'($urandom);
      pair_forward = 1'($urandom);
      @(negedge clk);
    end
  endtask

  task automatic reset_pulse();
    resets += int'(g_copy[0].u_unit.engine_busy || res_valid);
    rst_n = 1'b0;
    repeat ($urandom_range(1, 4)) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic send_codeword();
    int          gaps [4] = '{0, 30, 45, 45};
    int          gap;
    int          stop_at;
    int          event_kind;
    logic [11:0] stamp;
    logic        forward;
    gap        = gaps[$urandom_range(0, 3)];
    event_kind = $urandom_range(0, 11);
    stop_at    = event_kind <= 1 ? $urandom_range(0, PAIRS - 1) : -1;
    stamp      = 12'($urandom);
    forward    = $urandom_range(0, 5) != 0;
    for (int p = 0; p < PAIRS; p++) begin
      while ($urandom_range(0, 99) < gap) begin
        idle(1);
      end
      if (p == stop_at && event_kind == 0) begin
        reset_pulse();
      end
      pair_valid   = 1'b1;
      pair_first   = p == 0;
      pair_last    = p == PAIRS - 1;
      pair_data    = 20'($urandom);
      pair_stamp   = p == 0 ? stamp : 12'($urandom);
      pair_forward = p == PAIRS - 1 ? forward : 1'($urandom);
      pair_abort   = p == stop_at && event_kind == 1;
      aborts      += int'(pair_abort);
      @(negedge clk);
      pair_abort = 1'b0;
      if (p == stop_at && event_kind == 1) begin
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
    idle(3000);

    $display("correction_gate: %0d cycles, gate closed in %0d, %0d results taken, %0d held back, %0d verdicts, %0d failed",
             cycles, closed, results, waiting, verdicts, failed);
    $display("correction_gate: %0d blocks, %0d aborts, %0d overflows, %0d resets in mid-codeword, %0d sink stalls",
             blocks, aborts, overflows, resets, stalls);
    if (closed == 0 || results == 0 || waiting == 0 || failed == 0 || blocks == 0 || aborts == 0
        || overflows == 0 || resets == 0 || stalls == 0) begin
      $display("correction_gate: FAIL, a case was not reached");
    end else if (mismatches != 0) begin
      $display("correction_gate: FAIL, %0d mismatches against the open gate", mismatches);
    end else begin
      $display("correction_gate: PASS");
    end
    $finish;
  end

endmodule
