// ============================================================================
// receive_unit.sv: PMA word crossing, gearbox, frame lock and descrambler
// ============================================================================

module receive_unit (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,

  input  logic        free_clk,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        verdict_valid,
  input  logic        verdict_good,
  input  logic        write_kept,
  input  logic [3:0]  loss_count,
  input  logic [11:0] cycle,

  output logic        pair_valid,
  output logic [19:0] pair_data,
  output logic        pair_first,
  output logic        pair_last,
  output logic [11:0] pair_stamp,
  output logic        pair_forward,
  output logic        pair_abort,
  output logic        locked,
  output logic        lock_loss_pulse,
  output logic        active
);

  localparam int         BUFFER_BITS    = 52;
  localparam int         PLACED_BITS    = 72;
  localparam int         SCRAMBLER_BITS = 58;
  localparam logic [7:0] LAST_PAIR      = 8'd179;
  localparam logic [4:0] GAP_EXPIRED    = 5'd16;

  localparam logic [1:0] HUNT   = 2'b00;
  localparam logic [1:0] CHECK  = 2'b01;
  localparam logic [1:0] LOCKED = 2'b10;

  // --------------------------------------------------------------------------
  // Input register and FIFO
  // --------------------------------------------------------------------------

  logic [31:0] input_word;
  logic        input_valid;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_flushing;
  logic        rd_pop;

  always_ff @(posedge rx_clk) begin
    input_word <= rx_data;
    if (!rx_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= 1'b1;
    end
  end

  // The write side drops a word when the FIFO is flushed or full, since the
  // PMA cannot wait.
  async_fifo #(
    .WIDTH (32)
  ) u_fifo (
    .wr_clk      (rx_clk),
    .store_clk   (rx_clk),
    .wr_rst_n    (rx_rst_n),
    .wr_valid    (input_valid),
    .wr_data     (input_word),
    .wr_ready    (),
    .wr_level    (),
    .wr_flushing (),
    .rd_clk      (free_clk),
    .rd_rst_n    (rst_n),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_pop      (rd_pop),
    .rd_flushing (rd_flushing)
  );

  // The FIFO's read side runs on the free clock, and a pop must land on an
  // edge that the gated gearbox also sees. A word is offered only after
  // rd_valid has been high for a cycle, because that cycle's active opens
  // the gate one edge later.
  logic word_seen;
  logic word_available;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      word_seen <= 1'b0;
    end else begin
      word_seen <= rd_valid;
    end
  end

  assign word_available = rd_valid & word_seen;

  // --------------------------------------------------------------------------
  // Loss of the word stream
  // --------------------------------------------------------------------------

  logic [4:0] gap;
  logic       flush_seen;
  logic       flush_event;
  logic       timeout;
  logic       drop;

  assign flush_event = rd_flushing & ~flush_seen;
  assign timeout     = (gap == GAP_EXPIRED - 5'd1) & ~word_available;
  assign drop        = flush_event | timeout;

  // Cycles since the last word, held at GAP_EXPIRED once the stream is lost
  always_ff @(posedge clk) begin
    if (!rst_n || flush_event) begin
      gap <= GAP_EXPIRED;
    end else if (word_available) begin
      gap <= 5'd0;
    end else if (gap != GAP_EXPIRED) begin
      gap <= gap + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 1'b1;
    end else begin
      flush_seen <= rd_flushing;
    end
  end

  // The first word after a timeout is dropped, because the input register held
  // it through the clock stop and it ends the lost stream. A flush discards it
  // anyway, and the free clock lets the mark see a flush while the gate is shut.
  logic leftover;

  always_ff @(posedge free_clk) begin
    if (!rst_n || rd_flushing) begin
      leftover <= 1'b0;
    end else if (timeout) begin
      leftover <= 1'b1;
    end else if (rd_pop) begin
      leftover <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  // The popped word is held for a cycle, which keeps the FIFO's read
  // multiplexer out of the gearbox's path.
  logic [31:0] held_word;
  logic        held_valid;
  logic        take_word;

  assign rd_pop = word_available & (~held_valid | take_word);

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      held_valid <= 1'b0;
    end else if (rd_pop && !leftover) begin
      held_valid <= 1'b1;
    end else if (take_word) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pop) begin
      held_word <= rd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict bookkeeping
  // --------------------------------------------------------------------------

  // Verdicts of codewords handed off before assembly last restarted are
  // stale and only counted off.
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic [3:0] stale;
  logic       handoff;
  logic       verdict_stale;
  logic       verdict_used;
  logic       resync_pending;
  logic       resync_slip;
  logic       resync_now;
  logic       new_epoch;

  assign handoff          = pair_valid & pair_last & write_kept;
  assign verdict_stale    = verdict_valid & (stale != 4'd0);
  assign verdict_used     = verdict_valid & (stale == 4'd0) & ~resync_pending;
  assign outstanding_next = outstanding + {3'd0, handoff} - {3'd0, verdict_valid};
  assign new_epoch        = resync_now | drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      stale       <= 4'd0;
    end else begin
      outstanding <= outstanding_next;
      if (new_epoch) begin
        stale <= outstanding_next;
      end else if (verdict_stale) begin
        stale <= stale - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame lock
  // --------------------------------------------------------------------------

  logic [1:0] state;
  logic [3:0] failures;
  logic       loss_reached;
  logic       verdict_failed;
  logic       lose_by_verdicts;
  logic       slip_request;

  assign loss_reached     = ({1'b0, failures} + 5'd1) >= {1'b0, loss_count};
  assign verdict_failed   = verdict_used & ~verdict_good;
  assign lose_by_verdicts = (state == LOCKED) & verdict_failed & loss_reached;
  assign slip_request     = verdict_failed & (state != LOCKED);

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      state <= HUNT;
    end else if (verdict_used) begin
      case (state)
        HUNT: begin
          if (verdict_good) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (verdict_good) begin
            state <= LOCKED;
          end else begin
            state <= HUNT;
          end
        end
        default: begin
          if (lose_by_verdicts) begin
            state <= HUNT;
          end
        end
      endcase
    end
  end

  // Consecutive failing verdicts while locked
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      failures <= 4'd0;
    end else if (verdict_used) begin
      if (verdict_good || state != LOCKED || loss_reached) begin
        failures <= 4'd0;
      end else begin
        failures <= failures + 4'd1;
      end
    end
  end

  // A failing verdict in HUNT or CHECK restarts assembly one bit later. Loss
  // of lock restarts it at the same boundary.
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      resync_pending <= 1'b0;
    end else if (slip_request || lose_by_verdicts) begin
      resync_pending <= 1'b1;
    end else if (resync_now) begin
      resync_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slip_request || lose_by_verdicts) begin
      resync_slip <= slip_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_loss_pulse <= 1'b0;
    end else begin
      lock_loss_pulse <= (state == LOCKED) & (drop | lose_by_verdicts);
    end
  end

  assign locked = state[1];

  // --------------------------------------------------------------------------
  // Gearbox, 32 to 20 bits
  // --------------------------------------------------------------------------

  logic [BUFFER_BITS-1:0] buffer_bits;
  logic [5:0]             buffer_level;
  logic                   pair_ready;
  logic                   bit_slip;
  logic                   room;
  logic [5:0]             spent;
  logic [PLACED_BITS-1:0] placed_word;
  logic [PLACED_BITS-1:0] combined_bits;
  logic [BUFFER_BITS-1:0] merged_bits;

  // A slip drops the earliest bit in place of a pair, so the boundary moves
  // one bit later in the stream.
  assign pair_ready = (buffer_level >= 6'd20) & ~resync_pending;
  assign resync_now = resync_pending & (buffer_level != 6'd0);
  assign bit_slip   = resync_now & resync_slip;

  always_comb begin
    if (pair_ready) begin
      spent = 6'd20;
      room  = buffer_level < 6'd40;
    end else if (bit_slip) begin
      spent = 6'd1;
      room  = buffer_level < 6'd21;
    end else begin
      spent = 6'd0;
      room  = buffer_level < 6'd20;
    end
  end

  assign take_word = held_valid & room;

  // The word is placed above the bits held and the result is then shifted
  // down, which keeps the level arithmetic off the shifter's select lines.
  assign placed_word = {{(PLACED_BITS - 32){1'b0}}, held_word} << buffer_level;

  always_comb begin
    for (int j = 0; j < PLACED_BITS; j++) begin
      if (take_word && j >= buffer_level) begin
        combined_bits[j] = placed_word[j];
      end else if (j < BUFFER_BITS) begin
        combined_bits[j] = buffer_bits[j];
      end else begin
        combined_bits[j] = 1'b0;
      end
    end
  end

  always_comb begin
    if (pair_ready) begin
      merged_bits = combined_bits[20 +: BUFFER_BITS];
    end else if (bit_slip) begin
      merged_bits = combined_bits[1 +: BUFFER_BITS];
    end else begin
      merged_bits = combined_bits[BUFFER_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    buffer_bits <= merged_bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      buffer_level <= 6'd0;
    end else if (take_word) begin
      buffer_level <= buffer_level - spent + 6'd32;
    end else begin
      buffer_level <= buffer_level - spent;
    end
  end

  // --------------------------------------------------------------------------
  // Codeword assembly and descrambler
  // --------------------------------------------------------------------------

  logic [7:0]                pair_index;
  logic                      first_pair;
  logic                      last_pair;
  logic                      emitting;
  logic                      in_progress;
  logic                      abort_now;
  logic [SCRAMBLER_BITS-1:0] window;
  logic [SCRAMBLER_BITS-1:0] window_now;
  logic [SCRAMBLER_BITS-1:0] window_next;

  assign first_pair  = pair_index == 8'd0;
  assign last_pair   = pair_index == LAST_PAIR;
  assign in_progress = emitting & ~first_pair;
  assign abort_now   = (drop | resync_now) & in_progress;

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      pair_index <= 8'd0;
    end else if (pair_ready) begin
      if (last_pair) begin
        pair_index <= 8'd0;
      end else begin
        pair_index <= pair_index + 8'd1;
      end
    end
  end

  // After an abort the rest of that codeword is counted but not sent.
  always_ff @(posedge clk) begin
    if (!rst_n || abort_now) begin
      emitting <= 1'b0;
    end else if (pair_ready && first_pair) begin
      emitting <= 1'b1;
    end
  end

  // Scrambler bits s[n] to s[n+57] for the pair that starts at bit n. The
  // sequence restarts at all ones with every codeword.
  assign window_now = first_pair ? {SCRAMBLER_BITS{1'b1}} : window;

  always_comb begin
    window_next[37:0] = window_now[57:20];
    for (int k = 0; k < 20; k++) begin
      window_next[38 + k] = window_now[19 + k] ^ window_now[k];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      window <= window_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pair stream
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_abort <= 1'b0;
    end else begin
      pair_valid <= pair_ready & ~drop & (first_pair | emitting);
      pair_abort <= abort_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_first   <= 1'b0;
      pair_last    <= 1'b0;
      pair_forward <= 1'b0;
    end else if (pair_ready) begin
      pair_first <= first_pair;
      pair_last  <= last_pair;
      if (last_pair) begin
        pair_forward <= state == LOCKED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      pair_data <= buffer_bits[19:0] ^ window_now[19:0];
      if (first_pair) begin
        pair_stamp <= cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gate enable
  // --------------------------------------------------------------------------

  // The gap counter runs from each word until 16 cycles after the last one,
  // which covers every pair, restart and flush that a word leads to. Other
  // changes follow a change on the edge before, and the registered enable
  // keeps the gate open for that edge. rd_valid comes a cycle before a word
  // may be taken.
  assign active = rd_valid | (gap != GAP_EXPIRED);

endmodule
