// ============================================================================
// tb_async_fifo.sv: async_fifo across two clocks with resets and stops
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// One FIFO with its own clocks, resets and scoreboard
// ============================================================================

module fifo_checker #(
  parameter real WRITE_PERIOD = 2.844,
  parameter real READ_PERIOD  = 1.0,
  parameter bit  DISCARD      = 1'b0,
  parameter int  WRITE_PERCENT = 100,
  parameter int  READ_PERCENT  = 90,
  parameter string NAME       = "rx"
) (
  output bit done,
  output int errors
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  bit   write_clock_on = 1'b1;
  bit   read_clock_on  = 1'b1;
  logic wr_reset_in_n  = 1'b0;
  logic rd_reset_in_n  = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;

  initial begin
    #(WRITE_PERIOD * 0.37);
    forever begin
      #(WRITE_PERIOD / 2.0);
      if (write_clock_on || wr_clk) begin
        wr_clk = ~wr_clk;
      end
    end
  end

  initial begin
    forever begin
      #(READ_PERIOD / 2.0);
      if (read_clock_on || rd_clk) begin
        rd_clk = ~rd_clk;
      end
    end
  end

  reset_sync u_write_reset (
    .clk         (wr_clk),
    .rst_async_n (wr_reset_in_n),
    .test_mode   (1'b0),
    .rst_sync_n  (wr_rst_n)
  );

  reset_sync u_read_reset (
    .clk         (rd_clk),
    .rst_async_n (rd_reset_in_n),
    .test_mode   (1'b0),
    .rst_sync_n  (rd_rst_n)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        wr_valid;
  logic [31:0] wr_data;
  logic        wr_ready;
  logic [3:0]  wr_level;
  logic        wr_flushing;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_pop;
  logic        rd_flushing;

  async_fifo #(
    .WIDTH                (32),
    .DISCARD_WHEN_FLUSHED (DISCARD)
  ) dut (
    .wr_clk      (wr_clk),
    .store_clk   (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .wr_level    (wr_level),
    .wr_flushing (wr_flushing),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_pop      (rd_pop),
    .rd_flushing (rd_flushing)
  );

  // --------------------------------------------------------------------------
  // Writer: each accepted word carries its own number
  // --------------------------------------------------------------------------

  int unsigned words_written      = 0;
  int unsigned first_after_release = 0;
  bit          write_was_flushing = 1'b1;
  bit          writer_hold        = 1'b0;

  assign wr_data = words_written;

  always @(posedge wr_clk) begin
    if (wr_rst_n && wr_valid && wr_ready && !wr_flushing) begin
      words_written <= words_written + 1;
    end
    if (write_was_flushing && !wr_flushing) begin
      first_after_release <= words_written;
    end
    write_was_flushing <= wr_flushing;

    if (wr_level > 4'd8) begin
      $display("BENCH FAIL %s: wr_level %0d", NAME, wr_level);
      errors++;
    end
    if (!wr_flushing && wr_level == 4'd8 && wr_ready) begin
      $display("BENCH FAIL %s: wr_ready while full", NAME);
      errors++;
    end
    if (wr_flushing && wr_ready != DISCARD) begin
      $display("BENCH FAIL %s: wr_ready %0d while flushed", NAME, wr_ready);
      errors++;
    end
    wr_valid <= !writer_hold && ($urandom_range(99) < WRITE_PERCENT);
  end

  // --------------------------------------------------------------------------
  // Reader and scoreboard
  // --------------------------------------------------------------------------

  // After a read-side flush, the first word must be the first one accepted
  // after the write side released, and never one from start_count the flush.
  int unsigned last_word      = 0;
  bit          expect_new     = 1'b1;
  int unsigned flush_floor    = 0;
  int unsigned words_read     = 0;
  bit          reader_hold    = 1'b0;
  bit          read_was_flushing = 1'b0;

  // Words accepted before a reset of either side must stop coming out within
  // a few read cycles of that reset.
  int unsigned reset_floor = 0;
  realtime     reset_time  = 0;

  always @(negedge wr_reset_in_n or negedge rd_reset_in_n) begin
    reset_floor = words_written;
    reset_time  = $realtime;
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_pop && rd_data < reset_floor && $realtime > reset_time + 4 * READ_PERIOD) begin
      $display("BENCH FAIL %s: word %0d read %0t after a reset at %0t, floor %0d", NAME, rd_data, $realtime - reset_time, reset_time, reset_floor);
      errors++;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_flushing && !read_was_flushing) begin
      expect_new  <= 1'b1;
      flush_floor <= words_written;
    end
    read_was_flushing <= rd_flushing;

    if (rd_valid && rd_flushing) begin
      $display("BENCH FAIL %s: rd_valid while flushed", NAME);
      errors++;
    end

    if (rd_valid && rd_pop) begin
      words_read <= words_read + 1;
      last_word  <= rd_data;
      expect_new <= 1'b0;
      if (expect_new) begin
        if (rd_data != first_after_release || rd_data < flush_floor) begin
          $display("BENCH FAIL %s: first word after flush %0d, expected %0d, floor %0d at %0t",
                   NAME, rd_data, first_after_release, flush_floor, $realtime);
          errors++;
        end
      end else if (rd_data != last_word + 1) begin
        $display("BENCH FAIL %s: read %0d after %0d at %0t", NAME, rd_data, last_word, $realtime);
        errors++;
      end
    end
    rd_pop <= !reader_hold && ($urandom_range(99) < READ_PERCENT);
  end

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  task automatic run_for(input real duration);
    #(duration);
  endtask

  // Traffic must flow again after every event.
  task automatic expect_traffic(input string label);
    int unsigned start_count;
    start_count = words_read;
    run_for(400.0);
    if (words_read < start_count + 20) begin
      $display("BENCH FAIL %s: %s: %0d words in 400 ns", NAME, label, words_read - start_count);
      errors++;
    end
  endtask

  task automatic pulse_write_reset(input real width);
    wr_reset_in_n = 1'b0;
    run_for(width);
    wr_reset_in_n = 1'b1;
  endtask

  task automatic pulse_read_reset(input real width);
    rd_reset_in_n = 1'b0;
    run_for(width);
    rd_reset_in_n = 1'b1;
  endtask

  task automatic stop_write_clock_through_reset(input real stopped);
    int unsigned start_count;
    reader_hold = 1'b1;
    run_for(20.0);
    write_clock_on = 1'b0;
    run_for(WRITE_PERIOD * 3);
    reader_hold = 1'b0;
    wr_reset_in_n = 1'b0;
    run_for(stopped / 2);
    wr_reset_in_n = 1'b1;
    run_for(stopped / 2);
    start_count = words_read;
    run_for(20.0);
    if (words_read != start_count) begin
      $display("BENCH FAIL %s: words read while the write clock is stopped", NAME);
      errors++;
    end
    write_clock_on = 1'b1;
  endtask

  task automatic stop_read_clock_through_reset(input real stopped);
    int unsigned start_count;
    read_clock_on = 1'b0;
    run_for(READ_PERIOD * 3);
    rd_reset_in_n = 1'b0;
    run_for(stopped / 2);
    rd_reset_in_n = 1'b1;
    run_for(stopped / 2);
    start_count = words_written;
    run_for(20.0);
    if (words_written != start_count) begin
      $display("BENCH FAIL %s: words taken while the read clock is stopped", NAME);
      errors++;
    end
    read_clock_on = 1'b1;
  endtask

  initial begin
    errors   = 0;
    done     = 1'b0;
    wr_valid = 1'b0;
    rd_pop   = 1'b0;

    // Power-up
    run_for(30.0);
    wr_reset_in_n = 1'b1;
    rd_reset_in_n = 1'b1;
    expect_traffic("power-up");

    // Back-pressure
    reader_hold = 1'b1;
    run_for(60.0);
    reader_hold = 1'b0;
    expect_traffic("reader held");

    // Each side's reset alone, in mid-traffic
    pulse_write_reset(10.0);
    expect_traffic("write reset");
    pulse_read_reset(10.0);
    expect_traffic("read reset");

    // Resets shorter than a period of either clock
    pulse_write_reset(0.3);
    expect_traffic("short write reset");
    pulse_read_reset(0.3);
    expect_traffic("short read reset");

    // A clock stopped through its own reset, restarted after release
    stop_write_clock_through_reset(200.0);
    expect_traffic("write clock stopped");
    stop_read_clock_through_reset(200.0);
    expect_traffic("read clock stopped");

    // Random resets, overlaps and stops
    for (int round = 0; round < 40; round++) begin
      int kind;
      kind = $urandom_range(5);
      run_for(real'($urandom_range(300)) * 0.1);
      case (kind)
        0: pulse_write_reset(real'($urandom_range(100)) * 0.1 + 0.1);
        1: pulse_read_reset(real'($urandom_range(100)) * 0.1 + 0.1);
        2: begin
          fork
            pulse_write_reset(real'($urandom_range(60)) * 0.1 + 0.1);
            begin
              run_for(real'($urandom_range(40)) * 0.1);
              pulse_read_reset(real'($urandom_range(60)) * 0.1 + 0.1);
            end
          join
        end
        3: stop_write_clock_through_reset(real'($urandom_range(100)) + 20.0);
        4: stop_read_clock_through_reset(real'($urandom_range(100)) + 20.0);
        default: begin
          reader_hold = 1'b1;
          run_for(real'($urandom_range(50)) + 5.0);
          reader_hold = 1'b0;
        end
      endcase
      expect_traffic($sformatf("round %0d kind %0d", round, kind));
    end

    $display("%s: %0d words written, %0d read, %0d errors", NAME, words_written, words_read, errors);
    done = 1'b1;
  end

endmodule

// ============================================================================
// Bench: receive direction and transmit direction
// ============================================================================

module tb_async_fifo;

  bit receive_done;
  bit transmit_done;
  int receive_errors;
  int transmit_errors;

  // Receive FIFO: PMA clock writes every cycle, core reads
  fifo_checker #(
    .WRITE_PERIOD  (2.844),
    .READ_PERIOD   (1.0),
    .DISCARD       (1'b0),
    .WRITE_PERCENT (100),
    .READ_PERCENT  (90),
    .NAME          ("receive")
  ) u_receive (
    .done   (receive_done),
    .errors (receive_errors)
  );

  // Transmit FIFO: core writes in bursts, transmit clock reads every cycle
  fifo_checker #(
    .WRITE_PERIOD  (1.0),
    .READ_PERIOD   (2.844),
    .DISCARD       (1'b1),
    .WRITE_PERCENT (45),
    .READ_PERCENT  (100),
    .NAME          ("transmit")
  ) u_transmit (
    .done   (transmit_done),
    .errors (transmit_errors)
  );

  initial begin
    fork
      wait (receive_done && transmit_done);
      #200000;
    join_any
    if (!receive_done || !transmit_done) begin
      $display("BENCH FAIL watchdog");
    end else if (receive_errors != 0 || transmit_errors != 0) begin
      $display("BENCH FAIL %0d errors", receive_errors + transmit_errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
