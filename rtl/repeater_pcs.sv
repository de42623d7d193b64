// ============================================================================
// repeater_pcs.sv: two-port 10GBASE-T1 repeater PCS datapath
// ============================================================================

module repeater_pcs (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        rxa_clk,
  input  logic        rxa_rst_n,
  input  logic [31:0] rxa_data,

  input  logic        rxb_clk,
  input  logic        rxb_rst_n,
  input  logic [31:0] rxb_data,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [31:0] txa_data,
  output logic [31:0] txb_data,

  output logic        status_lock_a,
  output logic        status_lock_b,
  output logic        status_uncorrect_a,
  output logic        status_uncorrect_b,
  output logic        status_config_error,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Clock roots and resets
  // ==========================================================================

  logic core_root;
  logic rxa_root;
  logic rxb_root;
  logic tx_root;

  clock_mux u_core_mux (.clk_func(core_clk), .clk_test(scan_clk), .select(test_mode), .clk_out(core_root));
  clock_mux u_rxa_mux  (.clk_func(rxa_clk),  .clk_test(scan_clk), .select(test_mode), .clk_out(rxa_root));
  clock_mux u_rxb_mux  (.clk_func(rxb_clk),  .clk_test(scan_clk), .select(test_mode), .clk_out(rxb_root));
  clock_mux u_tx_mux   (.clk_func(tx_clk),   .clk_test(scan_clk), .select(test_mode), .clk_out(tx_root));

  logic core_rst_n;
  logic rxa_domain_rst_n;
  logic rxb_domain_rst_n;
  logic tx_domain_rst_n;

  reset_sync u_core_reset (.clk(core_root), .rst_async_n(rst_n),     .test_mode(test_mode), .rst_sync_n(core_rst_n));
  reset_sync u_rxa_reset  (.clk(rxa_root),  .rst_async_n(rxa_rst_n), .test_mode(test_mode), .rst_sync_n(rxa_domain_rst_n));
  reset_sync u_rxb_reset  (.clk(rxb_root),  .rst_async_n(rxb_rst_n), .test_mode(test_mode), .rst_sync_n(rxb_domain_rst_n));
  reset_sync u_tx_reset   (.clk(tx_root),   .rst_async_n(tx_rst_n),  .test_mode(test_mode), .rst_sync_n(tx_domain_rst_n));

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  logic [4:0] force_open;

  logic rxa_active;
  logic rxb_active;
  logic solver_active;
  logic txa_active;
  logic txb_active;

  logic rxa_gclk;
  logic rxb_gclk;
  logic solver_gclk;
  logic txa_gclk;
  logic txb_gclk;
  logic txa_enabled;
  logic txb_enabled;

  region_gate u_gate_rxa (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .active     (rxa_active),
    .force_open (force_open[0]),
    .scan_en    (scan_en),
    .gated_clk  (rxa_gclk),
    .enabled    ()
  );

  region_gate u_gate_rxb (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .active     (rxb_active),
    .force_open (force_open[1]),
    .scan_en    (scan_en),
    .gated_clk  (rxb_gclk),
    .enabled    ()
  );

  region_gate u_gate_solver (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .active     (solver_active),
    .force_open (force_open[2]),
    .scan_en    (scan_en),
    .gated_clk  (solver_gclk),
    .enabled    ()
  );

  region_gate u_gate_txa (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .active     (txa_active),
    .force_open (force_open[3]),
    .scan_en    (scan_en),
    .gated_clk  (txa_gclk),
    .enabled    (txa_enabled)
  );

  region_gate u_gate_txb (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .active     (txb_active),
    .force_open (force_open[4]),
    .scan_en    (scan_en),
    .gated_clk  (txb_gclk),
    .enabled    (txb_enabled)
  );

  // ==========================================================================
  // Arrival stamp clock
  // ==========================================================================

  logic [11:0] cycle;

  cycle_counter u_cycle (
    .clk   (core_root),
    .rst_n (core_rst_n),
    .cycle (cycle)
  );

  // ==========================================================================
  // Register fields
  // ==========================================================================

  logic [3:0]  loss_count;
  logic [11:0] forward_delay;
  logic [7:0]  delete_margin;

  // ==========================================================================
  // Receive paths
  // ==========================================================================

  // Direction A
  logic        locked_a;
  logic        lock_loss_pulse_a;
  logic        syn_valid_a;
  logic        syn_ready_a;
  logic [339:0] syn_data_a;
  logic [2:0]  syn_slot_a;
  logic        res_valid_a;
  logic        res_ready_a;
  logic [2:0]  res_slot_a;
  logic [179:0] res_lambda_a;
  logic [169:0] res_omega_a;
  logic [5:0]  res_degree_a;
  logic        res_overflow_a;
  logic        block_valid_a;
  logic        block_ready_a;
  logic [64:0] block_data_a;
  logic [11:0] block_stamp_a;
  logic [5:0]  block_index_a;
  logic        oam_valid_a;
  logic [9:0]  oam_data_a;
  logic        oam_abort_a;
  logic [1:0]  corrected_pulse_a;
  logic        uncorrect_pulse_a;
  logic        overflow_pulse_a;

  // Direction B
  logic        locked_b;
  logic        lock_loss_pulse_b;
  logic        syn_valid_b;
  logic        syn_ready_b;
  logic [339:0] syn_data_b;
  logic [2:0]  syn_slot_b;
  logic        res_valid_b;
  logic        res_ready_b;
  logic [2:0]  res_slot_b;
  logic [179:0] res_lambda_b;
  logic [169:0] res_omega_b;
  logic [5:0]  res_degree_b;
  logic        res_overflow_b;
  logic        block_valid_b;
  logic        block_ready_b;
  logic [64:0] block_data_b;
  logic [11:0] block_stamp_b;
  logic [5:0]  block_index_b;
  logic        oam_valid_b;
  logic [9:0]  oam_data_b;
  logic        oam_abort_b;
  logic [1:0]  corrected_pulse_b;
  logic        uncorrect_pulse_b;
  logic        overflow_pulse_b;

  receive_path u_rx_path_a (
    .core_clk          (core_root),
    .clk               (rxa_gclk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_clk            (rxa_root),
    .rx_rst_n          (rxa_domain_rst_n),
    .rx_data           (rxa_data),
    .loss_count        (loss_count),
    .cycle             (cycle),
    .locked            (locked_a),
    .lock_loss_pulse   (lock_loss_pulse_a),
    .syn_valid         (syn_valid_a),
    .syn_ready         (syn_ready_a),
    .syn_data          (syn_data_a),
    .syn_slot          (syn_slot_a),
    .res_valid         (res_valid_a),
    .res_ready         (res_ready_a),
    .res_slot          (res_slot_a),
    .res_lambda        (res_lambda_a),
    .res_omega         (res_omega_a),
    .res_degree        (res_degree_a),
    .res_overflow      (res_overflow_a),
    .block_valid       (block_valid_a),
    .block_ready       (block_ready_a),
    .block_data        (block_data_a),
    .block_stamp       (block_stamp_a),
    .block_index       (block_index_a),
    .oam_valid         (oam_valid_a),
    .oam_data          (oam_data_a),
    .oam_abort         (oam_abort_a),
    .corrected_pulse   (corrected_pulse_a),
    .uncorrect_pulse   (uncorrect_pulse_a),
    .overflow_pulse    (overflow_pulse_a),
    .active            (rxa_active)
  );

  receive_path u_rx_path_b (
    .core_clk          (core_root),
    .clk               (rxb_gclk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_clk            (rxb_root),
    .rx_rst_n          (rxb_domain_rst_n),
    .rx_data           (rxb_data),
    .loss_count        (loss_count),
    .cycle             (cycle),
    .locked            (locked_b),
    .lock_loss_pulse   (lock_loss_pulse_b),
    .syn_valid         (syn_valid_b),
    .syn_ready         (syn_ready_b),
    .syn_data          (syn_data_b),
    .syn_slot          (syn_slot_b),
    .res_valid         (res_valid_b),
    .res_ready         (res_ready_b),
    .res_slot          (res_slot_b),
    .res_lambda        (res_lambda_b),
    .res_omega         (res_omega_b),
    .res_degree        (res_degree_b),
    .res_overflow      (res_overflow_b),
    .block_valid       (block_valid_b),
    .block_ready       (block_ready_b),
    .block_data        (block_data_b),
    .block_stamp       (block_stamp_b),
    .block_index       (block_index_b),
    .oam_valid         (oam_valid_b),
    .oam_data          (oam_data_b),
    .oam_abort         (oam_abort_b),
    .corrected_pulse   (corrected_pulse_b),
    .uncorrect_pulse   (uncorrect_pulse_b),
    .overflow_pulse    (overflow_pulse_b),
    .active            (rxb_active)
  );

  // ==========================================================================
  // Shared solver
  // ==========================================================================

  key_solver u_solver (
    .clk            (solver_gclk),
    .rst_n          (core_rst_n),
    .syn_valid_a    (syn_valid_a),
    .syn_ready_a    (syn_ready_a),
    .syn_data_a     (syn_data_a),
    .syn_slot_a     (syn_slot_a),
    .syn_valid_b    (syn_valid_b),
    .syn_ready_b    (syn_ready_b),
    .syn_data_b     (syn_data_b),
    .syn_slot_b     (syn_slot_b),
    .res_valid_a    (res_valid_a),
    .res_ready_a    (res_ready_a),
    .res_slot_a     (res_slot_a),
    .res_lambda_a   (res_lambda_a),
    .res_omega_a    (res_omega_a),
    .res_degree_a   (res_degree_a),
    .res_overflow_a (res_overflow_a),
    .res_valid_b    (res_valid_b),
    .res_ready_b    (res_ready_b),
    .res_slot_b     (res_slot_b),
    .res_lambda_b   (res_lambda_b),
    .res_omega_b    (res_omega_b),
    .res_degree_b   (res_degree_b),
    .res_overflow_b (res_overflow_b),
    .active         (solver_active)
  );

  // ==========================================================================
  // Block streams across the die
  // ==========================================================================

  // Direction A runs west to east into transmit B, direction B the other way.
  logic        east_valid;
  logic        east_coming;
  logic        east_ready;
  logic [82:0] east_payload;
  logic        west_valid;
  logic        west_coming;
  logic        west_ready;
  logic [82:0] west_payload;

  block_crossing u_cross_east (
    .clk          (core_root),
    .rst_n        (core_rst_n),
    .in_valid     (block_valid_a),
    .in_ready     (block_ready_a),
    .in_payload   ({block_index_a, block_stamp_a, block_data_a}),
    .out_valid    (east_valid),
    .out_ready    (east_ready),
    .out_payload  (east_payload),
    .out_coming   (east_coming)
  );

  block_crossing u_cross_west (
    .clk          (core_root),
    .rst_n        (core_rst_n),
    .in_valid     (block_valid_b),
    .in_ready     (block_ready_b),
    .in_payload   ({block_index_b, block_stamp_b, block_data_b}),
    .out_valid    (west_valid),
    .out_ready    (west_ready),
    .out_payload  (west_payload),
    .out_coming   (west_coming)
  );

  // ==========================================================================
  // Transmit units
  // ==========================================================================

  logic       replay_valid_a;
  logic       replay_ready_a;
  logic [4:0] replay_seq_a;
  logic       replay_valid_b;
  logic       replay_ready_b;
  logic [4:0] replay_seq_b;
  logic       msg_valid;
  logic       msg_ready;
  logic [4:0] msg_char;

  logic       idle_inserted_pulse_a;
  logic       idle_deleted_pulse_a;
  logic       underrun_pulse_a;
  logic       replay_accepted_pulse_a;
  logic       replay_refused_pulse_a;
  logic       replay_ignored_pulse_a;
  logic [2:0] outstanding_a;
  logic       idle_inserted_pulse_b;
  logic       idle_deleted_pulse_b;
  logic       underrun_pulse_b;
  logic       replay_accepted_pulse_b;
  logic       replay_refused_pulse_b;
  logic       replay_ignored_pulse_b;
  logic [2:0] outstanding_b;

  transmit_path u_tx_path_a (
    .core_clk              (core_root),
    .clk                   (txa_gclk),
    .gate_open             (txa_enabled),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .tx_clk                (tx_root),
    .tx_rst_n              (tx_domain_rst_n),
    .tx_data               (txa_data),
    .block_valid           (west_valid),
    .block_coming          (west_coming),
    .block_ready           (west_ready),
    .block_data            (west_payload[64:0]),
    .block_stamp           (west_payload[76:65]),
    .block_index           (west_payload[82:77]),
    .cycle                 (cycle),
    .forward_delay         (forward_delay),
    .delete_margin         (delete_margin),
    .replay_valid          (replay_valid_a),
    .replay_ready          (replay_ready_a),
    .replay_seq            (replay_seq_a),
    .msg_valid             (msg_valid),
    .msg_ready             (msg_ready),
    .msg_char              (msg_char),
    .idle_inserted_pulse   (idle_inserted_pulse_a),
    .idle_deleted_pulse    (idle_deleted_pulse_a),
    .underrun_pulse        (underrun_pulse_a),
    .replay_accepted_pulse (replay_accepted_pulse_a),
    .replay_refused_pulse  (replay_refused_pulse_a),
    .replay_ignored_pulse  (replay_ignored_pulse_a),
    .outstanding           (outstanding_a),
    .active                (txa_active)
  );

  // Transmit B sends no message characters.
  transmit_path u_tx_path_b (
    .core_clk              (core_root),
    .clk                   (txb_gclk),
    .gate_open             (txb_enabled),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .tx_clk                (tx_root),
    .tx_rst_n              (tx_domain_rst_n),
    .tx_data               (txb_data),
    .block_valid           (east_valid),
    .block_coming          (east_coming),
    .block_ready           (east_ready),
    .block_data            (east_payload[64:0]),
    .block_stamp           (east_payload[76:65]),
    .block_index           (east_payload[82:77]),
    .cycle                 (cycle),
    .forward_delay         (forward_delay),
    .delete_margin         (delete_margin),
    .replay_valid          (replay_valid_b),
    .replay_ready          (replay_ready_b),
    .replay_seq            (replay_seq_b),
    .msg_valid             (1'b0),
    .msg_ready             (),
    .msg_char              (5'd0),
    .idle_inserted_pulse   (idle_inserted_pulse_b),
    .idle_deleted_pulse    (idle_deleted_pulse_b),
    .underrun_pulse        (underrun_pulse_b),
    .replay_accepted_pulse (replay_accepted_pulse_b),
    .replay_refused_pulse  (replay_refused_pulse_b),
    .replay_ignored_pulse  (replay_ignored_pulse_b),
    .outstanding           (outstanding_b),
    .active                (txb_active)
  );

  // ==========================================================================
  // Configuration, counters and status
  // ==========================================================================

  oam_config u_config (
    .clk                     (core_root),
    .rst_n                   (core_rst_n),
    .locked_a                (locked_a),
    .locked_b                (locked_b),
    .lock_loss_pulse_a       (lock_loss_pulse_a),
    .lock_loss_pulse_b       (lock_loss_pulse_b),
    .oam_valid_a             (oam_valid_a),
    .oam_data_a              (oam_data_a),
    .oam_abort_a             (oam_abort_a),
    .oam_valid_b             (oam_valid_b),
    .oam_data_b              (oam_data_b),
    .oam_abort_b             (oam_abort_b),
    .corrected_pulse_a       (corrected_pulse_a),
    .corrected_pulse_b       (corrected_pulse_b),
    .uncorrect_pulse_a       (uncorrect_pulse_a),
    .uncorrect_pulse_b       (uncorrect_pulse_b),
    .overflow_pulse_a        (overflow_pulse_a),
    .overflow_pulse_b        (overflow_pulse_b),
    .idle_inserted_pulse_a   (idle_inserted_pulse_a),
    .idle_inserted_pulse_b   (idle_inserted_pulse_b),
    .idle_deleted_pulse_a    (idle_deleted_pulse_a),
    .idle_deleted_pulse_b    (idle_deleted_pulse_b),
    .underrun_pulse_a        (underrun_pulse_a),
    .underrun_pulse_b        (underrun_pulse_b),
    .replay_accepted_pulse_a (replay_accepted_pulse_a),
    .replay_accepted_pulse_b (replay_accepted_pulse_b),
    .replay_refused_pulse_a  (replay_refused_pulse_a),
    .replay_refused_pulse_b  (replay_refused_pulse_b),
    .replay_ignored_pulse_a  (replay_ignored_pulse_a),
    .replay_ignored_pulse_b  (replay_ignored_pulse_b),
    .outstanding_a           (outstanding_a),
    .outstanding_b           (outstanding_b),
    .replay_valid_a          (replay_valid_a),
    .replay_ready_a          (replay_ready_a),
    .replay_seq_a            (replay_seq_a),
    .replay_valid_b          (replay_valid_b),
    .replay_ready_b          (replay_ready_b),
    .replay_seq_b            (replay_seq_b),
    .msg_valid               (msg_valid),
    .msg_ready               (msg_ready),
    .msg_char                (msg_char),
    .force_open              (force_open),
    .loss_count              (loss_count),
    .forward_delay           (forward_delay),
    .delete_margin           (delete_margin),
    .status_lock_a           (status_lock_a),
    .status_lock_b           (status_lock_b),
    .status_uncorrect_a      (status_uncorrect_a),
    .status_uncorrect_b      (status_uncorrect_b),
    .status_config_error     (status_config_error)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement; the outputs stay low until then.
  assign scan_out = '0;

endmodule
