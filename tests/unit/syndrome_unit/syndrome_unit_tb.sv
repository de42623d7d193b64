// ============================================================================
// syndrome_unit_tb.sv: self-checking bench for the syndrome unit
// ============================================================================

`timescale 1ns/1ps

module syndrome_unit_tb;

  localparam int MAX_WORDS = 1024;
  localparam int PAIRS     = 180;

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         pair_valid = 1'b0;
  logic [19:0]  pair_data  = '0;
  logic         pair_first = 1'b0;
  logic         pair_last  = 1'b0;
  logic         pair_abort = 1'b0;
  logic [2:0]   write_slot = '0;
  logic         write_kept = 1'b0;
  logic         syn_valid;
  logic         syn_ready  = 1'b0;
  logic [339:0] syn_data;
  logic [2:0]   syn_slot;
  logic         active;

  syndrome_unit u_syndrome (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .pair_abort (pair_abort),
    .write_slot (write_slot),
    .write_kept (write_kept),
    .syn_valid  (syn_valid),
    .syn_ready  (syn_ready),
    .syn_data   (syn_data),
    .syn_slot   (syn_slot),
    .active     (active)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [3599:0] words     [MAX_WORDS];
  logic [339:0]  syndromes [MAX_WORDS];
  int            count;
  string         directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIRECTORY");
    end
    if (!$value$plusargs("words=%d", count)) begin
      $fatal(1, "no +words=N");
    end
    $readmemh({directory, "/words.memh"}, words, 0, count - 1);
    $readmemh({directory, "/syndromes.memh"}, syndromes, 0, count - 1);
  end

  // ==========================================================================
  // Stream
  // ==========================================================================

  // Inputs change on the falling edge, away from the sampling edge.  The
  // tags travel with each pair, so the checks see the word, slot and kept
  // flag of the pair in front of them.
  logic       current_kept;
  logic [2:0] current_slot;
  int         tag_word;
  logic       tag_kept;
  logic [2:0] tag_slot;
  int         aborted;
  int         unkept;
  int         handed_off;
  int         dropped;
  int         errors;

  task automatic idle(input int cycles);
    repeat (cycles) begin
      pair_valid = 1'b0;
      pair_first = 1'($urandom);
      pair_last  = 1'($urandom);
      pair_data  = 20'($urandom);
      pair_abort = 1'b0;
      @(negedge clk);
    end
  endtask

  // Sends word k up to abort_pair (none when negative).  The abort comes
  // with that pair, or alone in the cycle where that pair would have come.
  task automatic send(input int k, input int gap_percent, input int abort_pair,
                      input logic abort_alone);
    for (int p = 0; p < PAIRS; p++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        idle(1);
      end
      if (p == abort_pair && abort_alone) begin
        pair_valid = 1'b0;
        pair_abort = 1'b1;
        @(negedge clk);
        pair_abort = 1'b0;
        return;
      end
      pair_valid = 1'b1;
      tag_word   = k;
      tag_kept   = current_kept;
      tag_slot   = current_slot;
      pair_data  = words[k][20*p +: 20];
      pair_first = (p == 0);
      pair_last  = (p == PAIRS - 1);
      pair_abort = (p == abort_pair);
      @(negedge clk);
      if (p == abort_pair) begin
        pair_valid = 1'b0;
        pair_abort = 1'b0;
        return;
      end
    end
    pair_valid = 1'b0;
    pair_first = 1'b0;
    pair_last  = 1'b0;
  endtask

  initial begin
    int variant;
    int gap;
    aborted = 0;
    unkept  = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    idle(3);
    // Variants: 0 to 2 abort and resend, 3 not kept, 4 back to back,
    // 5 stray abort between words
    for (int k = 0; k < count; k++) begin
      current_slot = 3'($urandom_range(0, 7));
      current_kept = 1'b1;
      variant      = $urandom_range(0, 19);
      gap          = (variant == 4) ? 0 : 45;
      if (variant <= 2) begin
        send(k, gap, $urandom_range(0, PAIRS - 2), variant == 2);
        aborted++;
        idle($urandom_range(0, 3));
      end else if (variant == 3) begin
        current_kept = 1'b0;
        unkept++;
      end else if (variant == 5) begin
        pair_abort = 1'b1;
        @(negedge clk);
        pair_abort = 1'b0;
      end
      send(k, gap, -1, 1'b0);
      if (variant != 4) begin
        idle($urandom_range(0, 2));
      end
    end
    idle(20);
    wait (!syn_valid);
    idle(5);
    if (handed_off + dropped + unkept != count) begin
      $display("ERROR %0d handed off, %0d dropped, %0d not kept, of %0d words",
               handed_off, dropped, unkept, count);
      errors++;
    end
    if (aborted == 0 || unkept == 0 || dropped == 0) begin
      $display("ERROR a case was not reached: %0d aborted, %0d not kept, %0d dropped",
               aborted, unkept, dropped);
      errors++;
    end
    $display("syndromes: %0d words, %0d handed off, %0d aborted and resent, %0d not kept, %0d dropped",
             count, handed_off, aborted, unkept, dropped);
    if (errors == 0) begin
      $display("PASS syndrome_unit");
    end else begin
      $display("FAIL syndrome_unit: %0d errors", errors);
    end
    $finish;
  end

  // ==========================================================================
  // Codeword buffer slot window
  // ==========================================================================

  // write_kept and write_slot hold from the cycle after pair_first to the
  // cycle after pair_last, and are noise otherwise.
  logic window;
  logic closing;

  always @(posedge clk) begin
    closing <= pair_valid & pair_last;
    if (pair_valid && pair_first && !pair_abort) begin
      window     <= 1'b1;
      write_kept <= tag_kept;
      write_slot <= tag_slot;
    end else if (!window || closing || pair_abort) begin
      window     <= 1'b0;
      write_kept <= 1'($urandom);
      write_slot <= 3'($urandom);
    end
  end

  // ==========================================================================
  // Solver side
  // ==========================================================================

  // Mostly ready, with rare holds longer than a codeword
  int hold;

  always @(posedge clk) begin
    if (hold > 0) begin
      hold      <= hold - 1;
      syn_ready <= 1'b0;
    end else if ($urandom_range(0, 999) == 0) begin
      hold      <= $urandom_range(400, 700);
      syn_ready <= 1'b0;
    end else begin
      syn_ready <= ($urandom_range(0, 3) != 0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic       expect_full;
  logic       expect_receiving;
  int         expect_word;
  logic [2:0] expect_slot;

  initial begin
    errors      = 0;
    handed_off  = 0;
    dropped     = 0;
    hold        = 0;
    expect_full = 1'b0;
    expect_receiving = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (syn_valid !== expect_full) begin
        $display("ERROR syn_valid %b, expected %b, word %0d", syn_valid, expect_full, tag_word);
        errors++;
      end
      if (active !== (pair_valid | expect_receiving | syn_valid)) begin
        $display("ERROR active %b, word %0d", active, tag_word);
        errors++;
      end

      if (syn_valid && syn_ready) begin
        if (syn_data !== syndromes[expect_word] || syn_slot !== expect_slot) begin
          $display("ERROR word %0d: slot %0d/%0d\n  syndromes %h\n  expected  %h", expect_word,
                   syn_slot, expect_slot, syn_data, syndromes[expect_word]);
          errors++;
        end
        handed_off++;
        expect_full <= 1'b0;
      end

      if (pair_valid && pair_last && expect_receiving && tag_kept) begin
        if (!expect_full || syn_ready) begin
          expect_full <= 1'b1;
          expect_word <= tag_word;
          expect_slot <= tag_slot;
        end else begin
          dropped++;
        end
      end

      if (pair_abort) begin
        expect_receiving <= 1'b0;
      end else if (pair_valid && pair_first) begin
        expect_receiving <= 1'b1;
      end else if (pair_valid && pair_last) begin
        expect_receiving <= 1'b0;
      end
    end
  end

endmodule
