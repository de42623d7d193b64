// ============================================================================
// receive_path.sv: receive, syndrome, buffer and correction units
// ============================================================================

module receive_path (
  input  logic         core_clk,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [31:0]  rx_data,

  // Register fields and stamp clock
  input  logic [3:0]   loss_count,
  input  logic [11:0]  cycle,

  // Lock
  output logic         locked,
  output logic         lock_loss_pulse,

  // Solver
  output logic         syn_valid,
  input  logic         syn_ready,
  output logic [339:0] syn_data,
  output logic [2:0]   syn_slot,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [2:0]   res_slot,
  input  logic [179:0] res_lambda,
  input  logic [169:0] res_omega,
  input  logic [5:0]   res_degree,
  input  logic         res_overflow,

  // Block stream
  output logic         block_valid,
  input  logic         block_ready,
  output logic [64:0]  block_data,
  output logic [11:0]  block_stamp,
  output logic [5:0]   block_index,

  // OAM, counters and status
  output logic         oam_valid,
  output logic [9:0]   oam_data,
  output logic         oam_abort,
  output logic [1:0]   corrected_pulse,
  output logic         uncorrect_pulse,
  output logic         overflow_pulse,
  output logic         active
);

  logic        pair_valid;
  logic [19:0] pair_data;
  logic        pair_first;
  logic        pair_last;
  logic [11:0] pair_stamp;
  logic        pair_forward;
  logic        pair_abort;
  logic        verdict_valid;
  logic        verdict_good;
  logic [2:0]  write_slot;
  logic        write_kept;
  logic [7:0]  slot_full;
  logic [7:0]  slot_forward;
  logic [95:0] slot_stamp;
  logic        free_valid;
  logic [2:0]  free_slot;
  logic        read_valid;
  logic        read_ready;
  logic [2:0]  read_slot;
  logic [5:0]  read_word;
  logic        read_data_valid;
  logic [59:0] read_data;
  logic        receive_active;
  logic        syndrome_active;
  logic        buffer_active;
  logic        correction_active;

  receive_unit u_receive (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .free_clk        (core_clk),
    .clk             (clk),
    .rst_n           (rst_n),
    .verdict_valid   (verdict_valid),
    .verdict_good    (verdict_good),
    .write_kept      (write_kept),
    .loss_count      (loss_count),
    .cycle           (cycle),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_stamp      (pair_stamp),
    .pair_forward    (pair_forward),
    .pair_abort      (pair_abort),
    .locked          (locked),
    .lock_loss_pulse (lock_loss_pulse),
    .active          (receive_active)
  );

  syndrome_unit u_syndrome (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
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
    .active     (syndrome_active)
  );

  codeword_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_slot        (res_slot),
    .res_lambda      (res_lambda),
    .res_omega       (res_omega),
    .res_degree      (res_degree),
    .res_overflow    (res_overflow),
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

  assign active = receive_active | syndrome_active | buffer_active | correction_active;

endmodule
