// ============================================================================
// buffer_gate_tb.sv: codeword buffer pair gate against an open gate
// ============================================================================

`timescale 1ns/1ps

module buffer_gate_tb;

  localparam int PAIRS = 180;
  localparam int WORDS = 60;

  int codewords = 300;

  // ==========================================================================
  // Clock and the two copies
  // ==========================================================================

  // Copy 0 runs on its gates, copy 1 has them held open by scan_en, its
  // memory clocks included.
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic        rst_n        = 1'b0;
  logic        pair_valid   = 1'b0;
  logic [19:0] pair_data    = '0;
  logic        pair_first   = 1'b0;
  logic        pair_last    = 1'b0;
  logic [11:0] pair_stamp   = '0;
  logic        pair_forward = 1'b0;
  logic        pair_abort   = 1'b0;
  logic        free_valid   = 1'b0;
  logic [2:0]  free_slot    = '0;
  logic        read_valid   = 1'b0;
  logic [2:0]  read_slot    = '0;
  logic [5:0]  read_word    = '0;

  logic [2:0]  write_slot      [2];
  logic        write_kept      [2];
  logic        overflow_pulse  [2];
  logic [7:0]  slot_full       [2];
  logic [7:0]  slot_forward    [2];
  logic [95:0] slot_stamp      [2];
  logic        read_ready      [2];
  logic        read_data_valid [2];
  logic [59:0] read_data       [2];
  logic        active          [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    codeword_buffer u_unit (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'(copy)),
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
      .free_valid      (free_valid),
      .free_slot       (free_slot),
      .read_valid      (read_valid),
      .read_ready      (read_ready[copy]),
      .read_slot       (read_slot),
      .read_word       (read_word),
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
  int     pairs      = 0;
  int     stored     = 0;
  int     words_read = 0;
  int     staged     = 0;
  int     overflows  = 0;
  int     aborts     = 0;
  int     resets     = 0;
  int     holds      = 0;

  function automatic void differ(string what);
    mismatches++;
    if (mismatches <= 10) begin
      $display("buffer_gate: cycle %0d: %s differs with the gate closing", cycles, what);
    end
  endfunction

  always @(posedge clk) begin
    cycles++;
    closed     += longint'(!pair_valid);
    pairs      += int'(pair_valid);
    words_read += int'(read_data_valid[0]);
    staged     += int'(rst_n && g_copy[0].u_unit.read_blocked && g_copy[0].u_unit.pending_valid);
    overflows  += int'(overflow_pulse[0]);
    stored     += int'(rst_n && pair_valid && pair_last && g_copy[0].u_unit.writing && !pair_abort);
    #0.25;
    if (write_slot[0] !== write_slot[1]) differ("write_slot");
    if (write_kept[0] !== write_kept[1]) differ("write_kept");
    if (overflow_pulse[0] !== overflow_pulse[1]) differ("overflow_pulse");
    if (slot_full[0] !== slot_full[1]) differ("slot_full");
    if (slot_forward[0] !== slot_forward[1]) differ("slot_forward");
    if (slot_stamp[0] !== slot_stamp[1]) differ("slot_stamp");
    if (read_ready[0] !== read_ready[1]) differ("read_ready");
    if (read_data_valid[0] !== read_data_valid[1]) differ("read_data_valid");
    if (read_data_valid[0] && read_data[0] !== read_data[1]) differ("read_data");
    if (active[0] !== active[1]) differ("active");
    if (g_copy[0].u_unit.pair_hold !== g_copy[1].u_unit.pair_hold) differ("pair_hold");
    if (g_copy[0].u_unit.write_word !== g_copy[1].u_unit.write_word) differ("write_word");
    if (g_copy[0].u_unit.write_bank !== g_copy[1].u_unit.write_bank) differ("write_bank");
    if (g_copy[0].u_unit.write_address !== g_copy[1].u_unit.write_address) differ("write_address");
  end

  // ==========================================================================
  // Read-out side
  // ==========================================================================

  // Reads each full slot word by word with random gaps, then frees it. Rare
  // holds let every slot fill, so that codewords overflow.
  int  hold  = 0;
  int  slot  = 0;
  int  word  = 0;
  bit  busy  = 1'b0;

  always @(negedge clk) begin
    free_valid = 1'b0;
    if (read_valid && read_ready[0]) begin
      read_valid = 1'b0;
      word++;
    end
    if (!rst_n) begin
      busy       = 1'b0;
      read_valid = 1'b0;
      slot       = 0;
    end else if (hold > 0) begin
      hold--;
    end else if ($urandom_range(0, 1999) == 0) begin
      hold = $urandom_range(1500, 4000);
      holds++;
    end else if (!busy) begin
      if (slot_full[0][slot]) begin
        busy = 1'b1;
        word = 0;
      end else if ($urandom_range(0, 49) == 0) begin
        read_valid = 1'b1;
        read_slot  = 3'($urandom);
        read_word  = 6'($urandom);
      end
    end else if (word == WORDS) begin
      if ($urandom_range(0, 3) == 0) begin
        free_valid = 1'b1;
        free_slot  = 3'(slot);
        busy       = 1'b0;
        slot       = (slot + 1) % 8;
      end
    end else if (!read_valid && $urandom_range(0, 2) != 0) begin
      read_valid = 1'b1;
      read_slot  = 3'(slot);
      read_word  = 6'(word);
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
    resets += int'(g_copy[0].u_unit.writing);
    rst_n = 1'b0;
    repeat ($urandom_range(1, 4)) begin
      pair_valid = 1'($urandom);
      pair_data  = 20'($urandom);
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic send_codeword();
    int          gaps [5] = '{0, 20, 45, 45, 80};
    int          gap;
    int          stop_at;
    int          event_kind;
    logic [11:0] stamp;
    logic        forward;
    gap        = gaps[$urandom_range(0, 4)];
    event_kind = $urandom_range(0, 9);
    stop_at    = event_kind <= 2 ? $urandom_range(0, PAIRS - 1) : -1;
    stamp      = 12'($urandom);
    forward    = $urandom_range(0, 4) != 0;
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
      pair_abort   = p == stop_at && event_kind >= 1;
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
    idle(400);

    $display("buffer_gate: %0d cycles, gate closed in %0d, %0d pairs, %0d codewords stored, %0d words read, %0d reads staged",
             cycles, closed, pairs, stored, words_read, staged);
    $display("buffer_gate: %0d aborts, %0d overflows, %0d resets in mid-codeword, %0d read-out holds",
             aborts, overflows, resets, holds);
    if (closed == 0 || aborts == 0 || overflows == 0 || resets == 0 || staged == 0 || words_read == 0) begin
      $display("buffer_gate: FAIL, a case was not reached");
    end else if (mismatches != 0) begin
      $display("buffer_gate: FAIL, %0d mismatches against the open gate", mismatches);
    end else begin
      $display("buffer_gate: PASS");
    end
    $finish;
  end

endmodule
