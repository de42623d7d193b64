// ============================================================================
// unit_binds.sv: gate checks bound into the gates, memories and buffers
// ============================================================================

bind clock_gate clock_gate_check u_gate_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

bind sram_256x64 memory_gate_check u_gate_check (
  .clk         (clk),
  .test_enable (test_enable),
  .select      (select),
  .write       (write),
  .address     (address),
  .write_data  (write_data),
  .read_data   (read_data),
  .memory_clk  (memory_clk)
);

bind codeword_buffer codeword_take_check u_take_check (
  .clk              (clk),
  .issued_valid     (issued_valid),
  .issued_bank      (issued_bank),
  .write_request    (write_request),
  .write_bank       (write_bank),
  .read_issue       (read_issue),
  .pending_slot     (pending_slot),
  .memory_read_data (memory_read_data)
);

bind retransmit_buffer replay_take_check u_take_check (
  .clk              (clk),
  .read_returning   (read_returning),
  .returning_memory (returning_memory),
  .write_pending    (write_pending),
  .write_target     (write_target),
  .read_issue       (read_issue),
  .read_place       (read_place),
  .read_data        (read_data)
);
