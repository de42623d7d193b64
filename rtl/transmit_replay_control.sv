// ============================================================================
// transmit_replay_control.sv: replay requests, debt and waiting replays
// ============================================================================

module transmit_replay_control (
  input  logic       clk,
  input  logic       rst_n,

  // Requests from the message channel
  input  logic       replay_valid,
  output logic       replay_ready,
  input  logic [4:0] replay_seq,

  // Window lookup in the retransmit buffer
  input  logic [4:0] newest_seq,
  output logic [4:0] lookup_distance,
  input  logic       lookup_hit,
  input  logic [4:0] lookup_slot,

  // Frame assembler
  input  logic       commit,
  input  logic       serve,
  output logic       waiting,
  output logic [4:0] waiting_slot,
  input  logic       idle_deleted,

  // Counters and status
  output logic       replay_accepted_pulse,
  output logic       replay_refused_pulse,
  output logic       replay_ignored_pulse,
  output logic [2:0] outstanding
);

  // Five replays outstanding means a debt above 200 blocks
  localparam logic [7:0] BLOCKS_PER_REPLAY = 8'd50;
  localparam logic [7:0] DEBT_LIMIT        = 8'd200;

  // ==========================================================================
  // Request
  // ==========================================================================

  logic       held;
  logic [4:0] held_seq;
  logic       measured;
  logic [7:0] debt;
  logic       evaluate;
  logic       accept;
  logic       refuse;
  logic       ignore;

  // Two waiting replays are enough, because a request takes two received
  // codewords and one replay is served at every codeword boundary.
  logic [4:0] slots [2];
  logic [1:0] count;

  assign replay_ready = rst_n && !held;

  // The distance back from the newest codeword is measured one cycle and
  // judged the next. A commit in either cycle moves the window, so the
  // request is measured again.
  assign evaluate = measured && !commit && count != 2'd2;
  assign ignore   = evaluate && !lookup_hit;
  assign refuse   = evaluate && lookup_hit && debt > DEBT_LIMIT;
  assign accept   = evaluate && lookup_hit && debt <= DEBT_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held            <= 1'b0;
      held_seq        <= '0;
      measured        <= 1'b0;
      lookup_distance <= '0;
    end else begin
      if (replay_valid && replay_ready) begin
        held     <= 1'b1;
        held_seq <= replay_seq;
      end else if (evaluate) begin
        held     <= 1'b0;
      end
      measured        <= held && !commit && !evaluate;
      lookup_distance <= newest_seq - held_seq;
    end
  end

  // ==========================================================================
  // Waiting replays
  // ==========================================================================

  assign waiting      = count != 2'd0;
  assign waiting_slot = slots[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots[0] <= '0;
      slots[1] <= '0;
      count    <= '0;
    end else if (serve) begin
      slots[0] <= slots[1];
      count    <= count - 2'd1;
    end else if (accept) begin
      slots[count[0]] <= lookup_slot;
      count           <= count + 2'd1;
    end
  end

  // ==========================================================================
  // Debt in blocks
  // ==========================================================================

  logic repaid;

  assign repaid = idle_deleted && debt != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debt <= '0;
    end else if (accept && repaid) begin
      debt <= debt + BLOCKS_PER_REPLAY - 8'd1;
    end else if (accept) begin
      debt <= debt + BLOCKS_PER_REPLAY;
    end else if (repaid) begin
      debt <= debt - 8'd1;
    end
  end

  // Replays outstanding, the debt over 50 rounded up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= 3'(debt > 8'd0) + 3'(debt > 8'd50) + 3'(debt > 8'd100) + 3'(debt > 8'd150) + 3'(debt > 8'd200);
    end
  end

  // ==========================================================================
  // Pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_accepted_pulse <= 1'b0;
      replay_refused_pulse  <= 1'b0;
      replay_ignored_pulse  <= 1'b0;
    end else begin
      replay_accepted_pulse <= accept;
      replay_refused_pulse  <= refuse;
      replay_ignored_pulse  <= ignore;
    end
  end

endmodule
