// ============================================================================
// buffer_reset_tb.sv: codeword buffer accesses around a core reset
// ============================================================================

`timescale 1ns/1ps

module buffer_reset_tb;

  localparam int PAIRS = 180;
  localparam int WORDS = 60;

  // ==========================================================================
  // Clock, unit and checks
  // ==========================================================================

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
  logic [2:0]  write_slot;
  logic        write_kept;
  logic        overflow_pulse;
  logic [7:0]  slot_full;
  logic [7:0]  slot_forward;
  logic [95:0] slot_stamp;
  logic        read_ready;
  logic        read_data_valid;
  logic [59:0] read_data;
  logic        active;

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
    .write_slot      (write_slot),
    .write_kept      (write_kept),
    .overflow_pulse  (overflow_pulse),
    .slot_full       (slot_full),
    .slot_forward    (slot_forward),
    .slot_stamp      (slot_stamp),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_slot       (read_slot),
    .read_word       (read_word),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .active          (active)
  );

  gate_core_monitor u_core (
    .core_clk (clk)
  );

  // The unit's own reset is synchronous, so its release is the port's.
  gate_reset_check #(.KIND(0)) u_reset_check (
    .core_clk   (clk),
    .reset_n    (rst_n),
    .others_n   (1'b1),
    .released_n (rst_n)
  );

  // ==========================================================================
  // Stimulus and expected words
  // ==========================================================================

  int          errors = 0;
  logic [59:0] sent [4][WORDS];
  logic [11:0] stamps [4];
  logic [59:0] returned [$];

  function automatic void fail(string text);
    errors++;
    $display("buffer_reset: ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk) begin
    if (read_data_valid) begin
      returned.push_back(read_data);
    end
  end

  // Pair p of codeword c at line rate, a pair in about 56% of the cycles
  task automatic pair(int c, int p);
    pair_valid = 1'b1;
    pair_first = p == 0;
    pair_last  = p == PAIRS - 1;
    pair_data  = sent[c][p / 3][20 * (p % 3) +: 20];
    pair_stamp = stamps[c];
    pair_forward = 1'b1;
    @(negedge clk);
    pair_valid = 1'b0;
    pair_first = 1'b0;
    pair_last  = 1'b0;
    if ($urandom_range(0, 99) < 44) begin
      @(negedge clk);
    end
  endtask

  task automatic read(int slot, int word);
    read_valid = 1'b1;
    read_slot  = 3'(slot);
    read_word  = 6'(word);
    @(negedge clk);
    while (!read_ready) begin
      @(negedge clk);
    end
    read_valid = 1'b0;
  endtask

  task automatic expect_reads(int count, int c, int first_word, string what);
    repeat (8) @(negedge clk);
    if (returned.size() != count) begin
      fail($sformatf("%s: %0d words returned, %0d read", what, returned.size(), count));
    end
    for (int w = 0; w < count && returned.size() > 0; w++) begin
      logic [59:0] word;
      word = returned.pop_front();
      if (word !== sent[c][first_word + w]) begin
        fail($sformatf("%s: word %0d read %h, %h written", what, first_word + w, word, sent[c][first_word + w]));
      end
    end
    returned.delete();
  endtask

  initial begin
    for (int c = 0; c < 4; c++) begin
      stamps[c] = 12'($urandom);
      for (int w = 0; w < WORDS; w++) begin
        sent[c][w] = {$urandom, $urandom};
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Codewords 0 and 1 into slots 0 and 1, then codeword 2 cut by the
    // reset in its pair 100
    for (int p = 0; p < PAIRS; p++) pair(0, p);
    for (int p = 0; p < PAIRS; p++) pair(1, p);
    if (slot_full != 8'b0000_0011) begin
      fail($sformatf("slot_full %b after two codewords", slot_full));
    end
    for (int p = 0; p < 100; p++) pair(2, p);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);

    // First cycle after the reset: codeword 3 starts, and slot 0 is read
    // while its memory still holds codeword 0
    rst_n      = 1'b1;
    read_valid = 1'b1;
    read_slot  = 3'd0;
    read_word  = 6'd5;
    pair_valid = 1'b1;
    pair_first = 1'b1;
    pair_data  = sent[3][0][19:0];
    pair_stamp = stamps[3];
    @(negedge clk);
    read_valid = 1'b0;
    pair_valid = 1'b0;
    pair_first = 1'b0;
    for (int p = 1; p < PAIRS; p++) pair(3, p);
    expect_reads(1, 0, 5, "read in the first cycle after the reset");

    // Codeword 3 took slot 0 again, codeword 1 is still in its memory
    if (slot_full != 8'b0000_0001) begin
      fail($sformatf("slot_full %b after the reset and one codeword", slot_full));
    end
    if (slot_stamp[11:0] !== stamps[3]) begin
      fail($sformatf("slot 0 stamp %h, %h sent", slot_stamp[11:0], stamps[3]));
    end
    for (int w = 0; w < WORDS; w++) read(0, w);
    expect_reads(WORDS, 3, 0, "slot 0 after the reset");
    for (int w = 10; w < 20; w++) read(1, w);
    expect_reads(10, 1, 10, "slot 1 from before the reset");

    if (gate_check_pkg::reset_alone[0] == 0) begin
      fail("the reset was not seen alone in mid-traffic with a leaf gate closed");
    end
    if (gate_check_pkg::reset_first[0] == 0) begin
      fail("no memory access and pair gate opening in the first cycle after the reset");
    end
    if (errors == 0) begin
      $display("buffer_reset: PASS");
    end else begin
      $display("buffer_reset: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
