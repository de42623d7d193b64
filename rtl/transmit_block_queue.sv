// ============================================================================
// transmit_block_queue.sv: forwarded blocks with due and late flags
// ============================================================================

module transmit_block_queue (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        gate_open,
  input  logic        rst_n,

  // Block stream
  input  logic        block_valid,
  output logic        block_room,
  output logic        block_ready,
  input  logic [64:0] block_data,
  input  logic [11:0] block_stamp,
  input  logic [5:0]  block_index,

  // Timing
  input  logic [11:0] cycle,
  input  logic [11:0] forward_delay,
  input  logic [7:0]  delete_margin,

  // Head of the queue
  input  logic        pop,
  output logic        arriving,
  output logic        head_valid,
  output logic [64:0] head_data,
  output logic        head_due,
  output logic        head_past_hold,
  output logic        head_late,
  output logic        head_idle,
  output logic        head_error,
  output logic        head_start,
  output logic        head_terminate,
  output logic        head_trailing_idle,
  output logic [5:0]  head_index,
  output logic        head_followed,
  output logic        head_backed
);

  localparam logic [64:0] IDLE_BLOCK  = {56'd0, 8'h1E, 1'b1};
  localparam logic [64:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 1'b1};
  localparam logic [11:0] HOLD_CYCLES = 12'd32;

  // Block 0 of a codeword reaches the queue up to 459 cycles after its
  // stamp, and a packet can need a block up to four cycles before it is due.
  // A start block is therefore due no earlier than 466 cycles after its
  // stamp while FORWARD_DELAY lies in its range. Below the range the
  // register is taken as written.
  localparam logic [11:0] DELAY_LOWEST = 12'd459;
  localparam logic [11:0] START_FLOOR  = 12'd466;

  // ==========================================================================
  // Time limits of a block
  // ==========================================================================

  // A block is not yet due while the cycle lies in [stamp, due_at) and not
  // yet late while it lies in [stamp, late_at), both taken modulo 4096. The
  // wrap bits mark an interval that crosses zero, and never marks a lateness
  // limit of 4096 cycles or more.
  typedef struct packed {
    logic [11:0] stamp;
    logic [11:0] due_at;
    logic        due_wrap;
    logic [11:0] late_at;
    logic        late_wrap;
    logic        late_never;
  } limits_t;

  typedef struct packed {
    logic        valid;
    logic [64:0] data;
    logic [5:0]  index;
    limits_t     limits;
    logic        idle;
    logic        error;
    logic        start;
    logic        terminate;
    logic        trailing_idle;
  } entry_t;

  // Carry-select sum of two 12-bit values, carry out in bit 12
  function automatic logic [12:0] add_split(input logic [11:0] a, input logic [11:0] b);
    logic [6:0] low;
    logic [6:0] high;
    logic [6:0] high_carry;
    low        = {1'b0, a[5:0]} + {1'b0, b[5:0]};
    high       = {1'b0, a[11:6]} + {1'b0, b[11:6]};
    high_carry = {1'b0, a[11:6]} + {1'b0, b[11:6]} + 7'd1;
    return {low[6] ? high_carry : high, low[5:0]};
  endfunction

  // Comparison in two halves, which keeps the flags shallow
  function automatic logic at_least(input logic [11:0] a, input logic [11:0] b);
    return a[11:6] > b[11:6] || (a[11:6] == b[11:6] && a[5:0] >= b[5:0]);
  endfunction

  // Flags for the cycle in which the time counter reads now. The end of the
  // hold is the due test made with the counter HOLD_CYCLES back, which is
  // exact because a block reaches the queue hundreds of cycles after its
  // stamp.
  function automatic logic [2:0] timing_flags(input limits_t limits, input logic [11:0] now,
                                              input logic [11:0] now_hold);
    logic after_stamp;
    logic before_due;
    logic before_late;
    logic hold_after_stamp;
    logic hold_before_due;
    logic early;
    logic holding;
    logic timely;
    after_stamp      = at_least(now, limits.stamp);
    before_due       = !at_least(now, limits.due_at);
    before_late      = !at_least(now, limits.late_at);
    hold_after_stamp = at_least(now_hold, limits.stamp);
    hold_before_due  = !at_least(now_hold, limits.due_at);
    early            = limits.due_wrap ? (after_stamp || before_due) : (after_stamp && before_due);
    holding          = limits.due_wrap ? (hold_after_stamp || hold_before_due) : (hold_after_stamp && hold_before_due);
    timely           = limits.late_never || (limits.late_wrap ? (after_stamp || before_late) : (after_stamp && before_late));
    return {!early, !holding, !timely};
  endfunction

  // Flags are registered, so they are worked out for the next cycle. These
  // follow their inputs through reset, because a block taken in the first
  // cycle after reset already needs them. They run on the free clock, so
  // that time and the register fields keep moving while the gate is shut.
  logic [11:0] soon;
  logic [11:0] soon_hold;
  logic [12:0] late_offset;
  logic [11:0] start_delay;
  logic [6:0]  late_low;

  assign late_low = {1'b0, forward_delay[5:0]} + {1'b0, delete_margin[5:0]} + 7'd1;

  always_ff @(posedge free_clk) begin
    soon        <= cycle + 12'd2;
    soon_hold   <= cycle + 12'd2 - HOLD_CYCLES;
    start_delay <= forward_delay >= DELAY_LOWEST && forward_delay < START_FLOOR ? START_FLOOR : forward_delay;
    late_offset <= late_low[6] ? {{1'b0, forward_delay[11:6]} + {5'd0, delete_margin[7:6]} + 7'd1, late_low[5:0]}
                               : {{1'b0, forward_delay[11:6]} + {5'd0, delete_margin[7:6]}, late_low[5:0]};
  end

  // ==========================================================================
  // Arrival stage
  // ==========================================================================

  // A block spends one cycle here while its limits settle, so that every
  // entry behind it carries exact flags.
  logic        staged_valid;
  logic [64:0] staged_data;
  logic [5:0]  staged_index;
  limits_t     staged_limits;
  logic [7:0]  staged_type;
  logic [12:0] due_sum;
  logic [12:0] start_due_sum;
  logic        start_in;
  logic [12:0] late_sum;
  entry_t      arrival;
  logic [2:0]  arrival_flags;

  assign due_sum       = add_split(block_stamp, forward_delay);
  assign start_due_sum = add_split(block_stamp, start_delay);
  assign start_in      = block_data[0] && (block_data[8:1] == 8'h78 || block_data[8:1] == 8'h33);
  assign late_sum    = add_split(block_stamp, late_offset[11:0]);
  assign staged_type = staged_data[8:1];

  always_comb begin
    arrival.valid         = staged_valid;
    arrival.data          = staged_data;
    arrival.index         = staged_index;
    arrival.limits        = staged_limits;
    arrival.idle          = staged_data == IDLE_BLOCK;
    arrival.error         = staged_data == ERROR_BLOCK;
    arrival.start         = staged_data[0] && (staged_type == 8'h78 || staged_type == 8'h33);
    arrival.terminate     = staged_data[0] && (staged_type == 8'h87 || staged_type == 8'h99 ||
                                               staged_type == 8'hAA || staged_type == 8'hB4 ||
                                               staged_type == 8'hCC || staged_type == 8'hD2 ||
                                               staged_type == 8'hE1 || staged_type == 8'hFF);
    arrival.trailing_idle = staged_data[0] && (staged_type == 8'h87 || staged_type == 8'h99 ||
                                               staged_type == 8'hAA || staged_type == 8'hB4);
  end

  // ==========================================================================
  // Head and second entry
  // ==========================================================================

  entry_t     head;
  entry_t     second;
  entry_t     next_head;
  entry_t     next_second;
  logic       staged_moves;
  logic [2:0] head_flags;
  logic [2:0] head_kept_flags;
  logic [2:0] second_kept_flags;
  logic [2:0] next_head_flags;

  // Flags of every candidate are worked out before pop selects among them
  assign head_kept_flags   = timing_flags(head.limits, soon, soon_hold);
  assign second_kept_flags = timing_flags(second.limits, soon, soon_hold);
  assign arrival_flags     = timing_flags(staged_limits, soon, soon_hold);

  always_comb begin
    next_head       = '0;
    next_second     = '0;
    next_head_flags = '0;
    staged_moves    = 1'b0;
    if (head.valid && !pop) begin
      next_head       = head;
      next_head_flags = head_kept_flags;
      if (second.valid) begin
        next_second  = second;
      end else begin
        next_second  = arrival;
        staged_moves = staged_valid;
      end
    end else if (second.valid) begin
      next_head       = second;
      next_head_flags = second_kept_flags;
      next_second     = arrival;
      staged_moves    = staged_valid;
    end else begin
      next_head       = arrival;
      next_head_flags = arrival_flags;
      staged_moves    = staged_valid;
    end
  end

  // The head's time flags run on the free clock. On an edge that the gate
  // holds back the entries stay, and their flags follow the time alone.
  always_ff @(posedge free_clk) begin
    head_flags <= gate_open ? next_head_flags : head_kept_flags;
  end

  // Nothing is taken while the unit is held in reset. Room falls only with
  // a block taken, and the handshake itself waits for an edge that the gate
  // passes.
  assign block_room  = rst_n && !(staged_valid && head.valid && second.valid);
  assign block_ready = block_room && gate_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid  <= 1'b0;
      staged_data   <= '0;
      staged_index  <= '0;
      staged_limits <= '0;
      head          <= '0;
      second        <= '0;
    end else begin
      if (block_valid && block_ready) begin
        staged_valid             <= 1'b1;
        staged_data              <= block_data;
        staged_index             <= block_index;
        staged_limits.stamp      <= block_stamp;
        staged_limits.due_at     <= start_in ? start_due_sum[11:0] : due_sum[11:0];
        staged_limits.due_wrap   <= start_in ? start_due_sum[12] : due_sum[12];
        staged_limits.late_at    <= late_sum[11:0];
        staged_limits.late_wrap  <= late_sum[12];
        staged_limits.late_never <= late_offset[12];
      end else if (staged_moves) begin
        staged_valid             <= 1'b0;
      end
      head   <= next_head;
      second <= next_second;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign arriving           = staged_valid;
  assign head_valid         = head.valid;
  assign head_data          = head.data;
  assign head_due           = head_flags[2];
  assign head_past_hold     = head_flags[1];
  assign head_late          = head_flags[0];
  assign head_idle          = head.idle;
  assign head_error         = head.error;
  assign head_start         = head.start;
  assign head_terminate     = head.terminate;
  assign head_trailing_idle = head.trailing_idle;
  assign head_index         = head.index;

  // Blocks behind the head: the second entry, the arrival stage and the
  // block that the crossing offers, in that order
  assign head_followed      = second.valid || staged_valid;
  assign head_backed        = (second.valid && (staged_valid || block_valid)) || (staged_valid && block_valid);

endmodule
