// ============================================================================
// oam_parser.sv: message channel parser for one received direction
// ============================================================================

module oam_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        locked,
  input  logic        oam_valid,
  input  logic [9:0]  oam_data,
  input  logic        oam_abort,

  output logic        replay_pulse,
  output logic [4:0]  replay_seq,
  output logic        write_pulse,
  output logic        read_pulse,
  output logic        crc_error_pulse,
  output logic        dropped_pulse,
  output logic [3:0]  address,
  output logic [31:0] data
);

  localparam logic [3:0] TYPE_REPLAY_LOW  = 4'h2;
  localparam logic [3:0] TYPE_REPLAY_HIGH = 4'h3;
  localparam logic [3:0] TYPE_WRITE       = 4'h4;
  localparam logic [3:0] TYPE_READ        = 4'h5;
  localparam logic [3:0] TYPE_STATUS      = 4'h6;

  logic       message_open;
  logic [3:0] message_type;
  logic [3:0] nibble_index;
  logic [5:0] remainder;
  logic       crc_high_match;

  // Character intake
  logic [4:0] character;
  logic [3:0] nibble;
  logic       abandon;
  logic       take;
  logic       start;
  logic       known_type;
  logic       nibble_taken;

  assign character    = oam_data[9:5];
  assign nibble       = character[3:0];
  assign abandon      = oam_abort | ~locked;
  assign take         = oam_valid & ~abandon;
  assign start        = take & character[4];
  assign nibble_taken = take & ~character[4] & message_open;
  assign known_type   = (nibble >= TYPE_REPLAY_LOW) && (nibble <= TYPE_STATUS);

  // Field position
  logic is_replay;
  logic is_read;
  logic is_config;
  logic at_address;
  logic at_data;
  logic at_crc_high;
  logic at_last;

  assign is_replay   = (message_type == TYPE_REPLAY_LOW) || (message_type == TYPE_REPLAY_HIGH);
  assign is_read     = message_type == TYPE_READ;
  assign is_config   = (message_type == TYPE_WRITE) || is_read;
  assign at_address  = !is_replay && (nibble_index == 4'd0);
  assign at_data     = !is_replay && !is_read && (nibble_index >= 4'd1) && (nibble_index <= 4'd8);
  assign at_crc_high = is_read ? (nibble_index == 4'd1) : (nibble_index == 4'd9);

  always_comb begin
    if (is_replay) begin
      at_last = nibble_index == 4'd0;
    end else if (is_read) begin
      at_last = nibble_index == 4'd2;
    end else begin
      at_last = nibble_index == 4'd10;
    end
  end

  // Running CRC-6
  logic [5:0] crc_input;
  logic [5:0] crc_output;

  assign crc_input = start ? 6'd0 : remainder;

  crc6 u_crc6 (
    .remainder      (crc_input),
    .nibble         (nibble),
    .next_remainder (crc_output)
  );

  // Message state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_open <= 1'b0;
    end else if (abandon) begin
      message_open <= 1'b0;
    end else if (start) begin
      message_open <= known_type;
    end else if (nibble_taken && at_last) begin
      message_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_type   <= '0;
      nibble_index   <= '0;
      remainder      <= '0;
      crc_high_match <= 1'b0;
      address        <= '0;
      data           <= '0;
    end else if (start) begin
      message_type <= nibble;
      nibble_index <= '0;
      remainder    <= crc_output;
    end else if (nibble_taken) begin
      nibble_index <= nibble_index + 4'd1;
      if (at_address) begin
        address   <= nibble;
        remainder <= crc_output;
      end
      if (at_data) begin
        data      <= {data[27:0], nibble};
        remainder <= crc_output;
      end
      if (at_crc_high) begin
        crc_high_match <= nibble == {2'b00, remainder[5:4]};
      end
    end
  end

  // Completed messages
  logic complete;
  logic crc_good;

  assign complete = nibble_taken && at_last;
  assign crc_good = crc_high_match && (nibble == remainder[3:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pulse    <= 1'b0;
      replay_seq      <= '0;
      write_pulse     <= 1'b0;
      read_pulse      <= 1'b0;
      crc_error_pulse <= 1'b0;
      dropped_pulse   <= 1'b0;
    end else begin
      replay_pulse    <= complete && is_replay;
      write_pulse     <= complete && (message_type == TYPE_WRITE) && crc_good;
      read_pulse      <= complete && is_read && crc_good;
      crc_error_pulse <= complete && is_config && !crc_good;
      dropped_pulse   <= start && message_open;
      if (complete && is_replay) begin
        replay_seq <= {message_type[0], nibble};
      end
    end
  end

endmodule
