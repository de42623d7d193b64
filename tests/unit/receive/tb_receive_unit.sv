// ============================================================================
// tb_receive_unit.sv: receive_unit lock, loss, stops and resets
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Line stream shared by the generator and the verdict models
// ============================================================================

package receive_bench_pkg;

  localparam int  CODEWORD_BITS = 3600;
  localparam int  HISTORY_BITS  = 1 << 22;
  localparam int  SCRAMBLER_ONES = 58;

  // Every line bit sent, by position. Before codeword_start (or while it is
  // negative) the line carries random bits.
  bit     history [HISTORY_BITS];
  longint line_position    = 0;
  longint codeword_start   = -1;
  longint restart_position = -1;
  bit     scrambler [CODEWORD_BITS];

  // First word read from the FIFO after its last flush, and whether the first
  // codeword after a restart must begin with it
  logic [31:0] flush_word       = '0;
  bit          check_flush_word = 1'b0;

  function automatic void make_scrambler();
    for (int n = 0; n < CODEWORD_BITS; n++) begin
      if (n < SCRAMBLER_ONES) begin
        scrambler[n] = 1'b1;
      end else begin
        scrambler[n] = scrambler[n - 39] ^ scrambler[n - 58];
      end
    end
  endfunction

  // Content of codeword number, bit n (a hash, so every codeword differs)
  function automatic bit codeword_bit(longint number, int n);
    logic [31:0] x;
    x = (32'(number) * 32'h9E37_79B1) ^ (32'(n) * 32'h85EB_CA77);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[0];
  endfunction

  function automatic bit next_line_bit();
    bit     value;
    longint offset;
    if (codeword_start < 0 || line_position < codeword_start) begin
      value = 1'($urandom_range(1));
    end else begin
      offset = line_position - codeword_start;
      value  = codeword_bit(offset / CODEWORD_BITS, int'(offset % CODEWORD_BITS))
             ^ scrambler[int'(offset % CODEWORD_BITS)];
    end
    history[int'(line_position % HISTORY_BITS)] = value;
    line_position++;
    return value;
  endfunction

  // Controls and results of the two verdict models, by copy
  int     fail_remaining  [2] = '{0, 0};
  int     unkept_codeword [2] = '{-1, -1};
  bit     anchor_request      = 1'b0;
  int     anchor_steps        = 12;
  int     model_errors    [2] = '{0, 0};
  int     codewords       [2] = '{0, 0};
  int     forwarded       [2] = '{0, 0};
  int     verdicts_good   [2] = '{0, 0};
  int     verdicts_bad    [2] = '{0, 0};
  int     slips           [2] = '{0, 0};
  bit     position_known  [2] = '{1'b0, 1'b0};
  longint last_position   [2] = '{0, 0};
  longint last_forwarded  [2] = '{-1, -1};

  // Line position whose next 64 bits equal raw, or -1
  function automatic longint find_position(logic [63:0] raw, longint low, longint high);
    bit match;
    if (low < 0) begin
      low = 0;
    end
    for (longint p = low; p <= high; p++) begin
      match = 1'b1;
      for (int i = 0; i < 64 && match; i++) begin
        if (history[int'((p + i) % HISTORY_BITS)] != raw[i]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return p;
      end
    end
    return -1;
  endfunction

endpackage

// ============================================================================
// Stand-in for the correction unit: verdicts from the line itself
// ============================================================================

module verdict_model #(
  parameter int    COPY    = 0,
  parameter int    LATENCY = 120,
  parameter string NAME    = "gated"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [19:0] pair_data,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic        pair_forward,
  input  logic        pair_abort,
  output logic        verdict_valid,
  output logic        verdict_good,
  output logic        write_kept,
  output logic        active
);

  import receive_bench_pkg::*;

  bit          collecting = 1'b0;
  int          pair_count = 0;
  bit          bits [CODEWORD_BITS];
  int unsigned now = 0;
  int unsigned due_queue [$];
  bit          good_queue [$];

  assign active = (due_queue.size() != 0) | verdict_valid;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0t", NAME, message, $realtime);
    model_errors[COPY]++;
  endtask

  function automatic logic [63:0] raw_prefix();
    logic [63:0] raw;
    for (int i = 0; i < 64; i++) begin
      raw[i] = bits[i] ^ scrambler[i];
    end
    return raw;
  endfunction

  task automatic anchor();
    longint start;
    start = find_position(raw_prefix(), line_position - 3000, line_position);
    if (start < 0) begin
      fail("first codeword not found in the line");
    end else begin
      codeword_start = start + CODEWORD_BITS + anchor_steps;
      if (codeword_start <= line_position) begin
        fail("anchor too late");
      end
    end
    anchor_request = 1'b0;
  endtask

  task automatic finish_codeword();
    longint position;
    longint number;
    int     step;
    bit     aligned;
    bit     content_ok;
    bit     good;
    int unsigned due;

    codewords[COPY]++;
    position = find_position(raw_prefix(), line_position - CODEWORD_BITS - 1500,
                             line_position - CODEWORD_BITS + 64);
    if (position < 0) begin
      fail("codeword bits not found in the line");
      return;
    end

    // First candidate after a restart
    if (!position_known[COPY] && restart_position >= 0 && position != restart_position) begin
      fail($sformatf("first codeword after the restart %0d bits off the first new word",
                     position - restart_position));
    end
    if (!position_known[COPY] && check_flush_word && raw_prefix()[31:0] != flush_word) begin
      fail($sformatf("first codeword after the flush starts %h, not with the first word read %h",
                     raw_prefix()[31:0], flush_word));
    end

    // The hunt moves by exactly one bit per failing test, never more.
    if (position_known[COPY]) begin
      step = int'((position - last_position[COPY]) % CODEWORD_BITS);
      if (step > 1) begin
        fail($sformatf("boundary moved by %0d bits", step));
      end
      slips[COPY] += step;
    end
    position_known[COPY] = 1'b1;
    last_position[COPY]  = position;

    aligned = codeword_start >= 0 && position >= codeword_start
            && (position - codeword_start) % CODEWORD_BITS == 0;
    number  = aligned ? (position - codeword_start) / CODEWORD_BITS : -1;

    content_ok = 1'b1;
    if (aligned) begin
      for (int n = 0; n < CODEWORD_BITS; n++) begin
        if (bits[n] != codeword_bit(number, n)) begin
          content_ok = 1'b0;
        end
      end
      if (!content_ok) begin
        fail($sformatf("codeword %0d descrambled wrongly", number));
      end
    end

    if (pair_forward) begin
      forwarded[COPY]++;
      if (!aligned) begin
        fail("forwarded codeword off the boundary");
      end else if (last_forwarded[COPY] >= 0 && number != last_forwarded[COPY] + 1) begin
        fail($sformatf("forwarded codeword %0d after %0d", number, last_forwarded[COPY]));
      end
      last_forwarded[COPY] = number;
    end

    good = aligned & content_ok;
    if (good && fail_remaining[COPY] > 0) begin
      good = 1'b0;
      fail_remaining[COPY]--;
    end
    // Latency up to a codeword and a half, so that a slip can leave stale
    // verdicts behind it. It follows the codeword count, so both copies see
    // the same.
    if (write_kept) begin
      due = now + LATENCY + (codewords[COPY] * 7919) % 350;
      if (due_queue.size() != 0 && due <= due_queue[$]) begin
        due = due_queue[$] + 1;
      end
      due_queue.push_back(due);
      good_queue.push_back(good);
    end
  endtask

  always @(posedge clk) begin
    now++;
    verdict_valid <= 1'b0;
    if (!rst_n) begin
      due_queue.delete();
      good_queue.delete();
      collecting = 1'b0;
      write_kept <= 1'b1;
    end else begin
      if (due_queue.size() != 0 && now >= due_queue[0]) begin
        verdict_valid <= 1'b1;
        verdict_good  <= good_queue[0];
        if (good_queue[0]) begin
          verdicts_good[COPY]++;
        end else begin
          verdicts_bad[COPY]++;
        end
        void'(due_queue.pop_front());
        void'(good_queue.pop_front());
      end

      if (pair_abort) begin
        if (pair_valid && pair_last) begin
          fail("pair_abort with pair_last");
        end
        collecting = 1'b0;
      end

      if (pair_valid) begin
        if (pair_first) begin
          if (collecting) begin
            fail("new codeword without pair_abort");
          end
          collecting = 1'b1;
          pair_count = 0;
          write_kept <= codewords[COPY] != unkept_codeword[COPY];
        end else if (!collecting) begin
          fail("pair outside a codeword");
        end
        if (collecting) begin
          for (int i = 0; i < 20; i++) begin
            bits[20 * pair_count + i] = pair_data[i];
          end
          if (pair_last != (pair_count == 179)) begin
            fail($sformatf("pair_last at pair %0d", pair_count));
          end
          pair_count++;
          if (anchor_request && pair_count == 4) begin
            anchor();
          end
          if (pair_last) begin
            collecting = 1'b0;
            finish_codeword();
          end
        end
      end
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

module tb_receive_unit;

  import receive_bench_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real RX_PERIOD   = 2.844;
  localparam int  LOSS_COUNT  = 3;
  localparam int  STEPS       = 12;

  // --------------------------------------------------------------------------
  // Clocks, resets and cycle stamp
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  bit   rx_clock_on = 1'b1;
  logic core_reset_in_n = 1'b0;
  logic rx_reset_in_n   = 1'b0;
  logic rst_n;
  logic rx_rst_n;
  logic [11:0] cycle = 12'd0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.41;
    forever begin
      #(RX_PERIOD / 2.0);
      if (rx_clock_on || rx_clk) begin
        rx_clk = ~rx_clk;
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 12'd1;
  end

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_reset_in_n),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_n)
  );

  reset_sync u_rx_reset (
    .clk         (rx_clk),
    .rst_async_n (rx_reset_in_n),
    .test_mode   (1'b0),
    .rst_sync_n  (rx_rst_n)
  );

  // --------------------------------------------------------------------------
  // Line generator
  // --------------------------------------------------------------------------

  logic [31:0] rx_data = 32'd0;

  always @(posedge rx_clk) begin
    logic [31:0] word;
    for (int i = 0; i < 32; i++) begin
      word[i] = next_line_bit();
    end
    rx_data <= word;
  end

  // --------------------------------------------------------------------------
  // Two copies: behind the region gate, and on the free clock
  // --------------------------------------------------------------------------

  logic [1:0]  unit_clk;
  logic [1:0]  pair_valid;
  logic [19:0] pair_data [2];
  logic [1:0]  pair_first;
  logic [1:0]  pair_last;
  logic [11:0] pair_stamp [2];
  logic [1:0]  pair_forward;
  logic [1:0]  pair_abort;
  logic [1:0]  locked;
  logic [1:0]  lock_loss_pulse;
  logic [1:0]  unit_active;
  logic [1:0]  verdict_valid;
  logic [1:0]  verdict_good;
  logic [1:0]  write_kept;
  logic [1:0]  model_active;

  region_gate u_gate (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .active     (unit_active[0] | model_active[0]),
    .force_open (1'b0),
    .scan_en    (1'b0),
    .gated_clk  (unit_clk[0])
  );

  assign unit_clk[1] = core_clk;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    receive_unit dut (
      .rx_clk          (rx_clk),
      .rx_rst_n        (rx_rst_n),
      .rx_data         (rx_data),
      .free_clk        (core_clk),
      .clk             (unit_clk[c]),
      .rst_n           (rst_n),
      .verdict_valid   (verdict_valid[c]),
      .verdict_good    (verdict_good[c]),
      .write_kept      (write_kept[c]),
      .loss_count      (4'(LOSS_COUNT)),
      .cycle           (cycle),
      .pair_valid      (pair_valid[c]),
      .pair_data       (pair_data[c]),
      .pair_first      (pair_first[c]),
      .pair_last       (pair_last[c]),
      .pair_stamp      (pair_stamp[c]),
      .pair_forward    (pair_forward[c]),
      .pair_abort      (pair_abort[c]),
      .locked          (locked[c]),
      .lock_loss_pulse (lock_loss_pulse[c]),
      .active          (unit_active[c])
    );

    verdict_model #(
      .COPY (c),
      .NAME (c == 0 ? "gated" : "free")
    ) model (
      .clk           (unit_clk[c]),
      .rst_n         (rst_n),
      .pair_valid    (pair_valid[c]),
      .pair_data     (pair_data[c]),
      .pair_first    (pair_first[c]),
      .pair_last     (pair_last[c]),
      .pair_forward  (pair_forward[c]),
      .pair_abort    (pair_abort[c]),
      .verdict_valid (verdict_valid[c]),
      .verdict_good  (verdict_good[c]),
      .write_kept    (write_kept[c]),
      .active        (model_active[c])
    );
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $realtime);
    errors++;
  endtask

  // Both copies must give the same events in the same order.
  typedef struct packed {
    logic [1:0]  kind;
    logic [19:0] data;
    logic        first;
    logic        last;
    logic        forward;
  } event_t;

  event_t events [2][$];
  int     losses [2] = '{0, 0};

  for (genvar c = 0; c < 2; c++) begin : g_monitor
    always @(posedge unit_clk[c]) begin
      if (rst_n && pair_valid[c]) begin
        events[c].push_back('{kind: 2'd0, data: pair_data[c], first: pair_first[c],
                              last: pair_last[c], forward: pair_forward[c]});
        if (pair_first[c] && !((cycle - pair_stamp[c]) inside {[12'd1 : 12'd3]})) begin
          fail($sformatf("copy %0d stamp %0d at cycle %0d", c, pair_stamp[c], cycle));
        end
      end
      if (rst_n && pair_abort[c]) begin
        events[c].push_back('{kind: 2'd1, data: 20'd0, first: 1'b0, last: 1'b0, forward: 1'b0});
      end
    end

    // Pulses for the free-clock counters must last one cycle.
    bit loss_before = 1'b0;

    always @(posedge core_clk) begin
      if (lock_loss_pulse[c]) begin
        losses[c]++;
        if (loss_before) begin
          fail($sformatf("copy %0d lock_loss_pulse longer than a cycle", c));
        end
      end
      loss_before <= lock_loss_pulse[c];
    end
  end

  int compared   = 0;
  int mismatches = 0;

  always @(posedge core_clk) begin
    while (events[0].size() != 0 && events[1].size() != 0) begin
      if (events[0][0] != events[1][0]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("copies differ at event %0d: %h and %h", compared, events[0][0], events[1][0]));
        end
      end
      void'(events[0].pop_front());
      void'(events[1].pop_front());
      compared++;
    end
  end

  // First word read after each flush, from the free copy
  bit flush_open = 1'b0;

  always @(posedge core_clk) begin
    if (g_copy[1].dut.rd_flushing) begin
      flush_open <= 1'b1;
    end else if (flush_open && g_copy[1].dut.rd_pop) begin
      flush_word <= g_copy[1].dut.rd_data;
      flush_open <= 1'b0;
    end
  end

  // Gated edges, to see that the region goes quiet
  int gated_edges = 0;

  always @(posedge unit_clk[0]) begin
    gated_edges++;
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_codewords(input int count);
    wait_cycles(count * 320);
  endtask

  // Random line from now on, then codewords from a boundary STEPS bits past
  // the receiver's first candidate
  task automatic restart_line();
    codeword_start   = -1;
    restart_position = -1;
    check_flush_word = 1'b0;
    anchor_request   = 1'b1;
    anchor_steps     = STEPS;
    for (int c = 0; c < 2; c++) begin
      position_known[c] = 1'b0;
      slips[c]          = 0;
      last_forwarded[c] = -1;
    end
  endtask

  task automatic expect_lock(input string label, input int expected_slips, input int limit_codewords);
    int waited;
    waited = 0;
    while (locked != 2'b11 && waited < limit_codewords * 320) begin
      wait_cycles(1);
      waited++;
    end
    if (locked != 2'b11) begin
      fail($sformatf("%s: no lock", label));
    end
    for (int c = 0; c < 2; c++) begin
      if (slips[c] != expected_slips) begin
        fail($sformatf("%s: copy %0d locked after %0d slips, expected %0d",
                       label, c, slips[c], expected_slips));
      end
    end
  endtask

  task automatic expect_forwarding(input string label);
    int start_count [2];
    for (int c = 0; c < 2; c++) begin
      start_count[c] = forwarded[c];
    end
    wait_codewords(8);
    for (int c = 0; c < 2; c++) begin
      if (forwarded[c] < start_count[c] + 6) begin
        fail($sformatf("%s: copy %0d forwarded %0d codewords", label, c,
                       forwarded[c] - start_count[c]));
      end
    end
  endtask

  task automatic expect_loss(input string label, input int expected_total, input realtime since,
                             input realtime limit);
    while (locked != 2'b00 && $realtime < since + limit) begin
      wait_cycles(1);
    end
    if (locked != 2'b00) begin
      fail($sformatf("%s: lock held %0t after the event", label, $realtime - since));
    end
    wait_cycles(4);
    for (int c = 0; c < 2; c++) begin
      if (losses[c] != expected_total) begin
        fail($sformatf("%s: copy %0d counted %0d losses, expected %0d", label, c, losses[c],
                       expected_total));
      end
    end
  endtask

  task automatic power_up();
    make_scrambler();
    restart_line();
    wait_cycles(20);
    core_reset_in_n = 1'b1;
    rx_reset_in_n   = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Hunt from STEPS bits before the boundary, with one codeword given no slot
  task automatic test_lock();
    power_up();
    unkept_codeword[0] = 3;
    unkept_codeword[1] = 3;
    expect_lock("lock", STEPS, 4 * (STEPS + 4));
    expect_forwarding("lock");
  endtask

  // Failing verdicts while locked: runs shorter than LOSS_COUNT are absorbed
  task automatic test_loss();
    realtime start;
    power_up();
    expect_lock("loss", STEPS, 4 * (STEPS + 4));
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 2; c++) begin
        fail_remaining[c] = LOSS_COUNT - 1;
      end
      wait_codewords(LOSS_COUNT + 2);
      if (locked != 2'b11) begin
        fail("loss: lock lost after a short run of failures");
      end
    end
    for (int c = 0; c < 2; c++) begin
      fail_remaining[c] = LOSS_COUNT;
    end
    start = $realtime;
    expect_loss("loss", 1, start, (LOSS_COUNT + 2) * 320.0);
    for (int c = 0; c < 2; c++) begin
      last_forwarded[c] = -1;
    end

    // The receiver tests the same boundary again and relocks without a slip.
    expect_lock("relock", STEPS, 6);
    expect_forwarding("relock");
  endtask

  // The recovered clock stops mid-codeword and restarts on a new stream.
  task automatic test_stop();
    realtime stop_time;
    int      quiet_edges;
    power_up();
    expect_lock("stop", STEPS, 4 * (STEPS + 4));

    // Stop just after a verdict, so that no other unit holds the region open
    @(posedge verdict_valid[0]);
    wait_cycles(2 + $urandom_range(30));
    @(negedge rx_clk);
    rx_clock_on = 1'b0;
    stop_time = $realtime;
    expect_loss("stop", 1, stop_time, 40.0);

    // The region closes once the stream is gone and the verdicts are out.
    wait_cycles(400);
    quiet_edges = gated_edges;
    wait_cycles(100);
    if (gated_edges != quiet_edges) begin
      fail($sformatf("stop: %0d gated edges while idle", gated_edges - quiet_edges));
    end

    // The word on the line at the stop is the first one taken after it.
    restart_line();
    restart_position = line_position - 32;
    rx_clock_on = 1'b1;
    expect_lock("stop relock", STEPS, 4 * (STEPS + 4));
    expect_forwarding("stop relock");
  endtask

  // The clock stops mid-codeword, and the line resumes with a whole codeword
  // in the word that the last edge put on the line.
  task automatic test_resume();
    power_up();
    expect_lock("resume", STEPS, 4 * (STEPS + 4));

    // Stop well inside a codeword, so that no old codeword ends on the new line
    while (!(pair_valid[1] && pair_first[1])) begin
      wait_cycles(1);
    end
    wait_cycles(20 + $urandom_range(200));
    @(negedge rx_clk);
    restart_line();
    anchor_request   = 1'b0;
    codeword_start   = line_position;
    restart_position = line_position;
    @(posedge rx_clk);
    rx_clock_on = 1'b0;
    expect_loss("resume", 1, $realtime, 40.0);

    wait_cycles(400);
    rx_clock_on = 1'b1;
    expect_lock("resume relock", 0, 5);
    expect_forwarding("resume relock");
  endtask

  // Receive resets with the clock running, stopped, and stopped past the
  // timeout, then a core reset alone
  task automatic test_reset();
    realtime event_time;
    power_up();
    expect_lock("reset", STEPS, 4 * (STEPS + 4));

    wait_cycles($urandom_range(300));
    restart_line();
    check_flush_word = 1'b1;
    rx_reset_in_n = 1'b0;
    event_time = $realtime;
    wait_cycles(10);
    rx_reset_in_n = 1'b1;
    expect_loss("receive reset", 1, event_time, 12.0);
    expect_lock("receive reset relock", STEPS, 4 * (STEPS + 4));
    expect_forwarding("receive reset relock");

    wait_cycles($urandom_range(300));
    @(negedge rx_clk);
    rx_clock_on = 1'b0;
    restart_line();
    check_flush_word = 1'b1;
    rx_reset_in_n = 1'b0;
    event_time = $realtime;
    wait_cycles(50);
    rx_reset_in_n = 1'b1;
    expect_loss("stopped receive reset", 2, event_time, 12.0);
    wait_cycles(200);
    rx_clock_on = 1'b1;
    expect_lock("stopped receive reset relock", STEPS, 4 * (STEPS + 4));
    expect_forwarding("stopped receive reset relock");

    // Receive reset after the clock stop has timed out and the gate has shut
    wait_cycles($urandom_range(300));
    @(negedge rx_clk);
    rx_clock_on = 1'b0;
    event_time = $realtime;
    expect_loss("late receive reset", 3, event_time, 40.0);
    wait_cycles(400);
    restart_line();
    check_flush_word = 1'b1;
    rx_reset_in_n = 1'b0;
    wait_cycles(50);
    rx_reset_in_n = 1'b1;
    wait_cycles(200);
    rx_clock_on = 1'b1;
    expect_lock("late receive reset relock", STEPS, 4 * (STEPS + 4));
    expect_forwarding("late receive reset relock");

    wait_cycles($urandom_range(300));
    restart_line();
    check_flush_word = 1'b1;
    core_reset_in_n = 1'b0;
    wait_cycles(5);
    core_reset_in_n = 1'b1;
    for (int c = 0; c < 2; c++) begin
      losses[c] = 0;
    end
    expect_lock("core reset relock", STEPS, 4 * (STEPS + 4));
    expect_forwarding("core reset relock");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "lock";
    end
    fork
      begin
        case (test)
          "loss":   test_loss();
          "stop":   test_stop();
          "resume": test_resume();
          "reset":  test_reset();
          default:  test_lock();
        endcase
      end
      begin
        #400000;
        fail("watchdog");
      end
    join_any

    wait_cycles(200);
    for (int c = 0; c < 2; c++) begin
      errors += model_errors[c];
      $display("%s copy %0d: %0d codewords, %0d forwarded, verdicts %0d good %0d failing",
               test, c, codewords[c], forwarded[c],
               verdicts_good[c], verdicts_bad[c]);
    end
    $display("%s: %0d events compared, %0d of %0d core edges gated on", test, compared,
             gated_edges, int'($realtime / CORE_PERIOD));
    if (compared == 0) begin
      fail("no events compared");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
