// ============================================================================
// transmit_unit.sv: codeword assembly, encoding and line output for one port
// ============================================================================

module transmit_unit (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        gate_open,
  input  logic        rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [31:0] tx_data,

  // Block stream
  input  logic        block_valid,
  output logic        block_room,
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
  output logic        replay_room,
  output logic        replay_ready,
  input  logic [4:0]  replay_seq,
  input  logic        msg_valid,
  output logic        msg_room,
  output logic        msg_ready,
  input  logic [4:0]  msg_char,

  // Retransmit buffer
  output logic        commit_new,
  input  logic [4:0]  newest_seq,
  output logic [4:0]  lookup_distance,
  input  logic        lookup_hit,
  input  logic [4:0]  lookup_slot,
  output logic        store_valid,
  output logic        store_first,
  output logic [19:0] store_data,
  output logic        fetch_start,
  output logic [4:0]  fetch_slot,
  input  logic        fetch_valid,
  input  logic [19:0] fetch_data,
  output logic        fetch_take,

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

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] LAST_MESSAGE_PAIR = 8'd162;
  localparam logic [7:0] COMMIT_PAIR       = 8'd176;
  localparam logic [7:0] LOOKAHEAD_PAIR    = 8'd178;
  localparam logic [7:0] LAST_PAIR         = 8'd179;
  localparam logic [5:0] BLOCKS            = 6'd50;

  // Steps stop while the FIFO, the gearbox and the pair stage hold this many
  // fours of bits (192 bits, six words). The line ran dry in simulation at
  // 38 and never at 40, and the extra word covers a synchronizer that
  // resolves one cycle late.
  localparam logic [6:0] PACE_LIMIT = 7'd48;

  // ==========================================================================
  // Gate enable and outputs to the free clock
  // ==========================================================================

  // Every register behind the gate changes only on an edge that the gate
  // passes, and gate_open shows in each cycle whether the coming edge
  // passes. The gate opens for every edge on which pacing allows a step and
  // for every offer from another region, which arrives only while the unit
  // can take it.
  logic pace_next;

  assign active = pace_next | block_valid | replay_valid | msg_valid;

  // A pulse register holds its value until the next edge that the gate
  // passes, so it is shown for the one cycle after the edge that set it.
  logic passed;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      passed <= 1'b0;
    end else begin
      passed <= gate_open;
    end
  end

  logic idle_inserted;
  logic idle_deleted;
  logic underrun;
  logic replay_accepted;
  logic replay_refused;
  logic replay_ignored;
  logic request_free;
  logic oam_wanted;
  logic load_oam;

  assign idle_inserted_pulse   = idle_inserted && passed;
  assign idle_deleted_pulse    = idle_deleted && passed;
  assign underrun_pulse        = underrun && passed;
  assign replay_accepted_pulse = replay_accepted && passed;
  assign replay_refused_pulse  = replay_refused && passed;
  assign replay_ignored_pulse  = replay_ignored && passed;
  assign replay_room           = request_free;
  assign replay_ready          = request_free && gate_open;
  assign msg_room              = oam_wanted;
  assign msg_ready             = load_oam && gate_open;

  // ==========================================================================
  // Block queue and position rules
  // ==========================================================================

  logic        queue_pop;
  logic        arriving;
  logic        head_valid;
  logic [64:0] head_data;
  logic        head_due;
  logic        head_past_hold;
  logic        head_late;
  logic        head_idle;
  logic        head_error;
  logic        head_start;
  logic        head_terminate;
  logic        head_trailing_idle;
  logic [5:0]  head_index;
  logic        head_followed;
  logic        head_backed;

  transmit_block_queue u_queue (
    .clk                (clk),
    .free_clk           (free_clk),
    .gate_open          (gate_open),
    .rst_n              (rst_n),
    .block_valid        (block_valid),
    .block_room         (block_room),
    .block_ready        (block_ready),
    .block_data         (block_data),
    .block_stamp        (block_stamp),
    .block_index        (block_index),
    .cycle              (cycle),
    .forward_delay      (forward_delay),
    .delete_margin      (delete_margin),
    .pop                (queue_pop),
    .arriving           (arriving),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_due           (head_due),
    .head_past_hold     (head_past_hold),
    .head_late          (head_late),
    .head_idle          (head_idle),
    .head_error         (head_error),
    .head_start         (head_start),
    .head_terminate     (head_terminate),
    .head_trailing_idle (head_trailing_idle),
    .head_index         (head_index),
    .head_followed      (head_followed),
    .head_backed        (head_backed)
  );

  logic        block_wanted;
  logic        block_chosen;
  logic        block_taken;
  logic [5:0]  decided;
  logic        next_valid;
  logic [64:0] next_block;

  transmit_block_select u_select (
    .clk                 (clk),
    .rst_n               (rst_n),
    .wanted              (block_wanted),
    .chosen              (block_chosen),
    .take                (block_taken),
    .position            (decided),
    .arriving            (arriving),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_due            (head_due),
    .head_past_hold      (head_past_hold),
    .head_late           (head_late),
    .head_idle           (head_idle),
    .head_error          (head_error),
    .head_start          (head_start),
    .head_terminate      (head_terminate),
    .head_trailing_idle  (head_trailing_idle),
    .head_index          (head_index),
    .head_followed       (head_followed),
    .head_backed         (head_backed),
    .pop                 (queue_pop),
    .next_valid          (next_valid),
    .next_block          (next_block),
    .idle_inserted_pulse (idle_inserted),
    .idle_deleted_pulse  (idle_deleted),
    .underrun_pulse      (underrun)
  );

  // ==========================================================================
  // Replay requests
  // ==========================================================================

  logic       commit;
  logic       replay_waiting;
  logic [4:0] replay_slot;

  transmit_replay_control u_replay (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .replay_valid          (replay_valid),
    .replay_ready          (request_free),
    .replay_seq            (replay_seq),
    .newest_seq            (newest_seq),
    .lookup_distance       (lookup_distance),
    .lookup_hit            (lookup_hit),
    .lookup_slot           (lookup_slot),
    .commit                (commit),
    .serve                 (fetch_start),
    .waiting               (replay_waiting),
    .waiting_slot          (replay_slot),
    .idle_deleted          (idle_deleted),
    .replay_accepted_pulse (replay_accepted),
    .replay_refused_pulse  (replay_refused),
    .replay_ignored_pulse  (replay_ignored),
    .outstanding           (outstanding)
  );

  // ==========================================================================
  // Codeword sequence
  // ==========================================================================

  // The unit starts at reset with new codeword SEQ 0 already committed.
  logic [7:0] pair_index;
  logic       replaying;
  logic       next_committed;
  logic       next_replay;
  logic       assembling;
  logic       step;
  logic       message_phase;
  logic       last_step;

  assign message_phase = !replaying && pair_index <= LAST_MESSAGE_PAIR;
  assign last_step     = step && pair_index == LAST_PAIR;
  assign commit        = step && pair_index == COMMIT_PAIR;
  assign fetch_start   = commit && replay_waiting;
  assign fetch_slot    = replay_slot;
  assign commit_new    = commit && !replay_waiting;
  assign fetch_take    = step && replaying;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_index     <= '0;
      replaying      <= 1'b0;
      next_committed <= 1'b0;
      next_replay    <= 1'b0;
      assembling     <= 1'b1;
    end else begin
      if (last_step) begin
        pair_index     <= '0;
        replaying      <= next_replay;
        next_committed <= 1'b0;
        assembling     <= !next_replay;
      end else if (step) begin
        pair_index     <= pair_index + 8'd1;
      end
      if (commit) begin
        next_committed <= 1'b1;
        next_replay    <= replay_waiting;
      end
      if (load_oam) begin
        assembling     <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Message assembly
  // ==========================================================================

  // Blocks start at bit 65j, which is always a multiple of five bits into a
  // pair, so the fill is kept in fives and a block lands at one of four
  // offsets. A block is chosen one step before it is needed.
  logic [79:0] message_bits;
  logic [4:0]  message_fill;
  logic        message_step;
  logic [4:0]  fill_after;
  logic        room;
  logic [79:0] remaining;
  logic [79:0] inserted;
  logic [9:0]  oam;

  assign message_step = step && message_phase;
  assign fill_after   = message_step ? message_fill - 5'd4 : message_fill;
  assign room         = message_step ? message_fill <= 5'd7 : message_fill <= 5'd3;
  assign block_taken  = next_valid && room;
  assign oam_wanted   = assembling && decided == BLOCKS && !next_valid;
  assign load_oam     = oam_wanted && room;
  assign oam          = {msg_valid ? msg_char : 5'd0, newest_seq};
  assign remaining    = message_step ? {20'd0, message_bits[79:20]} : message_bits;

  assign block_wanted = decided != BLOCKS && message_fill <= 5'd11 &&
                        (assembling || (next_committed && !next_replay && pair_index >= LOOKAHEAD_PAIR));

  // A step takes twenty bits, four fives, so the offset of a new block
  // does not depend on the step.
  always_comb begin
    inserted = '0;
    if (block_taken) begin
      inserted = 80'(next_block) << (5 * message_fill[1:0]);
    end else if (load_oam) begin
      inserted = 80'(oam) << (5 * message_fill[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_bits <= '0;
      message_fill <= '0;
      decided      <= '0;
    end else begin
      message_bits <= remaining | inserted;
      if (block_taken) begin
        message_fill <= fill_after + 5'd13;
      end else if (load_oam) begin
        message_fill <= fill_after + 5'd2;
      end else begin
        message_fill <= fill_after;
      end
      if (load_oam) begin
        decided <= '0;
      end else if (block_chosen) begin
        decided <= decided + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Pacing
  // ==========================================================================

  logic       pair_valid;
  logic [3:0] gear_fill;
  logic [3:0] wr_level;
  logic       wr_flushing;
  logic       word_valid;
  logic       source_ready;
  logic       pace_ok;
  logic [3:0] level;
  logic [6:0] ahead;
  logic       word_pushed;

  // Pacing, the line model and the FIFO's write side run on the free clock.
  // The gearbox gives up its word only on an edge that the gate passes.
  assign word_pushed = word_valid && gate_open;

  // While the FIFO is flushed its level means nothing, so a model of the
  // line at 45 words per 128 core cycles paces the unit instead.
  logic [6:0] line_phase;
  logic [7:0] line_phase_next;
  logic [3:0] modeled_level;
  logic       line_tick;

  assign line_phase_next = {1'b0, line_phase} + 8'd45;
  assign line_tick       = line_phase_next[7];

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      line_phase    <= '0;
      modeled_level <= '0;
    end else begin
      line_phase <= line_phase_next[6:0];
      if (!wr_flushing) begin
        modeled_level <= wr_level;
      end else if (word_pushed && !(line_tick && modeled_level != 4'd0)) begin
        modeled_level <= modeled_level + 4'd1;
      end else if (!word_pushed && line_tick && modeled_level != 4'd0) begin
        modeled_level <= modeled_level - 4'd1;
      end
    end
  end

  // After a core reset the first step waits for the FIFO flush to end, so
  // that codeword 0 starts the line. A later transmit reset stops nothing.
  logic started;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (!wr_flushing) begin
      started <= 1'b1;
    end
  end

  // The permission to step is registered. It counts the pair that steps
  // in this cycle but not the words read meanwhile, so it errs towards
  // waiting.
  assign level        = wr_flushing ? modeled_level : wr_level;
  assign ahead        = {level, 3'b000} + 7'(gear_fill) + (pair_valid ? 7'd5 : 7'd0);
  assign pace_next    = step ? ahead < PACE_LIMIT - 7'd5 : ahead < PACE_LIMIT;
  assign source_ready = replaying ? fetch_valid : (!message_phase || message_fill >= 5'd4);
  assign step         = started && pace_ok && source_ready;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      pace_ok <= 1'b0;
    end else begin
      pace_ok <= pace_next;
    end
  end

  // ==========================================================================
  // Pair stage, encoder and scrambler
  // ==========================================================================

  logic [19:0] pair_data;
  logic        pair_first;
  logic        pair_parity;
  logic        pair_replay;
  logic [19:0] code;
  logic [19:0] scrambled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_data   <= '0;
      pair_first  <= 1'b0;
      pair_parity <= 1'b0;
      pair_replay <= 1'b0;
    end else begin
      pair_valid  <= step;
      pair_data   <= replaying ? fetch_data : message_bits[19:0];
      pair_first  <= pair_index == 8'd0;
      pair_parity <= !replaying && pair_index > LAST_MESSAGE_PAIR;
      pair_replay <= replaying;
    end
  end

  // A replayed pair passes the encoder unchanged and leaves its remainder alone
  transmit_encoder u_encoder (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (pair_valid && !pair_replay),
    .parity  (pair_parity),
    .message (pair_data),
    .code    (code)
  );

  assign store_valid = pair_valid && !pair_replay;
  assign store_first = pair_first;
  assign store_data  = code;

  transmit_scrambler u_scrambler (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid    (pair_valid),
    .first    (pair_first),
    .data_in  (code),
    .data_out (scrambled)
  );

  // ==========================================================================
  // Gearbox and FIFO into tx_clk
  // ==========================================================================

  logic [31:0] word_data;
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_flushing;
  logic        read_pop;

  transmit_gearbox u_gearbox (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (pair_valid),
    .data_in    (scrambled),
    .word_valid (word_valid),
    .word_data  (word_data),
    .fill       (gear_fill)
  );

  // Pacing keeps the FIFO below full, and a flushed FIFO takes every word,
  // so wr_ready is never low when a word is offered.
  async_fifo #(
    .WIDTH                (32),
    .DISCARD_WHEN_FLUSHED (1'b1)
  ) u_fifo (
    .wr_clk      (free_clk),
    .store_clk   (clk),
    .wr_rst_n    (rst_n),
    .wr_valid    (word_pushed),
    .wr_data     (word_data),
    .wr_ready    (),
    .wr_level    (wr_level),
    .wr_flushing (wr_flushing),
    .rd_clk      (tx_clk),
    .rd_rst_n    (tx_rst_n),
    .rd_valid    (read_valid),
    .rd_data     (read_data),
    .rd_pop      (read_pop),
    .rd_flushing (read_flushing)
  );

  // ==========================================================================
  // Line output in tx_clk
  // ==========================================================================

  // After a flush the first word is held for two cycles while more words
  // cross. It arrives before the writer has built its lead, and popping it
  // at once would leave a gap behind it.
  logic primed;
  logic waited;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n || read_flushing) begin
      primed <= 1'b0;
      waited <= 1'b0;
    end else if (read_valid && !primed) begin
      primed <= waited;
      waited <= 1'b1;
    end
  end

  assign read_pop = read_valid && primed;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_data <= '0;
    end else if (read_pop) begin
      tx_data <= read_data;
    end else begin
      tx_data <= '0;
    end
  end

endmodule
