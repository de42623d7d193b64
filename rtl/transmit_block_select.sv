// ============================================================================
// transmit_block_select.sv: block position rules, idle insertion and deletion
// ============================================================================

module transmit_block_select (
  input  logic        clk,
  input  logic        rst_n,

  // Position timing from the frame assembler
  input  logic        wanted,
  output logic        chosen,
  input  logic        take,
  input  logic [5:0]  position,

  // Queue head
  input  logic        arriving,
  input  logic        head_valid,
  input  logic [64:0] head_data,
  input  logic        head_due,
  input  logic        head_past_hold,
  input  logic        head_late,
  input  logic        head_idle,
  input  logic        head_error,
  input  logic        head_start,
  input  logic        head_terminate,
  input  logic        head_trailing_idle,
  input  logic [5:0]  head_index,
  input  logic        head_followed,
  input  logic        head_backed,
  output logic        pop,

  // Block for the next position
  output logic        next_valid,
  output logic [64:0] next_block,

  // Counter pulses
  output logic        idle_inserted_pulse,
  output logic        idle_deleted_pulse,
  output logic        underrun_pulse
);

  localparam logic [64:0] IDLE_BLOCK  = {56'd0, 8'h1E, 1'b1};
  localparam logic [64:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 1'b1};
  localparam logic [5:0]  LAST_POSITION = 6'd49;

  // ==========================================================================
  // Rules at one position
  // ==========================================================================

  // Packet state and the idle characters sent since the last terminate
  logic       packet_open;
  logic       idle_enough;
  logic [1:0] deleted;

  logic busy;
  logic hold;
  logic alone;
  logic send_head;
  logic send_error;
  logic send_idle;
  logic delete_head;

  // A block still in the arrival stage is part of the queue, so the rules
  // wait for it rather than see an empty queue.
  assign busy = wanted && !next_valid && !(arriving && !head_valid);

  // A start block waits until 32 cycles past due when the received codeword
  // would end before this codeword's OAM and parity gap. The packet would
  // otherwise run a gap's length ahead of the due times, and block 0 of the
  // next received codeword arrives only a few cycles before it is due.
  assign hold = head_start && !head_past_hold && head_index > position;

  // A start block also waits for the block behind it. Late blocks reach the
  // queue only as fast as the correction unit releases them, and a packet
  // that opened on its start block alone would need the next block within
  // one position. Where the received codeword ends before this codeword's
  // OAM and parity gap, it waits for two blocks behind it: the correction
  // unit releases nothing for several cycles between block 49 and the next
  // block 0, and a packet that starts at received block 47 or 48 would
  // otherwise reach that pause with one block in hand. Where this
  // codeword's gap comes first, the gap gives block 0 its time. The last
  // position is followed by the gap as well, and a start block left alone
  // when its direction loses lock is sent there and closed by rule 1.
  assign alone = head_start && !(head_index > position ? head_backed : head_followed) &&
                 position != LAST_POSITION;

  always_comb begin
    send_head   = 1'b0;
    send_error  = 1'b0;
    send_idle   = 1'b0;
    delete_head = 1'b0;
    if (busy) begin
      if (packet_open) begin
        send_head  = head_valid;
        send_error = !head_valid;
      end else if (head_valid && head_idle && idle_enough && head_late && deleted != 2'd2) begin
        delete_head = 1'b1;
      end else if (!head_valid || !head_due || hold || alone) begin
        send_idle = 1'b1;
      end else begin
        send_head = 1'b1;
      end
    end
  end

  assign pop    = send_head || delete_head;
  assign chosen = send_head || send_error || send_idle;

  // ==========================================================================
  // State
  // ==========================================================================

  logic sent_idle;
  logic sent_error;

  assign sent_idle  = send_idle || (send_head && head_idle);
  assign sent_error = send_error || (send_head && head_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      idle_enough <= 1'b0;
      deleted     <= '0;
    end else begin
      if (sent_idle) begin
        idle_enough <= 1'b1;
      end else if (sent_error) begin
        packet_open <= 1'b0;
        idle_enough <= 1'b0;
      end else if (send_head && head_start) begin
        packet_open <= 1'b1;
        idle_enough <= 1'b0;
      end else if (send_head && head_terminate) begin
        packet_open <= 1'b0;
        idle_enough <= head_trailing_idle;
      end
      if (chosen) begin
        deleted <= '0;
      end else if (delete_head) begin
        deleted <= deleted + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Next block and pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid          <= 1'b0;
      next_block          <= '0;
      idle_inserted_pulse <= 1'b0;
      idle_deleted_pulse  <= 1'b0;
      underrun_pulse      <= 1'b0;
    end else begin
      if (chosen) begin
        next_valid <= 1'b1;
      end else if (take) begin
        next_valid <= 1'b0;
      end
      if (send_head) begin
        next_block <= head_data;
      end else if (send_error) begin
        next_block <= ERROR_BLOCK;
      end else if (send_idle) begin
        next_block <= IDLE_BLOCK;
      end
      idle_inserted_pulse <= send_idle;
      idle_deleted_pulse  <= delete_head;
      underrun_pulse      <= send_error;
    end
  end

endmodule
