// ============================================================================
// transmit_path.sv: transmit unit and its retransmit buffer
// ============================================================================

module transmit_path (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        gate_open,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [31:0] tx_data,

  // Block stream
  input  logic        block_valid,
  input  logic        block_coming,
  output logic        block_ready,
  input  logic [64:0] block_data,
  input  logic [11:0] block_stamp,
  input  logic [5:0]  block_index,

  // Timing and register fields
  input  logic [11:0] cycle,
  input  logic [11:0] forward_delay,
  input  logic [7:0]  delete_margin,

  // Message channel
  input  logic        replay_valid,
  output logic        replay_ready,
  input  logic [4:0]  replay_seq,
  input  logic        msg_valid,
  output logic        msg_ready,
  input  logic [4:0]  msg_char,

  // Counters and status
  output logic        idle_inserted_pulse,
  output logic        idle_deleted_pulse,
  output logic        underrun_pulse,
  output logic        replay_accepted_pulse,
  output logic        replay_refused_pulse,
  output logic        replay_ignored_pulse,
  output logic [2:0]  outstanding,
  output logic        active
);

  logic        commit_new;
  logic [4:0]  newest_seq;
  logic [4:0]  lookup_distance;
  logic        lookup_hit;
  logic [4:0]  lookup_slot;
  logic        store_valid;
  logic        store_first;
  logic [19:0] store_data;
  logic        fetch_start;
  logic [4:0]  fetch_slot;
  logic        fetch_valid;
  logic [19:0] fetch_data;
  logic        fetch_take;
  logic        block_room;
  logic        replay_room;
  logic        msg_room;
  logic        block_offered;
  logic        replay_offered;
  logic        msg_offered;

  // An offer from another region is shown to the unit only while it can
  // take it. Room falls only when the offer is taken, so a valid that has
  // been shown still holds until its transfer, and the gate stays shut
  // while a full queue keeps the crossing waiting.
  assign block_offered  = block_valid && block_room;
  assign replay_offered = replay_valid && replay_room;
  assign msg_offered    = msg_valid && msg_room;

  // The buffer shares the unit's region and moves only with the unit, so
  // the unit's active output covers both. A block that the crossing shows
  // in the next cycle opens the gate for that cycle's edge as well, so that
  // a block offered in a cycle that pacing leaves shut is still taken on
  // the edge that ends it (specification, section 14.2).
  logic unit_active;

  assign active = unit_active | block_coming;

  transmit_unit u_transmit (
    .clk                   (clk),
    .free_clk              (core_clk),
    .gate_open             (gate_open),
    .rst_n                 (rst_n),
    .tx_clk                (tx_clk),
    .tx_rst_n              (tx_rst_n),
    .tx_data               (tx_data),
    .block_valid           (block_offered),
    .block_room            (block_room),
    .block_ready           (block_ready),
    .block_data            (block_data),
    .block_stamp           (block_stamp),
    .block_index           (block_index),
    .cycle                 (cycle),
    .forward_delay         (forward_delay),
    .delete_margin         (delete_margin),
    .replay_valid          (replay_offered),
    .replay_room           (replay_room),
    .replay_ready          (replay_ready),
    .replay_seq            (replay_seq),
    .msg_valid             (msg_offered),
    .msg_room              (msg_room),
    .msg_ready             (msg_ready),
    .msg_char              (msg_char),
    .commit_new            (commit_new),
    .newest_seq            (newest_seq),
    .lookup_distance       (lookup_distance),
    .lookup_hit            (lookup_hit),
    .lookup_slot           (lookup_slot),
    .store_valid           (store_valid),
    .store_first           (store_first),
    .store_data            (store_data),
    .fetch_start           (fetch_start),
    .fetch_slot            (fetch_slot),
    .fetch_valid           (fetch_valid),
    .fetch_data            (fetch_data),
    .fetch_take            (fetch_take),
    .idle_inserted_pulse   (idle_inserted_pulse),
    .idle_deleted_pulse    (idle_deleted_pulse),
    .underrun_pulse        (underrun_pulse),
    .replay_accepted_pulse (replay_accepted_pulse),
    .replay_refused_pulse  (replay_refused_pulse),
    .replay_ignored_pulse  (replay_ignored_pulse),
    .outstanding           (outstanding),
    .active                (unit_active)
  );

  retransmit_buffer u_retransmit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .commit_new      (commit_new),
    .newest_seq      (newest_seq),
    .lookup_distance (lookup_distance),
    .lookup_hit      (lookup_hit),
    .lookup_slot     (lookup_slot),
    .store_valid     (store_valid),
    .store_first     (store_first),
    .store_data      (store_data),
    .fetch_start     (fetch_start),
    .fetch_slot      (fetch_slot),
    .fetch_valid     (fetch_valid),
    .fetch_data      (fetch_data),
    .fetch_take      (fetch_take)
  );

endmodule
