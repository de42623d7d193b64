// ============================================================================
// correction_tb.sv: codeword buffer and correction unit bench
// ============================================================================

module correction_tb;

  // Region gate: 0 open, 1 enable registered a cycle ahead, 2 enable in the
  // cycle it opens
  parameter int GATE_MODE = 1;
  parameter int TIMEOUT   = 200000;

  localparam int CAPACITY = 128;
  localparam int PAIRS  = 180;
  localparam int BLOCKS = 50;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [15:0]  count_vector  [1];
  logic [19:0]  pair_vector   [CAPACITY*PAIRS];
  logic [71:0]  control       [CAPACITY];
  logic [359:0] result_vector [CAPACITY];
  logic [15:0]  expect_vector [CAPACITY];
  logic [67:0]  block_vector  [CAPACITY*BLOCKS];
  int           codewords;

  function automatic logic [11:0] codeword_stamp(int index);
    return control[index][11:0];
  endfunction
  function automatic bit codeword_forward(int index);
    return control[index][12];
  endfunction
  function automatic int codeword_abort(int index);
    return int'(control[index][20:13]);
  endfunction
  function automatic int codeword_gap(int index);
    return int'(control[index][30:21]);
  endfunction
  function automatic int codeword_rate(int index);
    return int'(control[index][37:31]);
  endfunction
  function automatic int codeword_hold(int index);
    return int'(control[index][51:38]);
  endfunction
  function automatic int codeword_solve(int index);
    return int'(control[index][63:52]);
  endfunction
  function automatic int codeword_ready(int index);
    return int'(control[index][70:64]);
  endfunction
  function automatic bit codeword_trap(int index);
    return control[index][71];
  endfunction
  function automatic bit codeword_good(int index);
    return expect_vector[index][0];
  endfunction
  function automatic int codeword_errors(int index);
    return int'(expect_vector[index][5:1]);
  endfunction
  function automatic logic [9:0] codeword_oam(int index);
    return expect_vector[index][15:6];
  endfunction

  // ==========================================================================
  // Clocks, reset and the region gate
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable_q = 1'b1;
  logic enable_latch;
  logic unit_clk;
  logic source_active;
  logic buffer_active;
  logic correction_active;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= cycle >= 10;
  end

  logic enable_now;

  // The pair source stands in for the receive unit's own request only when
  // the enable is registered ahead
  assign enable_now = !rst_n || buffer_active || correction_active
                    || (GATE_MODE == 1 && source_active);

  always @(posedge clk) begin
    enable_q <= GATE_MODE != 1 || enable_now;
  end

  always_latch begin
    if (!clk) begin
      enable_latch = GATE_MODE == 2 ? enable_now : enable_q;
    end
  end

  assign unit_clk = clk && enable_latch;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic         pair_valid = 1'b0;
  logic [19:0]  pair_data = '0;
  logic         pair_first = 1'b0;
  logic         pair_last = 1'b0;
  logic [11:0]  pair_stamp = '0;
  logic         pair_forward = 1'b0;
  logic         pair_abort = 1'b0;
  logic [2:0]   write_slot;
  logic         write_kept;
  logic         overflow_pulse;
  logic [7:0]   slot_full;
  logic [7:0]   slot_forward;
  logic [95:0]  slot_stamp;
  logic         free_valid;
  logic [2:0]   free_slot;
  logic         read_valid;
  logic         read_ready;
  logic [2:0]   read_slot;
  logic [5:0]   read_word;
  logic         read_data_valid;
  logic [59:0]  read_data;

  logic         res_valid = 1'b0;
  logic         res_ready;
  logic [2:0]   res_slot = '0;
  logic [359:0] res_vector = '0;
  logic         verdict_valid;
  logic         verdict_good;
  logic         block_valid;
  logic         block_ready;
  logic [64:0]  block_data;
  logic [11:0]  block_stamp;
  logic [5:0]   block_index;
  logic         oam_valid;
  logic [9:0]   oam_data;
  logic         oam_abort;
  logic [1:0]   corrected_pulse;
  logic         uncorrect_pulse;

  codeword_buffer u_buffer (
    .clk             (unit_clk),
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
    .active          (buffer_active)
  );

  correction_unit u_correction (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_slot        (res_slot),
    .res_lambda      (res_vector[179:0]),
    .res_omega       (res_vector[349:180]),
    .res_degree      (res_vector[355:350]),
    .res_overflow    (res_vector[356]),
    .verdict_valid   (verdict_valid),
    .verdict_good    (verdict_good),
    .block_valid     (block_valid),
    .block_ready     (block_ready),
    .block_data      (block_data),
    .block_stamp     (block_stamp),
    .block_index     (block_index),
    .oam_valid       (oam_valid),
    .oam_data        (oam_data),
    .oam_abort       (oam_abort),
    .corrected_pulse (corrected_pulse),
    .uncorrect_pulse (uncorrect_pulse),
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
    .active          (correction_active)
  );

  // Two slices on the free-running clock carry the stream, as across the die
  logic        middle_valid;
  logic        middle_ready;
  logic [82:0] middle_data;
  logic        sink_valid;
  logic        sink_ready = 1'b0;
  logic [82:0] sink_data;

  register_slice #(.WIDTH(83)) u_slice_near (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (block_valid),
    .in_ready  (block_ready),
    .in_data   ({block_index, block_stamp, block_data}),
    .out_valid (middle_valid),
    .out_ready (middle_ready),
    .out_data  (middle_data)
  );

  register_slice #(.WIDTH(83)) u_slice_far (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .in_data   (middle_data),
    .out_valid (sink_valid),
    .out_ready (sink_ready),
    .out_data  (sink_data)
  );

  // ==========================================================================
  // Pair stream schedule
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        aborting;
    logic [19:0] data;
    logic [11:0] stamp;
    logic        forward;
    logic [7:0]  index;
  } pair_record_t;

  pair_record_t schedule [$];
  int           schedule_position = 0;
  pair_record_t upcoming;

  task automatic build_schedule();
    pair_record_t record;
    for (int index = 0; index < codewords; index++) begin
      for (int gap = 0; gap < codeword_gap(index); gap++) begin
        schedule.push_back('0);
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (codeword_abort(index) == p) begin
          record          = '0;
          record.aborting = 1'b1;
          record.index    = 8'(index);
          schedule.push_back(record);
          break;
        end
        while (int'($urandom_range(99)) >= codeword_rate(index)) begin
          schedule.push_back('0);
        end
        record         = '0;
        record.valid   = 1'b1;
        record.first   = p == 0;
        record.last    = p == PAIRS - 1;
        record.data    = pair_vector[index*PAIRS + p];
        record.stamp   = codeword_stamp(index);
        record.forward = codeword_forward(index);
        record.index   = 8'(index);
        schedule.push_back(record);
      end
    end
  endtask

  assign upcoming      = schedule_position < schedule.size() ? schedule[schedule_position] : '0;
  assign source_active = upcoming.valid || upcoming.aborting;

  int current_index = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      pair_valid   <= upcoming.valid;
      pair_data    <= upcoming.data;
      pair_first   <= upcoming.first;
      pair_last    <= upcoming.last;
      pair_stamp   <= upcoming.stamp;
      pair_forward <= upcoming.forward;
      pair_abort   <= upcoming.aborting;
      if (upcoming.valid || upcoming.aborting) begin
        current_index <= int'(upcoming.index);
      end
      if (schedule_position < schedule.size()) begin
        schedule_position <= schedule_position + 1;
      end
    end
  end

  // ==========================================================================
  // Syndrome unit and solver stand-in
  // ==========================================================================

  typedef struct {
    int index;
    int slot;
    int due;
  } solve_t;

  solve_t solve_queue [$];
  int     expected_verdicts [$];
  int     expected_blocks [$];
  int     expected_oam [$];
  int     outstanding [$];
  bit     finished [CAPACITY];
  bit     first_seen = 1'b0;
  int     dropped = 0;
  int     false_drops = 0;
  int     aborted = 0;
  int     result_start [CAPACITY];
  bit     result_idle [CAPACITY];

  always @(posedge clk) begin
    solve_t entry;
    if (first_seen) begin
      first_seen <= 1'b0;
      if (!write_kept) begin
        dropped <= dropped + 1;
        if (outstanding.size() < 8) begin
          false_drops <= false_drops + 1;
        end
      end
    end
    if (pair_valid && pair_first) begin
      first_seen <= 1'b1;
    end
    if (pair_abort) begin
      aborted <= aborted + 1;
    end
    if (pair_valid && pair_last && write_kept) begin
      entry.index = current_index;
      entry.slot  = int'(write_slot);
      entry.due   = cycle + codeword_solve(current_index);
      solve_queue.push_back(entry);
      outstanding.push_back(current_index);
      expected_verdicts.push_back(current_index);
      if (codeword_forward(current_index)) begin
        expected_blocks.push_back(current_index);
        expected_oam.push_back(current_index);
      end
    end
  end

  // In-order results, held until taken
  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      res_valid <= 1'b0;
      void'(solve_queue.pop_front());
    end else if (!res_valid && solve_queue.size() > 0 && solve_queue[0].due <= cycle) begin
      res_valid  <= 1'b1;
      res_slot   <= 3'(solve_queue[0].slot);
      res_vector <= result_vector[solve_queue[0].index];
      result_start[solve_queue[0].index] <= cycle + 1;
      result_idle[solve_queue[0].index]  <= u_correction.slot_result == '0 && !block_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int verdicts = 0;
  int blocks_seen = 0;
  int block_in_codeword = 0;
  int oam_events = 0;
  int corrected_total = 0;
  int corrected_expected = 0;
  int uncorrect_total = 0;
  int uncorrect_expected = 0;
  int overflow_total = 0;
  int conflicts = 0;
  int long_waits = 0;
  int max_waiting = 0;
  int max_lead = 0;
  int forwarded_leads = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Verdicts in codeword order
  always @(posedge clk) begin
    int index;
    if (verdict_valid) begin
      verdicts++;
      if (expected_verdicts.size() == 0) begin
        fail("verdict without a codeword");
      end else begin
        index = expected_verdicts.pop_front();
        if (verdict_good != codeword_good(index)) begin
          fail($sformatf("codeword %0d verdict %0d, expected %0d", index, verdict_good, codeword_good(index)));
        end
        if (!codeword_forward(index)) begin
          finished[index] = 1'b1;
        end
        if (codeword_ready(index) == 100 && result_idle[index]) begin
          verdict_latency = cycle - result_start[index];
        end
      end
    end
    while (outstanding.size() > 0 && finished[outstanding[0]]) begin
      void'(outstanding.pop_front());
    end
  end

  // Blocks, stamps and indices at the far slice
  always @(posedge clk) begin
    int          index;
    logic [64:0] expected_data;
    logic [11:0] expected_stamp;
    if (sink_valid && sink_ready) begin
      blocks_seen++;
      if (expected_blocks.size() == 0) begin
        fail("block without a codeword");
      end else begin
        index          = expected_blocks[0];
        expected_data  = block_vector[index*BLOCKS + block_in_codeword][64:0];
        expected_stamp = codeword_stamp(index) + 12'((185 * block_in_codeword) / 32);
        if (sink_data[64:0] != expected_data) begin
          fail($sformatf("codeword %0d block %0d data %h, expected %h", index, block_in_codeword,
                         sink_data[64:0], expected_data));
        end
        if (sink_data[76:65] != expected_stamp) begin
          fail($sformatf("codeword %0d block %0d stamp %h, expected %h", index, block_in_codeword,
                         sink_data[76:65], expected_stamp));
        end
        if (sink_data[82:77] != 6'(block_in_codeword)) begin
          fail($sformatf("codeword %0d block %0d index %0d", index, block_in_codeword, sink_data[82:77]));
        end
        if (block_in_codeword == BLOCKS - 1) begin
          block_in_codeword = 0;
          finished[index] = 1'b1;
          void'(expected_blocks.pop_front());
        end else begin
          block_in_codeword++;
        end
      end
    end
  end

  // OAM, message aborts and counter pulses
  always @(posedge clk) begin
    int index;
    if (oam_valid || oam_abort) begin
      oam_events++;
      if (oam_valid && oam_abort) begin
        fail("oam_valid and oam_abort together");
      end
      if (expected_oam.size() == 0) begin
        fail("OAM event without a codeword");
      end else begin
        index = expected_oam.pop_front();
        if (oam_valid != codeword_good(index)) begin
          fail($sformatf("codeword %0d OAM event valid=%0d abort=%0d", index, oam_valid, oam_abort));
        end else if (oam_valid && oam_data != codeword_oam(index)) begin
          fail($sformatf("codeword %0d OAM %h, expected %h", index, oam_data, codeword_oam(index)));
        end
        if (codeword_good(index)) begin
          corrected_expected += codeword_errors(index);
        end else begin
          uncorrect_expected++;
        end
      end
    end
    if (oam_abort != uncorrect_pulse) begin
      fail("uncorrect_pulse differs from oam_abort");
    end
    corrected_total += int'(corrected_pulse);
    uncorrect_total += int'(uncorrect_pulse);
    overflow_total  += int'(overflow_pulse);
  end

  // Bank conflicts, waiting slots and read-out lead
  always @(posedge clk) begin
    if (enable_latch && u_buffer.pending_valid && u_buffer.read_blocked) begin
      conflicts++;
    end
    if (enable_latch && u_buffer.staged_valid && u_buffer.read_blocked) begin
      long_waits++;
    end
    if (4'(u_correction.engine_pointer - u_correction.release_pointer) == 4'd8
        && slot_forward[u_correction.release_pointer[2:0]]) begin
      forwarded_leads++;
    end
    if (int'(4'(u_correction.engine_pointer - u_correction.release_pointer)) > max_lead) begin
      max_lead = int'(4'(u_correction.engine_pointer - u_correction.release_pointer));
    end
    if ($countones(u_correction.slot_result) > max_waiting) begin
      max_waiting = $countones(u_correction.slot_result);
    end
  end

  // ==========================================================================
  // Sink and latency
  // ==========================================================================

  int hold_until = 0;
  int ready_percent = 100;
  int latency_low = 1000000;
  int latency_high = 0;
  int verdict_latency = 0;

  // A trap codeword stops the sink two blocks before the release ends, when
  // the slices and the output register are full. The read-out then leaves
  // it, and the codewords behind it can take the read-out eight slots ahead.
  bit trap_armed = 1'b0;
  int trap_index = 0;
  int traps_sprung = 0;

  always @(posedge clk) begin
    if (pair_valid && pair_first && codeword_trap(current_index)) begin
      trap_armed = 1'b1;
      trap_index = current_index;
    end else if (pair_valid && pair_first && codeword_hold(current_index) > 0) begin
      hold_until = cycle + codeword_hold(current_index);
    end
    if (trap_armed && expected_blocks.size() > 0 && expected_blocks[0] == trap_index
        && block_in_codeword >= BLOCKS - 7) begin
      trap_armed = 1'b0;
      hold_until = cycle + codeword_hold(trap_index);
      traps_sprung++;
    end
    if (pair_valid && pair_first) begin
      ready_percent = codeword_ready(current_index);
    end
    sink_ready <= cycle >= hold_until && int'($urandom_range(99)) < ready_percent;
  end

  // First cycle of each forwarded codeword's block 0 at the unit output
  int forwarded_order [$];
  int block_start [CAPACITY];
  int unit_blocks = 0;
  int recorded = -1;

  always @(posedge clk) begin
    int position;
    if (pair_valid && pair_last && write_kept && codeword_forward(current_index)) begin
      forwarded_order.push_back(current_index);
    end
    position = unit_blocks / BLOCKS;
    if (block_valid && unit_blocks % BLOCKS == 0 && recorded < position
        && position < forwarded_order.size()) begin
      block_start[forwarded_order[position]] = cycle;
      recorded = position;
    end
    if (block_valid && block_ready) begin
      unit_blocks++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "vectors";
    end
    $readmemh({directory, "/count.hex"}, count_vector);
    codewords = int'(count_vector[0]);
    $readmemh({directory, "/pairs.hex"}, pair_vector);
    $readmemh({directory, "/control.hex"}, control);
    $readmemh({directory, "/results.hex"}, result_vector);
    $readmemh({directory, "/expect.hex"}, expect_vector);
    $readmemh({directory, "/blocks.hex"}, block_vector);
    build_schedule();

    wait (rst_n);

    wait (schedule_position >= schedule.size() || cycle >= TIMEOUT);
    repeat (10) @(posedge clk);
    wait ((expected_blocks.size() == 0 && solve_queue.size() == 0 && expected_verdicts.size() == 0
           && !res_valid) || cycle >= TIMEOUT);
    repeat (50) @(posedge clk);

    for (int index = 0; index < codewords; index++) begin
      if (block_start[index] > 0 && codeword_ready(index) == 100 && result_idle[index]) begin
        latency_low  = block_start[index] - result_start[index] < latency_low
                     ? block_start[index] - result_start[index] : latency_low;
        latency_high = block_start[index] - result_start[index] > latency_high
                     ? block_start[index] - result_start[index] : latency_high;
      end
    end

    if (cycle >= TIMEOUT) begin
      fail("timeout");
    end
    if (expected_oam.size() != 0) begin
      fail($sformatf("%0d OAM events missing", expected_oam.size()));
    end
    if (corrected_total != corrected_expected) begin
      fail($sformatf("corrected %0d, expected %0d", corrected_total, corrected_expected));
    end
    if (uncorrect_total != uncorrect_expected) begin
      fail($sformatf("uncorrectable %0d, expected %0d", uncorrect_total, uncorrect_expected));
    end
    if (overflow_total != dropped) begin
      fail($sformatf("overflow pulses %0d, dropped codewords %0d", overflow_total, dropped));
    end
    if (dropped == 0) begin
      fail("no codeword was dropped for want of a slot");
    end
    if (false_drops != 0) begin
      fail($sformatf("%0d codewords dropped with a slot free", false_drops));
    end
    if (conflicts == 0) begin
      fail("no read met a write on its memory");
    end
    if (long_waits != 0) begin
      fail($sformatf("%0d reads waited more than one cycle", long_waits));
    end
    if (traps_sprung == 0 || forwarded_leads == 0) begin
      fail("the read-out never led a forwarded release by eight slots");
    end
    if (max_waiting < 4) begin
      fail($sformatf("at most %0d solved slots waited", max_waiting));
    end

    if (latency_high == 0 || latency_high > 50) begin
      fail($sformatf("first block %0d cycles after res_valid", latency_high));
    end

    $display("codewords %0d, dropped %0d, aborted %0d, verdicts %0d, blocks %0d, OAM events %0d",
             codewords, dropped, aborted, verdicts, blocks_seen, oam_events);
    $display("corrected %0d, uncorrectable %0d, bank conflicts %0d, most solved slots waiting %0d",
             corrected_total, uncorrect_total, conflicts, max_waiting);
    $display("largest read-out lead %0d slots, %0d cycles of it on a forwarded release",
             max_lead, forwarded_leads);
    $display("res_valid to verdict %0d cycles, to first block %0d..%0d cycles (idle, always ready)",
             verdict_latency, latency_low, latency_high);
    $display("gate mode %0d, cycles %0d", GATE_MODE, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
