// ============================================================================
// xcheck_tb.sv: four-state reset check of repeater_pcs
// ============================================================================

// ============================================================================
// Signal lists
// ============================================================================

`define KNOWN(signal) expect_known(`"signal`", $isunknown(signal));

`define FIFO(path) \
  `KNOWN(path.write_state) \
  `KNOWN(path.write_count) \
  `KNOWN(path.write_gray) \
  `KNOWN(path.read_gray_seen) \
  `KNOWN(path.read_flush_seen) \
  `KNOWN(path.read_reset_seen_n) \
  `KNOWN(path.wr_flushing) \
  `KNOWN(path.wr_level) \
  `KNOWN(path.read_state) \
  `KNOWN(path.read_count) \
  `KNOWN(path.read_gray) \
  `KNOWN(path.write_gray_seen) \
  `KNOWN(path.write_state_seen) \
  `KNOWN(path.write_reset_seen_n) \
  `KNOWN(path.rd_flushing) \
  `KNOWN(path.rd_valid)

`define RECEIVE_PATH(path) \
  `KNOWN(path.pair_valid) \
  `KNOWN(path.pair_first) \
  `KNOWN(path.pair_last) \
  `KNOWN(path.pair_forward) \
  `KNOWN(path.pair_abort) \
  `KNOWN(path.write_slot) \
  `KNOWN(path.write_kept) \
  `KNOWN(path.verdict_valid) \
  `KNOWN(path.verdict_good) \
  `KNOWN(path.slot_full) \
  `KNOWN(path.slot_forward) \
  `KNOWN(path.free_valid) \
  `KNOWN(path.free_slot) \
  `KNOWN(path.read_valid) \
  `KNOWN(path.read_ready) \
  `KNOWN(path.read_slot) \
  `KNOWN(path.read_word) \
  `KNOWN(path.read_data_valid) \
  `KNOWN(path.receive_active) \
  `KNOWN(path.syndrome_active) \
  `KNOWN(path.buffer_active) \
  `KNOWN(path.correction_active) \
  `KNOWN(path.u_receive.input_valid) \
  `KNOWN(path.u_receive.word_seen) \
  `KNOWN(path.u_receive.gap) \
  `KNOWN(path.u_receive.flush_seen) \
  `KNOWN(path.u_receive.held_valid) \
  `KNOWN(path.u_receive.outstanding) \
  `KNOWN(path.u_receive.stale) \
  `KNOWN(path.u_receive.state) \
  `KNOWN(path.u_receive.failures) \
  `KNOWN(path.u_receive.resync_pending) \
  `KNOWN(path.u_receive.lock_loss_pulse) \
  `KNOWN(path.u_receive.buffer_level) \
  `KNOWN(path.u_receive.pair_index) \
  `KNOWN(path.u_receive.emitting) \
  `FIFO(path.u_receive.u_fifo) \
  `KNOWN(path.u_syndrome.receiving) \
  `KNOWN(path.u_buffer.writing) \
  `KNOWN(path.u_buffer.allocate_slot) \
  `KNOWN(path.u_buffer.overflow_pulse) \
  `KNOWN(path.u_buffer.pair_count) \
  `KNOWN(path.u_buffer.word_count) \
  `KNOWN(path.u_buffer.write_request) \
  `KNOWN(path.u_buffer.staged_valid) \
  `KNOWN(path.u_buffer.issued_valid) \
  `KNOWN(path.u_correction.res_ready) \
  `KNOWN(path.u_correction.engine_pointer) \
  `KNOWN(path.u_correction.release_pointer) \
  `KNOWN(path.u_correction.engine_busy) \
  `KNOWN(path.u_correction.engine_loaded) \
  `KNOWN(path.u_correction.words_reserved) \
  `KNOWN(path.u_correction.word_write_index) \
  `KNOWN(path.u_correction.word_read_index) \
  `KNOWN(path.u_correction.word_count) \
  `KNOWN(path.u_correction.slot_result) \
  `KNOWN(path.u_correction.slot_decided) \
  `KNOWN(path.u_correction.block_count) \
  `KNOWN(path.u_correction.corrections_left) \
  `KNOWN(path.u_correction.block_valid) \
  `KNOWN(path.u_correction.oam_valid) \
  `KNOWN(path.u_correction.oam_abort) \
  `KNOWN(path.u_correction.uncorrect_pulse) \
  `KNOWN(path.u_correction.corrected_pulse) \
  `KNOWN(path.u_correction.u_root_scan.running) \
  `KNOWN(path.u_correction.u_root_scan.flags_valid) \
  `KNOWN(path.u_correction.u_root_scan.flags_last) \
  `KNOWN(path.u_correction.u_chien.stage1_valid) \
  `KNOWN(path.u_correction.u_chien.chain_valid) \
  `KNOWN(path.u_correction.u_chien.out_valid) \
  `KNOWN(path.u_correction.u_packer.occupancy) \
  `KNOWN(path.u_correction.u_packer.fill) \
  `KNOWN(path.u_correction.u_packer.write_index) \
  `KNOWN(path.u_correction.u_packer.read_index) \
  `KNOWN(path.u_correction.u_packer.count)

`define CROSSING(path) \
  `KNOWN(path.in_ready) \
  `KNOWN(path.u_near.out_valid) \
  `KNOWN(path.u_near.skid_valid) \
  `KNOWN(path.u_far.out_valid) \
  `KNOWN(path.u_far.skid_valid)

`define TRANSMIT_PATH(path) \
  `KNOWN(path.block_ready) \
  `KNOWN(path.replay_ready) \
  `KNOWN(path.msg_ready) \
  `KNOWN(path.commit_new) \
  `KNOWN(path.newest_seq) \
  `KNOWN(path.lookup_distance) \
  `KNOWN(path.lookup_hit) \
  `KNOWN(path.lookup_slot) \
  `KNOWN(path.store_valid) \
  `KNOWN(path.store_first) \
  `KNOWN(path.fetch_start) \
  `KNOWN(path.fetch_slot) \
  `KNOWN(path.fetch_valid) \
  `KNOWN(path.fetch_take) \
  `KNOWN(path.u_transmit.pair_index) \
  `KNOWN(path.u_transmit.replaying) \
  `KNOWN(path.u_transmit.next_committed) \
  `KNOWN(path.u_transmit.next_replay) \
  `KNOWN(path.u_transmit.assembling) \
  `KNOWN(path.u_transmit.message_fill) \
  `KNOWN(path.u_transmit.decided) \
  `KNOWN(path.u_transmit.line_phase) \
  `KNOWN(path.u_transmit.modeled_level) \
  `KNOWN(path.u_transmit.started) \
  `KNOWN(path.u_transmit.pace_ok) \
  `KNOWN(path.u_transmit.step) \
  `KNOWN(path.u_transmit.pair_valid) \
  `KNOWN(path.u_transmit.pair_first) \
  `KNOWN(path.u_transmit.pair_parity) \
  `KNOWN(path.u_transmit.pair_replay) \
  `KNOWN(path.u_transmit.word_valid) \
  `KNOWN(path.u_transmit.read_pop) \
  `KNOWN(path.u_transmit.primed) \
  `KNOWN(path.u_transmit.waited) \
  `KNOWN(path.u_transmit.u_queue.soon) \
  `KNOWN(path.u_transmit.u_queue.late_offset) \
  `KNOWN(path.u_transmit.u_queue.staged_valid) \
  `KNOWN(path.u_transmit.u_queue.head.valid) \
  `KNOWN(path.u_transmit.u_queue.second.valid) \
  `KNOWN(path.u_transmit.u_select.packet_open) \
  `KNOWN(path.u_transmit.u_select.idle_enough) \
  `KNOWN(path.u_transmit.u_select.deleted) \
  `KNOWN(path.u_transmit.u_select.next_valid) \
  `KNOWN(path.u_transmit.u_select.chosen) \
  `KNOWN(path.u_transmit.u_select.pop) \
  `KNOWN(path.u_transmit.u_replay.held) \
  `KNOWN(path.u_transmit.u_replay.measured) \
  `KNOWN(path.u_transmit.u_replay.count) \
  `KNOWN(path.u_transmit.u_replay.slots[0]) \
  `KNOWN(path.u_transmit.u_replay.slots[1]) \
  `KNOWN(path.u_transmit.u_replay.debt) \
  `KNOWN(path.u_transmit.u_gearbox.fill) \
  `FIFO(path.u_transmit.u_fifo) \
  `KNOWN(path.u_retransmit.newest_slot) \
  `KNOWN(path.u_retransmit.filled) \
  `KNOWN(path.u_retransmit.write_place) \
  `KNOWN(path.u_retransmit.pair_count) \
  `KNOWN(path.u_retransmit.write_word) \
  `KNOWN(path.u_retransmit.write_pending) \
  `KNOWN(path.u_retransmit.write_target) \
  `KNOWN(path.u_retransmit.read_place) \
  `KNOWN(path.u_retransmit.read_word) \
  `KNOWN(path.u_retransmit.read_returning) \
  `KNOWN(path.u_retransmit.returning_memory) \
  `KNOWN(path.u_retransmit.current_valid) \
  `KNOWN(path.u_retransmit.current_pair) \
  `KNOWN(path.u_retransmit.spare_valid)

`define PARSER(path) \
  `KNOWN(path.message_open) \
  `KNOWN(path.message_type) \
  `KNOWN(path.nibble_index) \
  `KNOWN(path.remainder) \
  `KNOWN(path.replay_pulse) \
  `KNOWN(path.write_pulse) \
  `KNOWN(path.read_pulse) \
  `KNOWN(path.crc_error_pulse) \
  `KNOWN(path.dropped_pulse)

`define REGION_GATE(path) \
  `KNOWN(path.enable) \
  `KNOWN(path.u_gate.u_icg.enable_latched)

`define OPEN(path) expect_open(`"path`", path.enable);

// ============================================================================
// Bench
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime LINE_PERIOD = 2.844;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime RESET_TIME  = 100.0;

  // Both directions lock about 0.8 us after release, and forwarded blocks
  // reach the transmitters 0.3 us later. Icarus runs the design at about
  // 30 ns a second, so the window stops soon after.
  localparam realtime RUN_TIME    = 2000.0;

  // The line clocks are offset from the core clock and from one another so
  // that no two domains share an edge.
  localparam realtime RXA_PHASE   = 0.25;
  localparam realtime RXB_PHASE   = 0.95;
  localparam realtime TX_PHASE    = 1.60;

  localparam int      LINE_WORDS  = 3600;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk;
  logic        rst_n;
  logic        rxa_clk;
  logic        rxa_rst_n;
  logic [31:0] rxa_data;
  logic        rxb_clk;
  logic        rxb_rst_n;
  logic [31:0] rxb_data;
  logic        tx_clk;
  logic        tx_rst_n;
  logic [31:0] txa_data;
  logic [31:0] txb_data;
  logic        status_lock_a;
  logic        status_lock_b;
  logic        status_uncorrect_a;
  logic        status_uncorrect_b;
  logic        status_config_error;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  repeater_pcs dut (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .rxa_clk             (rxa_clk),
    .rxa_rst_n           (rxa_rst_n),
    .rxa_data            (rxa_data),
    .rxb_clk             (rxb_clk),
    .rxb_rst_n           (rxb_rst_n),
    .rxb_data            (rxb_data),
    .tx_clk              (tx_clk),
    .tx_rst_n            (tx_rst_n),
    .txa_data            (txa_data),
    .txb_data            (txb_data),
    .status_lock_a       (status_lock_a),
    .status_lock_b       (status_lock_b),
    .status_uncorrect_a  (status_uncorrect_a),
    .status_uncorrect_b  (status_uncorrect_b),
    .status_config_error (status_config_error),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    rxa_clk = 1'b0;
    #(RXA_PHASE);
    forever begin
      #(LINE_PERIOD / 2.0);
      rxa_clk = ~rxa_clk;
    end
  end

  initial begin
    rxb_clk = 1'b0;
    #(RXB_PHASE);
    forever begin
      #(LINE_PERIOD / 2.0);
      rxb_clk = ~rxb_clk;
    end
  end

  initial begin
    tx_clk = 1'b0;
    #(TX_PHASE);
    forever begin
      #(LINE_PERIOD / 2.0);
      tx_clk = ~tx_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // ==========================================================================
  // Static inputs and resets
  // ==========================================================================

  assign test_mode = 1'b0;
  assign scan_en   = 1'b0;
  assign scan_in   = '0;

  bit checking;

  initial begin
    rst_n     = 1'b0;
    rxa_rst_n = 1'b0;
    rxb_rst_n = 1'b0;
    tx_rst_n  = 1'b0;
    checking  = 1'b0;
    #(RESET_TIME);

    // Gates open in reset
    `OPEN(dut.u_gate_rxa)
    `OPEN(dut.u_gate_rxb)
    `OPEN(dut.u_gate_solver)
    `OPEN(dut.u_gate_txa)
    `OPEN(dut.u_gate_txb)

    // Release
    rst_n     = 1'b1;
    rxa_rst_n = 1'b1;
    rxb_rst_n = 1'b1;
    tx_rst_n  = 1'b1;
    checking  = 1'b1;
  end

  // ==========================================================================
  // Line words
  // ==========================================================================

  // Each port replays its workload case from word 0. Word 0 is held while
  // the FIFO's write side is flushed, so that the first word it takes starts
  // a codeword and both directions lock at the first boundary.
  logic [31:0] line_a [LINE_WORDS];
  logic [31:0] line_b [LINE_WORDS];
  int          index_a;
  int          index_b;

  initial begin
    $readmemh("tests/cases/workload_a.line.memh", line_a);
    $readmemh("tests/cases/workload_b.line.memh", line_b);
    index_a = 0;
    index_b = 0;
  end

  always @(negedge rxa_clk) begin
    if (dut.u_rx_path_a.u_receive.u_fifo.wr_flushing === 1'b0) begin
      index_a <= (index_a + 1) % LINE_WORDS;
    end
  end

  always @(negedge rxb_clk) begin
    if (dut.u_rx_path_b.u_receive.u_fifo.wr_flushing === 1'b0) begin
      index_b <= (index_b + 1) % LINE_WORDS;
    end
  end

  assign rxa_data = line_a[index_a];
  assign rxb_data = line_b[index_b];

  // ==========================================================================
  // Unknown values
  // ==========================================================================

  int    core_cycles;
  int    samples;
  int    unknown_samples;
  int    internal_signals;
  string reported [$];

  // First unknown per signal
  function automatic void expect_known(input string name, input logic unknown);
    samples = samples + 1;
    if (unknown) begin
      unknown_samples = unknown_samples + 1;
      foreach (reported[i]) begin
        if (reported[i] == name) begin
          return;
        end
      end
      reported.push_back(name);
      $display("xcheck: %s is unknown at %0.3f ns, core cycle %0d after release",
               name, $realtime, core_cycles);
    end
  endfunction

  // A gate still closed at the end of reset leaves its region unreset
  int closed_gates;

  function automatic void expect_open(input string name, input logic enable);
    if (enable !== 1'b1) begin
      closed_gates = closed_gates + 1;
      $display("xcheck: %s is not open at the end of reset (enable %b)", name, enable);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Block outputs
  // --------------------------------------------------------------------------

  // Status and scan pins
  always @(negedge core_clk) begin
    if (checking) begin
      `KNOWN(status_lock_a)
      `KNOWN(status_lock_b)
      `KNOWN(status_uncorrect_a)
      `KNOWN(status_uncorrect_b)
      `KNOWN(status_config_error)
      `KNOWN(scan_out)
    end
  end

  // Line outputs
  always @(negedge tx_clk) begin
    if (checking) begin
      `KNOWN(txa_data)
      `KNOWN(txb_data)
    end
  end

  // --------------------------------------------------------------------------
  // Control registers and handshakes
  // --------------------------------------------------------------------------

  task automatic check_internal();
    // Resets and clock gates
    `KNOWN(dut.core_rst_n)
    `KNOWN(dut.rxa_domain_rst_n)
    `KNOWN(dut.rxb_domain_rst_n)
    `KNOWN(dut.tx_domain_rst_n)
    `REGION_GATE(dut.u_gate_rxa)
    `REGION_GATE(dut.u_gate_rxb)
    `REGION_GATE(dut.u_gate_solver)
    `REGION_GATE(dut.u_gate_txa)
    `REGION_GATE(dut.u_gate_txb)
    `KNOWN(dut.rxa_active)
    `KNOWN(dut.rxb_active)
    `KNOWN(dut.solver_active)
    `KNOWN(dut.txa_active)
    `KNOWN(dut.txb_active)
    `KNOWN(dut.cycle)

    // Unit handshakes at the top
    `KNOWN(dut.locked_a)
    `KNOWN(dut.locked_b)
    `KNOWN(dut.lock_loss_pulse_a)
    `KNOWN(dut.lock_loss_pulse_b)
    `KNOWN(dut.syn_valid_a)
    `KNOWN(dut.syn_ready_a)
    `KNOWN(dut.syn_valid_b)
    `KNOWN(dut.syn_ready_b)
    `KNOWN(dut.res_valid_a)
    `KNOWN(dut.res_ready_a)
    `KNOWN(dut.res_valid_b)
    `KNOWN(dut.res_ready_b)
    `KNOWN(dut.block_valid_a)
    `KNOWN(dut.block_ready_a)
    `KNOWN(dut.block_valid_b)
    `KNOWN(dut.block_ready_b)
    `KNOWN(dut.east_valid)
    `KNOWN(dut.east_ready)
    `KNOWN(dut.west_valid)
    `KNOWN(dut.west_ready)
    `KNOWN(dut.oam_valid_a)
    `KNOWN(dut.oam_abort_a)
    `KNOWN(dut.oam_valid_b)
    `KNOWN(dut.oam_abort_b)
    `KNOWN(dut.corrected_pulse_a)
    `KNOWN(dut.corrected_pulse_b)
    `KNOWN(dut.uncorrect_pulse_a)
    `KNOWN(dut.uncorrect_pulse_b)
    `KNOWN(dut.overflow_pulse_a)
    `KNOWN(dut.overflow_pulse_b)
    `KNOWN(dut.replay_valid_a)
    `KNOWN(dut.replay_ready_a)
    `KNOWN(dut.replay_valid_b)
    `KNOWN(dut.replay_ready_b)
    `KNOWN(dut.msg_valid)
    `KNOWN(dut.msg_ready)
    `KNOWN(dut.idle_inserted_pulse_a)
    `KNOWN(dut.idle_deleted_pulse_a)
    `KNOWN(dut.underrun_pulse_a)
    `KNOWN(dut.replay_accepted_pulse_a)
    `KNOWN(dut.replay_refused_pulse_a)
    `KNOWN(dut.replay_ignored_pulse_a)
    `KNOWN(dut.outstanding_a)
    `KNOWN(dut.idle_inserted_pulse_b)
    `KNOWN(dut.idle_deleted_pulse_b)
    `KNOWN(dut.underrun_pulse_b)
    `KNOWN(dut.replay_accepted_pulse_b)
    `KNOWN(dut.replay_refused_pulse_b)
    `KNOWN(dut.replay_ignored_pulse_b)
    `KNOWN(dut.outstanding_b)

    // Register fields
    `KNOWN(dut.force_open)
    `KNOWN(dut.loss_count)
    `KNOWN(dut.forward_delay)
    `KNOWN(dut.delete_margin)

    // Receive paths
    `RECEIVE_PATH(dut.u_rx_path_a)
    `RECEIVE_PATH(dut.u_rx_path_b)

    // Solver
    `KNOWN(dut.u_solver.phase)
    `KNOWN(dut.u_solver.awake)
    `KNOWN(dut.u_solver.load)
    `KNOWN(dut.u_solver.finishing)
    `KNOWN(dut.u_solver.discrepancy_state.busy)
    `KNOWN(dut.u_solver.discrepancy_state.iterating)
    `KNOWN(dut.u_solver.discrepancy_state.last_iteration)
    `KNOWN(dut.u_solver.discrepancy_state.evaluating)
    `KNOWN(dut.u_solver.discrepancy_state.low_term)
    `KNOWN(dut.u_solver.discrepancy_state.last_step)
    `KNOWN(dut.u_solver.update_state.busy)
    `KNOWN(dut.u_solver.update_state.iterating)
    `KNOWN(dut.u_solver.update_state.last_iteration)
    `KNOWN(dut.u_solver.update_state.evaluating)
    `KNOWN(dut.u_solver.update_state.low_term)
    `KNOWN(dut.u_solver.update_state.last_step)

    // Block streams
    `CROSSING(dut.u_cross_east)
    `CROSSING(dut.u_cross_west)

    // Transmit paths
    `TRANSMIT_PATH(dut.u_tx_path_a)
    `TRANSMIT_PATH(dut.u_tx_path_b)

    // Configuration and message channel
    `KNOWN(dut.u_config.replay_seq_a)
    `KNOWN(dut.u_config.replay_seq_b)
    `KNOWN(dut.u_config.msg_char)
    `KNOWN(dut.u_config.response_index)
    `PARSER(dut.u_config.u_parser_a)
    `PARSER(dut.u_config.u_parser_b)
  endtask

  int sweep_start;

  // One sweep per core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      sweep_start = samples;
      check_internal();
      internal_signals = samples - sweep_start;
      core_cycles      = core_cycles + 1;
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  // A window in which nothing locked or nothing was sent proves little, so
  // the run also has to show traffic.
  bit lock_seen_a;
  bit lock_seen_b;
  int blocks_east;
  int blocks_west;
  int words_a;
  int words_b;

  // Locks and forwarded blocks
  always @(negedge core_clk) begin
    if (checking) begin
      lock_seen_a = lock_seen_a | (status_lock_a === 1'b1);
      lock_seen_b = lock_seen_b | (status_lock_b === 1'b1);
      blocks_east = blocks_east + int'(dut.east_valid === 1'b1 && dut.east_ready === 1'b1);
      blocks_west = blocks_west + int'(dut.west_valid === 1'b1 && dut.west_ready === 1'b1);
    end
  end

  // Words sent
  always @(negedge tx_clk) begin
    if (checking) begin
      words_a = words_a + int'(txa_data !== '0);
      words_b = words_b + int'(txb_data !== '0);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit passed;

  initial begin
    #(RESET_TIME + RUN_TIME);
    $display("xcheck: 8 outputs and %0d internal signals over %0d core cycles, %0d samples, %0d unknown",
             internal_signals, core_cycles, samples, unknown_samples);
    $display("xcheck: lock A %0d, lock B %0d, blocks east %0d, west %0d, words on A %0d, on B %0d",
             lock_seen_a, lock_seen_b, blocks_east, blocks_west, words_a, words_b);
    passed = 1'b1;
    if (closed_gates != 0) begin
      $display("xcheck: FAIL, %0d regional gates were closed at the end of reset", closed_gates);
      passed = 1'b0;
    end
    if (unknown_samples != 0) begin
      $display("xcheck: FAIL, %0d signals held an unknown value", reported.size());
      passed = 1'b0;
    end
    if (!lock_seen_a || !lock_seen_b || blocks_east == 0 || blocks_west == 0 || words_a == 0 || words_b == 0) begin
      $display("xcheck: FAIL, the window did not carry traffic in both directions");
      passed = 1'b0;
    end
    if (!passed) begin
      $fatal(1, "xcheck failed");
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
