// ============================================================================
// codeword_buffer.sv: eight codeword slots in two memories
// ============================================================================

module codeword_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pair stream from the receive unit
  input  logic        pair_valid,
  input  logic [19:0] pair_data,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic [11:0] pair_stamp,
  input  logic        pair_forward,
  input  logic        pair_abort,

  // Slot of the codeword being written
  output logic [2:0]  write_slot,
  output logic        write_kept,
  output logic        overflow_pulse,

  // Slot state for the correction unit
  output logic [7:0]  slot_full,
  output logic [7:0]  slot_forward,
  output logic [95:0] slot_stamp,
  input  logic        free_valid,
  input  logic [2:0]  free_slot,

  // Word reads for the correction unit
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [2:0]  read_slot,
  input  logic [5:0]  read_word,
  output logic        read_data_valid,
  output logic [59:0] read_data,

  output logic        active
);

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  logic [2:0] allocate_slot;
  logic       writing;
  logic       pair_taken;
  logic       slot_open;

  assign slot_open  = !slot_full[allocate_slot];
  assign pair_taken = pair_valid && (pair_first ? slot_open : writing && !pair_abort);

  // Current codeword
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing        <= 1'b0;
      write_slot     <= 3'd0;
      write_kept     <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      overflow_pulse <= pair_valid && pair_first && !slot_open;
      if (pair_valid && pair_first) begin
        writing    <= slot_open;
        write_slot <= allocate_slot;
        write_kept <= slot_open;
      end else if (pair_abort) begin
        writing    <= 1'b0;
        write_kept <= 1'b0;
      end else if (pair_valid && pair_last) begin
        writing <= 1'b0;
      end
    end
  end

  // A slot is committed at its last pair, so an aborted codeword leaves the
  // ring pointer where it was and its slot is taken by the next codeword.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= 3'd0;
      slot_full     <= 8'd0;
      slot_forward  <= 8'd0;
    end else begin
      if (free_valid) begin
        slot_full[free_slot] <= 1'b0;
      end
      if (pair_taken && pair_last) begin
        slot_full[write_slot]    <= 1'b1;
        slot_forward[write_slot] <= pair_forward;
        allocate_slot            <= allocate_slot + 3'd1;
      end
    end
  end

  // Pair clock
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Arrival stamp, written while the slot is still free
  // Each slot is decoded on its own, because Yosys writes a variable part-select
  // on the left as a 96-bit select of a 12-bit value, which Verilator misreads
  // when the mutant check simulates that output.
  always_ff @(posedge pair_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (pair_valid && pair_first && slot_open && allocate_slot == 3'(slot)) begin
        slot_stamp[12*slot +: 12] <= pair_stamp;
      end
    end
  end

  // ==========================================================================
  // Word packing
  // ==========================================================================

  logic [1:0]  pair_count;
  logic [1:0]  pair_position;
  logic [5:0]  word_count;
  logic [39:0] pair_hold;
  logic        write_request;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [59:0] write_word;

  assign pair_position = pair_first ? 2'd0 : pair_count;

  // Pair and word counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count    <= 2'd0;
      word_count    <= 6'd0;
      write_request <= 1'b0;
    end else begin
      write_request <= pair_taken && pair_position == 2'd2;
      if (pair_taken && pair_first) begin
        pair_count <= 2'd1;
        word_count <= 6'd0;
      end else if (pair_taken && pair_position == 2'd2) begin
        pair_count <= 2'd0;
        word_count <= word_count + 6'd1;
      end else if (pair_taken) begin
        pair_count <= pair_count + 2'd1;
      end
    end
  end

  // Word assembly
  always_ff @(posedge pair_clk) begin
    if (pair_taken && pair_position == 2'd0) begin
      pair_hold[19:0] <= pair_data;
    end
    if (pair_taken && pair_position == 2'd1) begin
      pair_hold[39:20] <= pair_data;
    end
    if (pair_taken && pair_position == 2'd2) begin
      write_word    <= {pair_data, pair_hold};
      write_bank    <= write_slot[0];
      write_address <= {write_slot[2:1], word_count};
    end
  end

  // ==========================================================================
  // Memory arbitration
  // ==========================================================================

  // A write always wins its memory. A read that meets a write waits one cycle
  // in the staging register, and writes are at least three cycles apart.
  logic        staged_valid;
  logic [2:0]  staged_slot;
  logic [5:0]  staged_word;
  logic        pending_valid;
  logic [2:0]  pending_slot;
  logic [5:0]  pending_word;
  logic        read_blocked;
  logic        read_issue;
  logic        issued_valid;
  logic        issued_bank;
  logic [63:0] memory_read_data [2];

  assign read_ready    = !staged_valid;
  assign pending_valid = staged_valid || read_valid;
  assign pending_slot  = staged_valid ? staged_slot : read_slot;
  assign pending_word  = staged_valid ? staged_word : read_word;
  assign read_blocked  = write_request && write_bank == pending_slot[0];
  assign read_issue    = pending_valid && !read_blocked;

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid    <= 1'b0;
      issued_valid    <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      staged_valid    <= pending_valid && read_blocked;
      issued_valid    <= read_issue;
      read_data_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!staged_valid) begin
      staged_slot <= read_slot;
      staged_word <= read_word;
    end
    if (read_issue) begin
      issued_bank <= pending_slot[0];
    end
    if (issued_valid) begin
      read_data <= memory_read_data[issued_bank][59:0];
    end
  end

  // Memories
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write   = write_request && write_bank == bank[0];
    assign bank_read    = read_issue && pending_slot[0] == bank[0];
    assign bank_address = bank_write ? write_address : {pending_slot[2:1], pending_word};

    sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .select      (bank_write || bank_read),
      .write       (bank_write),
      .address     (bank_address),
      .write_data  ({4'd0, write_word}),
      .read_data   (memory_read_data[bank])
    );
  end

  // ==========================================================================
  // Clock gate request
  // ==========================================================================

  assign active = pair_valid || pair_abort || write_request || overflow_pulse
                || read_valid || staged_valid || issued_valid || read_data_valid
                || free_valid;

endmodule
