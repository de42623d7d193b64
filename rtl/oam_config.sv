// ============================================================================
// oam_config.sv: message channels, configuration registers and counters
// ============================================================================

module oam_config #(
  parameter int FORWARD_DELAY_RESET = 476
) (
  input  logic        clk,
  input  logic        rst_n,

  // Direction A correction and lock
  input  logic        locked_a,
  input  logic        lock_loss_pulse_a,
  input  logic        oam_valid_a,
  input  logic [9:0]  oam_data_a,
  input  logic        oam_abort_a,
  input  logic [1:0]  corrected_pulse_a,
  input  logic        uncorrect_pulse_a,
  input  logic        overflow_pulse_a,

  // Direction B correction and lock
  input  logic        locked_b,
  input  logic        lock_loss_pulse_b,
  input  logic        oam_valid_b,
  input  logic [9:0]  oam_data_b,
  input  logic        oam_abort_b,
  input  logic [1:0]  corrected_pulse_b,
  input  logic        uncorrect_pulse_b,
  input  logic        overflow_pulse_b,

  // Transmit A
  output logic        replay_valid_a,
  input  logic        replay_ready_a,
  output logic [4:0]  replay_seq_a,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [4:0]  msg_char,
  input  logic        idle_inserted_pulse_a,
  input  logic        idle_deleted_pulse_a,
  input  logic        underrun_pulse_a,
  input  logic        replay_accepted_pulse_a,
  input  logic        replay_refused_pulse_a,
  input  logic        replay_ignored_pulse_a,
  input  logic [2:0]  outstanding_a,

  // Transmit B
  output logic        replay_valid_b,
  input  logic        replay_ready_b,
  output logic [4:0]  replay_seq_b,
  input  logic        idle_inserted_pulse_b,
  input  logic        idle_deleted_pulse_b,
  input  logic        underrun_pulse_b,
  input  logic        replay_accepted_pulse_b,
  input  logic        replay_refused_pulse_b,
  input  logic        replay_ignored_pulse_b,
  input  logic [2:0]  outstanding_b,

  // Register fields
  output logic [4:0]  force_open,
  output logic [3:0]  loss_count,
  output logic [11:0] forward_delay,
  output logic [7:0]  delete_margin,

  // Status pins
  output logic        status_lock_a,
  output logic        status_lock_b,
  output logic        status_uncorrect_a,
  output logic        status_uncorrect_b,
  output logic        status_config_error
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [3:0] ADDR_CONTROL        = 4'h0;
  localparam logic [3:0] ADDR_LOCK           = 4'h1;
  localparam logic [3:0] ADDR_FORWARD_DELAY  = 4'h2;
  localparam logic [3:0] ADDR_DELETE_MARGIN  = 4'h3;
  localparam logic [3:0] ADDR_STATUS         = 4'h4;
  localparam logic [3:0] ADDR_CORRECTED_A    = 4'h5;
  localparam logic [3:0] ADDR_CORRECTED_B    = 4'h6;
  localparam logic [3:0] ADDR_UNCORRECTABLE  = 4'h7;
  localparam logic [3:0] ADDR_LOCK_LOSS      = 4'h8;
  localparam logic [3:0] ADDR_REPLAYED       = 4'h9;
  localparam logic [3:0] ADDR_REPLAY_REFUSED = 4'hA;
  localparam logic [3:0] ADDR_CONFIG_ERRORS  = 4'hB;
  localparam logic [3:0] ADDR_IDLE_INSERTED  = 4'hC;
  localparam logic [3:0] ADDR_IDLE_DELETED   = 4'hD;
  localparam logic [3:0] ADDR_FAULTS         = 4'hE;
  localparam logic [3:0] ADDR_SCRATCH        = 4'hF;

  localparam logic [4:0] STATUS_START = 5'b1_0110;

  // ==========================================================================
  // Message parsers
  // ==========================================================================

  logic        replay_pulse_a;
  logic [4:0]  parsed_seq_a;
  logic        write_pulse;
  logic        read_pulse;
  logic        crc_error_pulse;
  logic        dropped_pulse_a;
  logic [3:0]  parsed_address;
  logic [31:0] parsed_data;

  oam_parser u_parser_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .locked          (locked_a),
    .oam_valid       (oam_valid_a),
    .oam_data        (oam_data_a),
    .oam_abort       (oam_abort_a),
    .replay_pulse    (replay_pulse_a),
    .replay_seq      (parsed_seq_a),
    .write_pulse     (write_pulse),
    .read_pulse      (read_pulse),
    .crc_error_pulse (crc_error_pulse),
    .dropped_pulse   (dropped_pulse_a),
    .address         (parsed_address),
    .data            (parsed_data)
  );

  // Configuration packets from port B are parsed and then ignored
  logic        replay_pulse_b;
  logic [4:0]  parsed_seq_b;
  logic        dropped_pulse_b;

  oam_parser u_parser_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .locked          (locked_b),
    .oam_valid       (oam_valid_b),
    .oam_data        (oam_data_b),
    .oam_abort       (oam_abort_b),
    .replay_pulse    (replay_pulse_b),
    .replay_seq      (parsed_seq_b),
    .write_pulse     (),
    .read_pulse      (),
    .crc_error_pulse (),
    .dropped_pulse   (dropped_pulse_b),
    .address         (),
    .data            ()
  );

  assign status_config_error = crc_error_pulse;

  // ==========================================================================
  // Replay requests
  // ==========================================================================

  // A request that finds the previous one for its port still waiting is
  // dropped and counted as a dropped message, like a read behind a response.
  logic replay_drop_a;
  logic replay_drop_b;

  assign replay_drop_a = replay_pulse_a && replay_valid_a && !replay_ready_a;
  assign replay_drop_b = replay_pulse_b && replay_valid_b && !replay_ready_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_a <= 1'b0;
      replay_seq_a   <= '0;
    end else if (replay_pulse_a && !replay_drop_a) begin
      replay_valid_a <= 1'b1;
      replay_seq_a   <= parsed_seq_a;
    end else if (replay_ready_a) begin
      replay_valid_a <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_b <= 1'b0;
      replay_seq_b   <= '0;
    end else if (replay_pulse_b && !replay_drop_b) begin
      replay_valid_b <= 1'b1;
      replay_seq_b   <= parsed_seq_b;
    end else if (replay_ready_b) begin
      replay_valid_b <= 1'b0;
    end
  end

  // ==========================================================================
  // Status pins
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_lock_a      <= 1'b0;
      status_lock_b      <= 1'b0;
      status_uncorrect_a <= 1'b0;
      status_uncorrect_b <= 1'b0;
    end else begin
      status_lock_a      <= locked_a;
      status_lock_b      <= locked_b;
      status_uncorrect_a <= uncorrect_pulse_a;
      status_uncorrect_b <= uncorrect_pulse_b;
    end
  end

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_open    <= '0;
      loss_count    <= 4'd4;
      forward_delay <= 12'(FORWARD_DELAY_RESET);
      delete_margin <= 8'd6;
      scratch       <= '0;
    end else if (write_pulse) begin
      case (parsed_address)
        ADDR_CONTROL:       force_open    <= parsed_data[4:0];
        ADDR_LOCK:          loss_count    <= parsed_data[3:0];
        ADDR_FORWARD_DELAY: forward_delay <= parsed_data[11:0];
        ADDR_DELETE_MARGIN: delete_margin <= parsed_data[7:0];
        ADDR_SCRATCH:       scratch       <= parsed_data;
        default:            ;
      endcase
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic clear_corrected_a;
  logic clear_corrected_b;
  logic clear_uncorrectable;
  logic clear_lock_loss;
  logic clear_replayed;
  logic clear_replay_refused;
  logic clear_config_errors;
  logic clear_idle_inserted;
  logic clear_idle_deleted;
  logic clear_faults;

  assign clear_corrected_a    = write_pulse && (parsed_address == ADDR_CORRECTED_A);
  assign clear_corrected_b    = write_pulse && (parsed_address == ADDR_CORRECTED_B);
  assign clear_uncorrectable  = write_pulse && (parsed_address == ADDR_UNCORRECTABLE);
  assign clear_lock_loss      = write_pulse && (parsed_address == ADDR_LOCK_LOSS);
  assign clear_replayed       = write_pulse && (parsed_address == ADDR_REPLAYED);
  assign clear_replay_refused = write_pulse && (parsed_address == ADDR_REPLAY_REFUSED);
  assign clear_config_errors  = write_pulse && (parsed_address == ADDR_CONFIG_ERRORS);
  assign clear_idle_inserted  = write_pulse && (parsed_address == ADDR_IDLE_INSERTED);
  assign clear_idle_deleted   = write_pulse && (parsed_address == ADDR_IDLE_DELETED);
  assign clear_faults         = write_pulse && (parsed_address == ADDR_FAULTS);

  // Dropped messages, at most one per port in a cycle
  logic       response_free;
  logic       read_drop;
  logic       dropped_a;
  logic       dropped_b;
  logic [1:0] dropped_step;

  assign read_drop    = read_pulse && !response_free;
  assign dropped_a    = dropped_pulse_a || read_drop || replay_drop_a;
  assign dropped_b    = dropped_pulse_b || replay_drop_b;
  assign dropped_step = {1'b0, dropped_a} + {1'b0, dropped_b};

  logic [31:0] corrected_a;
  logic [31:0] corrected_b;
  logic [15:0] uncorrectable_a;
  logic [15:0] uncorrectable_b;
  logic [15:0] lock_losses_a;
  logic [15:0] lock_losses_b;
  logic [15:0] replayed_a;
  logic [15:0] replayed_b;
  logic [7:0]  refused_a;
  logic [7:0]  refused_b;
  logic [7:0]  ignored_a;
  logic [7:0]  ignored_b;
  logic [15:0] crc_errors;
  logic [15:0] dropped_messages;
  logic [15:0] idle_inserted_a;
  logic [15:0] idle_inserted_b;
  logic [15:0] idle_deleted_a;
  logic [15:0] idle_deleted_b;
  logic [7:0]  underruns_a;
  logic [7:0]  underruns_b;
  logic [7:0]  overflows_a;
  logic [7:0]  overflows_b;

  config_counter #(.WIDTH(32), .STEP_WIDTH(2)) u_corrected_a     (.clk(clk), .rst_n(rst_n), .clear(clear_corrected_a),    .step(corrected_pulse_a),       .count(corrected_a));
  config_counter #(.WIDTH(32), .STEP_WIDTH(2)) u_corrected_b     (.clk(clk), .rst_n(rst_n), .clear(clear_corrected_b),    .step(corrected_pulse_b),       .count(corrected_b));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_uncorrectable_a (.clk(clk), .rst_n(rst_n), .clear(clear_uncorrectable),  .step(uncorrect_pulse_a),       .count(uncorrectable_a));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_uncorrectable_b (.clk(clk), .rst_n(rst_n), .clear(clear_uncorrectable),  .step(uncorrect_pulse_b),       .count(uncorrectable_b));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_lock_loss_a     (.clk(clk), .rst_n(rst_n), .clear(clear_lock_loss),      .step(lock_loss_pulse_a),       .count(lock_losses_a));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_lock_loss_b     (.clk(clk), .rst_n(rst_n), .clear(clear_lock_loss),      .step(lock_loss_pulse_b),       .count(lock_losses_b));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_replayed_a      (.clk(clk), .rst_n(rst_n), .clear(clear_replayed),       .step(replay_accepted_pulse_a), .count(replayed_a));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_replayed_b      (.clk(clk), .rst_n(rst_n), .clear(clear_replayed),       .step(replay_accepted_pulse_b), .count(replayed_b));
  config_counter #(.WIDTH(8),  .STEP_WIDTH(1)) u_refused_a       (.clk(clk), .rst_n(rst_n), .clear(clear_replay_refused), .step(replay_refused_pulse_a),  .count(refused_a));
  config_counter #(.WIDTH(8),  .STEP_WIDTH(1)) u_refused_b       (.clk(clk), .rst_n(rst_n), .clear(clear_replay_refused), .step(replay_refused_pulse_b),  .count(refused_b));
  config_counter #(.WIDTH(8),  .STEP_WIDTH(1)) u_ignored_a       (.clk(clk), .rst_n(rst_n), .clear(clear_replay_refused), .step(replay_ignored_pulse_a),  .count(ignored_a));
  config_counter #(.WIDTH(8),  .STEP_WIDTH(1)) u_ignored_b       (.clk(clk), .rst_n(rst_n), .clear(clear_replay_refused), .step(replay_ignored_pulse_b),  .count(ignored_b));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_crc_errors      (.clk(clk), .rst_n(rst_n), .clear(clear_config_errors),  .step(crc_error_pulse),         .count(crc_errors));
  config_counter #(.WIDTH(16), .STEP_WIDTH(2)) u_dropped         (.clk(clk), .rst_n(rst_n), .clear(clear_config_errors),  .step(dropped_step),            .count(dropped_messages));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_idle_inserted_a (.clk(clk), .rst_n(rst_n), .clear(clear_idle_inserted),  .step(idle_inserted_pulse_a),   .count(idle_inserted_a));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_idle_inserted_b (.clk(clk), .rst_n(rst_n), .clear(clear_idle_inserted),  .step(idle_inserted_pulse_b),   .count(idle_inserted_b));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_idle_deleted_a  (.clk(clk), .rst_n(rst_n), .clear(clear_idle_deleted),   .step(idle_deleted_pulse_a),    .count(idle_deleted_a));
  config_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_idle_deleted_b  (.clk(clk), .rst_n(rst_n), .clear(clear_idle_deleted),   .step(idle_deleted_pulse_b),    .count(idle_deleted_b));
  config_counter #(.WIDTH(8),  .STEP_WIDTH(1)) u_underrun_a      (.clk(clk), .rst_n(rst_n), .clear(clear_faults),         .step(underrun_pulse_a),        .count(underruns_a));
  config_counter #(.WIDTH(8),  .STEP_WIDTH(1)) u_underrun_b      (.clk(clk), .rst_n(rst_n), .clear(clear_faults),         .step(underrun_pulse_b),        .count(underruns_b));
  config_counter #(.WIDTH(8),  .STEP_WIDTH(1)) u_overflow_a      (.clk(clk), .rst_n(rst_n), .clear(clear_faults),         .step(overflow_pulse_a),        .count(overflows_a));
  config_counter #(.WIDTH(8),  .STEP_WIDTH(1)) u_overflow_b      (.clk(clk), .rst_n(rst_n), .clear(clear_faults),         .step(overflow_pulse_b),        .count(overflows_b));

  // ==========================================================================
  // Read and status response
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (parsed_address)
      ADDR_CONTROL:        read_value = {27'd0, force_open};
      ADDR_LOCK:           read_value = {28'd0, loss_count};
      ADDR_FORWARD_DELAY:  read_value = {20'd0, forward_delay};
      ADDR_DELETE_MARGIN:  read_value = {24'd0, delete_margin};
      ADDR_STATUS:         read_value = {24'd0, outstanding_b, outstanding_a, status_lock_b, status_lock_a};
      ADDR_CORRECTED_A:    read_value = corrected_a;
      ADDR_CORRECTED_B:    read_value = corrected_b;
      ADDR_UNCORRECTABLE:  read_value = {uncorrectable_b, uncorrectable_a};
      ADDR_LOCK_LOSS:      read_value = {lock_losses_b, lock_losses_a};
      ADDR_REPLAYED:       read_value = {replayed_b, replayed_a};
      ADDR_REPLAY_REFUSED: read_value = {ignored_b, ignored_a, refused_b, refused_a};
      ADDR_CONFIG_ERRORS:  read_value = {dropped_messages, crc_errors};
      ADDR_IDLE_INSERTED:  read_value = {idle_inserted_b, idle_inserted_a};
      ADDR_IDLE_DELETED:   read_value = {idle_deleted_b, idle_deleted_a};
      ADDR_FAULTS:         read_value = {overflows_b, overflows_a, underruns_b, underruns_a};
      ADDR_SCRATCH:        read_value = scratch;
    endcase
  end

  // The response holds a snapshot of the register taken at the read, and its
  // CRC-6 is accumulated over ADDR and DATA as those nibbles leave.
  logic [35:0] response_fields;
  logic [5:0]  response_remainder;
  logic [3:0]  response_index;
  logic        response_taken;
  logic        response_load;
  logic [5:0]  stepped_remainder;
  logic [5:0]  start_remainder;

  assign response_taken = msg_valid && msg_ready;
  assign response_free  = !msg_valid || (msg_ready && (response_index == 4'd11));
  assign response_load  = read_pulse && response_free;

  crc6 u_start_crc (
    .remainder      (6'd0),
    .nibble         (STATUS_START[3:0]),
    .next_remainder (start_remainder)
  );

  crc6 u_response_crc (
    .remainder      (response_remainder),
    .nibble         (response_fields[35:32]),
    .next_remainder (stepped_remainder)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid          <= 1'b0;
      msg_char           <= '0;
      response_fields    <= '0;
      response_remainder <= '0;
      response_index     <= '0;
    end else if (response_load) begin
      msg_valid          <= 1'b1;
      msg_char           <= STATUS_START;
      response_fields    <= {parsed_address, read_value};
      response_remainder <= start_remainder;
      response_index     <= '0;
    end else if (response_taken) begin
      response_index <= response_index + 4'd1;
      if (response_index == 4'd0) begin
        msg_char <= {1'b0, response_fields[35:32]};
      end else if (response_index <= 4'd9) begin
        response_fields    <= {response_fields[31:0], 4'd0};
        response_remainder <= stepped_remainder;
        if (response_index == 4'd9) begin
          msg_char <= {3'b000, stepped_remainder[5:4]};
        end else begin
          msg_char <= {1'b0, response_fields[31:28]};
        end
      end else if (response_index == 4'd10) begin
        msg_char <= {1'b0, response_remainder[3:0]};
      end else begin
        msg_valid <= 1'b0;
      end
    end
  end

endmodule
