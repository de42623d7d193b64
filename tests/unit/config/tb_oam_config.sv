// ============================================================================
// tb_oam_config.sv: self-checking testbench for oam_config and cycle_counter
// ============================================================================

`timescale 1ns / 1ps

module tb_oam_config;

  // ==========================================================================
  // Clock, reset and checks
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic check_value(input logic [31:0] actual, input logic [31:0] expected, input string name);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: read 0x%08h, expected 0x%08h at %0t", name, actual, expected, $time);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        locked_a = 1'b0;
  logic        locked_b = 1'b0;
  logic        lock_loss_pulse_a = 1'b0;
  logic        lock_loss_pulse_b = 1'b0;
  logic        oam_valid_a = 1'b0;
  logic        oam_valid_b = 1'b0;
  logic [9:0]  oam_data_a = '0;
  logic [9:0]  oam_data_b = '0;
  logic        oam_abort_a = 1'b0;
  logic        oam_abort_b = 1'b0;
  logic [1:0]  corrected_pulse_a = '0;
  logic [1:0]  corrected_pulse_b = '0;
  logic [2:0]  outstanding_a = '0;
  logic [2:0]  outstanding_b = '0;
  logic        replay_ready_a = 1'b1;
  logic        replay_ready_b = 1'b1;
  logic        msg_ready;
  logic [15:0] event_pulses = '0;

  logic        replay_valid_a;
  logic        replay_valid_b;
  logic [4:0]  replay_seq_a;
  logic [4:0]  replay_seq_b;
  logic        msg_valid;
  logic [4:0]  msg_char;
  logic [4:0]  force_open;
  logic [3:0]  loss_count;
  logic [11:0] forward_delay;
  logic [7:0]  delete_margin;
  logic        status_lock_a;
  logic        status_lock_b;
  logic        status_uncorrect_a;
  logic        status_uncorrect_b;
  logic        status_config_error;
  logic [11:0] cycle_count;

  // Event pulse positions
  localparam int UNCORRECT_A    = 0;
  localparam int UNCORRECT_B    = 1;
  localparam int OVERFLOW_A     = 2;
  localparam int OVERFLOW_B     = 3;
  localparam int IDLE_INSERT_A  = 4;
  localparam int IDLE_INSERT_B  = 5;
  localparam int IDLE_DELETE_A  = 6;
  localparam int IDLE_DELETE_B  = 7;
  localparam int UNDERRUN_A     = 8;
  localparam int UNDERRUN_B     = 9;
  localparam int ACCEPTED_A     = 10;
  localparam int ACCEPTED_B     = 11;
  localparam int REFUSED_A      = 12;
  localparam int REFUSED_B      = 13;
  localparam int IGNORED_A      = 14;
  localparam int IGNORED_B      = 15;

  oam_config u_dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .locked_a                (locked_a),
    .lock_loss_pulse_a       (lock_loss_pulse_a),
    .oam_valid_a             (oam_valid_a),
    .oam_data_a              (oam_data_a),
    .oam_abort_a             (oam_abort_a),
    .corrected_pulse_a       (corrected_pulse_a),
    .uncorrect_pulse_a       (event_pulses[UNCORRECT_A]),
    .overflow_pulse_a        (event_pulses[OVERFLOW_A]),
    .locked_b                (locked_b),
    .lock_loss_pulse_b       (lock_loss_pulse_b),
    .oam_valid_b             (oam_valid_b),
    .oam_data_b              (oam_data_b),
    .oam_abort_b             (oam_abort_b),
    .corrected_pulse_b       (corrected_pulse_b),
    .uncorrect_pulse_b       (event_pulses[UNCORRECT_B]),
    .overflow_pulse_b        (event_pulses[OVERFLOW_B]),
    .replay_valid_a          (replay_valid_a),
    .replay_ready_a          (replay_ready_a),
    .replay_seq_a            (replay_seq_a),
    .msg_valid               (msg_valid),
    .msg_ready               (msg_ready),
    .msg_char                (msg_char),
    .idle_inserted_pulse_a   (event_pulses[IDLE_INSERT_A]),
    .idle_deleted_pulse_a    (event_pulses[IDLE_DELETE_A]),
    .underrun_pulse_a        (event_pulses[UNDERRUN_A]),
    .replay_accepted_pulse_a (event_pulses[ACCEPTED_A]),
    .replay_refused_pulse_a  (event_pulses[REFUSED_A]),
    .replay_ignored_pulse_a  (event_pulses[IGNORED_A]),
    .outstanding_a           (outstanding_a),
    .replay_valid_b          (replay_valid_b),
    .replay_ready_b          (replay_ready_b),
    .replay_seq_b            (replay_seq_b),
    .idle_inserted_pulse_b   (event_pulses[IDLE_INSERT_B]),
    .idle_deleted_pulse_b    (event_pulses[IDLE_DELETE_B]),
    .underrun_pulse_b        (event_pulses[UNDERRUN_B]),
    .replay_accepted_pulse_b (event_pulses[ACCEPTED_B]),
    .replay_refused_pulse_b  (event_pulses[REFUSED_B]),
    .replay_ignored_pulse_b  (event_pulses[IGNORED_B]),
    .outstanding_b           (outstanding_b),
    .force_open              (force_open),
    .loss_count              (loss_count),
    .forward_delay           (forward_delay),
    .delete_margin           (delete_margin),
    .status_lock_a           (status_lock_a),
    .status_lock_b           (status_lock_b),
    .status_uncorrect_a      (status_uncorrect_a),
    .status_uncorrect_b      (status_uncorrect_b),
    .status_config_error     (status_config_error)
  );

  cycle_counter u_cycle (
    .clk   (clk),
    .rst_n (rst_n),
    .cycle (cycle_count)
  );

  // ==========================================================================
  // Transmit side monitors
  // ==========================================================================

  // The transmit unit takes one character per codeword, so msg_ready is
  // given only every fourth cycle here to keep characters waiting.
  logic msg_hold = 1'b0;
  logic msg_force = 1'b0;
  int   msg_phase = 0;

  always @(negedge clk) begin
    msg_phase = (msg_phase + 1) % 4;
  end

  assign msg_ready = msg_force || (!msg_hold && (msg_phase == 0));

  logic [4:0] response_chars[$];
  logic [4:0] replays_a[$];
  logic [4:0] replays_b[$];
  int         config_error_pulses = 0;
  int         uncorrect_a_pulses = 0;

  always @(posedge clk) begin
    if (msg_valid && msg_ready) begin
      response_chars.push_back(msg_char);
    end
    if (replay_valid_a && replay_ready_a) begin
      replays_a.push_back(replay_seq_a);
    end
    if (replay_valid_b && replay_ready_b) begin
      replays_b.push_back(replay_seq_b);
    end
    if (status_config_error) begin
      config_error_pulses++;
    end
    if (status_uncorrect_a) begin
      uncorrect_a_pulses++;
    end
  end

  // ==========================================================================
  // Packet helpers
  // ==========================================================================

  localparam logic [3:0] TYPE_WRITE  = 4'h4;
  localparam logic [3:0] TYPE_READ   = 4'h5;
  localparam logic [3:0] TYPE_STATUS = 4'h6;

  // Remainder of M(x) x^6 by x^6 + x + 1, by long division of the whole
  // string, first bit highest
  function automatic logic [5:0] reference_crc(input logic [39:0] bits, input int length);
    logic [45:0] dividend;
    dividend = 46'(bits) << 6;
    for (int i = length + 5; i >= 6; i--) begin
      if (dividend[i]) begin
        dividend = dividend ^ (46'b100_0011 << (i - 6));
      end
    end
    return dividend[5:0];
  endfunction

  function automatic logic [5:0] packet_crc(input logic [3:0] kind, input logic [3:0] address, input logic [31:0] data);
    if (kind == TYPE_READ) begin
      return reference_crc({32'd0, kind, address}, 8);
    end
    return reference_crc({kind, address, data}, 40);
  endfunction

  task automatic send_char(input bit port_b, input logic [4:0] character);
    @(negedge clk);
    if (port_b) begin
      oam_valid_b = 1'b1;
      oam_data_b  = {character, 5'($urandom_range(31))};
    end else begin
      oam_valid_a = 1'b1;
      oam_data_a  = {character, 5'($urandom_range(31))};
    end
    @(negedge clk);
    oam_valid_a = 1'b0;
    oam_valid_b = 1'b0;
    wait_cycles(2);
  endtask

  // Nibbles after the start character, CRC included
  function automatic void packet_nibbles(input logic [3:0] kind, input logic [3:0] address, input logic [31:0] data,
                                         input logic [7:0] crc_flip, output logic [3:0] nibbles[$]);
    logic [7:0] crc_field;
    crc_field = {2'b00, packet_crc(kind, address, data)} ^ crc_flip;
    nibbles = {};
    nibbles.push_back(address);
    if (kind != TYPE_READ) begin
      for (int i = 7; i >= 0; i--) begin
        nibbles.push_back(data[4*i+:4]);
      end
    end
    nibbles.push_back(crc_field[7:4]);
    nibbles.push_back(crc_field[3:0]);
  endfunction

  task automatic send_packet(input bit port_b, input logic [3:0] kind, input logic [3:0] address, input logic [31:0] data,
                             input logic [7:0] crc_flip = 8'd0, input int nibble_limit = 99);
    logic [3:0] nibbles[$];
    packet_nibbles(kind, address, data, crc_flip, nibbles);
    send_char(port_b, {1'b1, kind});
    for (int i = 0; i < nibbles.size() && i < nibble_limit; i++) begin
      send_char(port_b, {1'b0, nibbles[i]});
    end
    wait_cycles(3);
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    send_packet(1'b0, TYPE_WRITE, address, data);
  endtask

  // Collect one status response and check its framing and CRC-6
  task automatic collect_response(output logic [3:0] address, output logic [31:0] data, input bit last = 1'b1);
    logic [4:0] chars[12];
    logic [5:0] expected_crc;
    int         waited;
    waited = 0;
    while (response_chars.size() < 12 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    check(response_chars.size() == 12, "response has twelve characters");
    for (int i = 0; i < 12; i++) begin
      chars[i] = (response_chars.size() > 0) ? response_chars.pop_front() : 5'h1F;
    end
    address = chars[1][3:0];
    for (int i = 0; i < 8; i++) begin
      data[31-4*i -: 4] = chars[2+i][3:0];
    end
    expected_crc = packet_crc(TYPE_STATUS, address, data);
    check(chars[0] == {1'b1, TYPE_STATUS}, "response start character");
    for (int i = 1; i < 12; i++) begin
      check(chars[i][4] == 1'b0, "response nibble character");
    end
    check(chars[10][3:0] == {2'b00, expected_crc[5:4]}, "response CRC_HI");
    check(chars[11][3:0] == expected_crc[3:0], "response CRC_LO");
    if (last) begin
      wait_cycles(8);
      check(!msg_valid, "msg_valid falls after CRC_LO");
    end
  endtask

  task automatic read_register(input logic [3:0] address, output logic [31:0] data);
    logic [3:0] response_address;
    send_packet(1'b0, TYPE_READ, address, 32'd0);
    collect_response(response_address, data);
    check(response_address == address, "response address");
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    check_value(value, expected, name);
  endtask

  task automatic pulse_event(input int position, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      event_pulses[position] = 1'b1;
      @(negedge clk);
      event_pulses[position] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] value;
  logic [11:0] stamp;

  initial begin
    wait_cycles(4);
    rst_n = 1'b1;

    // Cycle counter
    @(posedge clk);
    #0.1;
    check(cycle_count == 12'd1, "cycle count one after first edge");
    stamp = cycle_count;
    repeat (4096) @(posedge clk);
    #0.1;
    check(cycle_count == stamp, "cycle count wraps at 4096");
    repeat (5) @(posedge clk);
    #0.1;
    check(cycle_count == stamp + 12'd5, "cycle count steps by one");

    // Reference CRC-6 against values computed outside the bench
    check(packet_crc(TYPE_WRITE, 4'h0, 32'h0000_0000) == 6'h2D, "CRC of write 0 to address 0");
    check(packet_crc(TYPE_READ, 4'h0, 32'h0) == 6'h35, "CRC of read of address 0");
    check(packet_crc(TYPE_WRITE, 4'h1, 32'h1234_5678) == 6'h29, "CRC of write 0x12345678 to address 1");
    check(packet_crc(TYPE_STATUS, 4'h3, 32'hDEAD_BEEF) == 6'h2D, "CRC of status 0xDEADBEEF from address 3");

    // Reset values and outputs
    check(!msg_valid && !replay_valid_a && !replay_valid_b, "no request after reset");
    check(force_open == 5'h00 && loss_count == 4'd4, "CONTROL and LOCK fields at reset");
    check(forward_delay == 12'd476 && delete_margin == 8'd6, "FORWARD_DELAY and DELETE_MARGIN at reset");
    check(!status_lock_a && !status_lock_b, "status lock low at reset");

    // Chars are taken only while locked
    send_packet(1'b0, TYPE_WRITE, 4'hF, 32'h0BAD_0BAD);
    check(response_chars.size() == 0, "nothing parsed while unlocked");

    locked_a = 1'b1;
    locked_b = 1'b1;
    outstanding_a = 3'd5;
    outstanding_b = 3'd2;
    wait_cycles(2);
    check(status_lock_a && status_lock_b, "status lock follows locked");

    expect_register(4'h0, 32'h0000_0000, "CONTROL reset");
    expect_register(4'h1, 32'h0000_0004, "LOCK reset");
    expect_register(4'h2, 32'd476, "FORWARD_DELAY reset");
    expect_register(4'h3, 32'h0000_0006, "DELETE_MARGIN reset");
    expect_register(4'h4, {24'd0, 3'd2, 3'd5, 2'b11}, "STATUS levels");
    for (int address = 5; address < 16; address++) begin
      expect_register(4'(address), 32'd0, $sformatf("register 0x%0h reset", address));
    end

    // Writes and read-back
    write_register(4'h0, 32'hFFFF_FFF5);
    check(force_open == 5'h15, "force_open field written");
    write_register(4'h1, 32'h0000_0009);
    write_register(4'h2, 32'h0000_0ABC);
    write_register(4'h3, 32'hFFFF_FF81);
    write_register(4'hF, 32'hCAFE_F00D);
    write_register(4'h4, 32'hFFFF_FFFF);
    check(loss_count == 4'd9 && forward_delay == 12'hABC && delete_margin == 8'h81, "register fields written");
    expect_register(4'h0, 32'h0000_0015, "CONTROL unlisted bits read 0");
    expect_register(4'h1, 32'h0000_0009, "LOCK read-back");
    expect_register(4'h2, 32'h0000_0ABC, "FORWARD_DELAY read-back");
    expect_register(4'h3, 32'h0000_0081, "DELETE_MARGIN read-back");
    expect_register(4'h4, {24'd0, 3'd2, 3'd5, 2'b11}, "STATUS ignores a write");
    expect_register(4'hF, 32'hCAFE_F00D, "SCRATCH read-back");

    // Bad CRC on a write and on a read
    write_register(4'hF, 32'h1111_1111);
    send_packet(1'b0, TYPE_WRITE, 4'hF, 32'h2222_2222, 8'h01);
    check(config_error_pulses == 1, "bad CRC pulses status_config_error once");
    send_packet(1'b0, TYPE_WRITE, 4'hF, 32'h3333_3333, 8'h40);
    check(config_error_pulses == 2, "nonzero CRC_HI pad bits fail");
    send_packet(1'b0, TYPE_READ, 4'hF, 32'd0, 8'h10);
    wait_cycles(100);
    check(!msg_valid && response_chars.size() == 0, "read with bad CRC gets no response");
    check(config_error_pulses == 3, "bad read CRC pulses status_config_error");
    expect_register(4'hF, 32'h1111_1111, "bad CRC writes nothing");
    expect_register(4'hB, 32'h0000_0003, "CONFIG_ERRORS counts bad CRC");

    // Packet abandoned by a failed codeword, resumed at the next start
    write_register(4'hB, 32'd0);
    send_packet(1'b0, TYPE_WRITE, 4'hF, 32'h4444_4444, 8'd0, 4);
    @(negedge clk);
    oam_abort_a = 1'b1;
    @(negedge clk);
    oam_abort_a = 1'b0;
    begin
      logic [3:0] nibbles[$];
      packet_nibbles(TYPE_WRITE, 4'hF, 32'h4444_4444, 8'd0, nibbles);
      for (int i = 4; i < nibbles.size(); i++) begin
        send_char(1'b0, {1'b0, nibbles[i]});
      end
    end
    expect_register(4'hF, 32'h1111_1111, "aborted packet writes nothing");
    write_register(4'hF, 32'h5555_5555);
    expect_register(4'hF, 32'h5555_5555, "packet after abort is taken");
    expect_register(4'hB, 32'h0000_0000, "abort is neither error nor drop");

    // Start inside an open message
    send_packet(1'b0, TYPE_WRITE, 4'hF, 32'h6666_6666, 8'd0, 5);
    write_register(4'hF, 32'h7777_7777);
    expect_register(4'hF, 32'h7777_7777, "new start replaces open message");
    expect_register(4'hB, 32'h0001_0000, "open message counted as dropped");

    // Unknown type interrupts and is dropped at once
    send_packet(1'b0, TYPE_WRITE, 4'hF, 32'h8888_8888, 8'd0, 3);
    send_char(1'b0, 5'h17);
    send_char(1'b0, 5'h0F);
    send_char(1'b0, 5'h00);
    write_register(4'hF, 32'h9999_9999);
    expect_register(4'hF, 32'h9999_9999, "unknown type then write");
    expect_register(4'hB, 32'h0002_0000, "unknown type drops open message only");

    // Loss of lock abandons, and nothing is taken while unlocked
    send_packet(1'b0, TYPE_WRITE, 4'hF, 32'hAAAA_AAAA, 8'd0, 6);
    @(negedge clk);
    locked_a = 1'b0;
    lock_loss_pulse_a = 1'b1;
    @(negedge clk);
    lock_loss_pulse_a = 1'b0;
    wait_cycles(3);
    write_register(4'hF, 32'hBBBB_BBBB);
    check(!status_lock_a, "status lock falls");
    locked_a = 1'b1;
    begin
      logic [3:0] nibbles[$];
      packet_nibbles(TYPE_WRITE, 4'hF, 32'hAAAA_AAAA, 8'd0, nibbles);
      for (int i = 6; i < nibbles.size(); i++) begin
        send_char(1'b0, {1'b0, nibbles[i]});
      end
    end
    expect_register(4'hF, 32'h9999_9999, "lock loss abandons and blocks");
    expect_register(4'h8, 32'h0000_0001, "LOCK_LOSS counts fall of lock A");
    @(negedge clk);
    locked_b = 1'b0;
    lock_loss_pulse_b = 1'b1;
    @(negedge clk);
    lock_loss_pulse_b = 1'b0;
    wait_cycles(2);
    locked_b = 1'b1;
    expect_register(4'h8, 32'h0001_0001, "LOCK_LOSS counts fall of lock B");

    // Port B configuration is ignored
    send_packet(1'b1, TYPE_WRITE, 4'hF, 32'hDDDD_DDDD);
    send_packet(1'b1, TYPE_WRITE, 4'hF, 32'hEEEE_EEEE, 8'h03);
    send_packet(1'b1, TYPE_READ, 4'hF, 32'd0);
    wait_cycles(100);
    check(config_error_pulses == 3 && response_chars.size() == 0, "port B packets have no effect");
    expect_register(4'hF, 32'h9999_9999, "port B write ignored");
    send_packet(1'b1, TYPE_WRITE, 4'hF, 32'hDDDD_DDDD, 8'd0, 2);
    send_packet(1'b1, TYPE_WRITE, 4'hF, 32'hDDDD_DDDD);
    expect_register(4'hB, 32'h0003_0000, "port B start inside open message dropped");

    // Replay requests
    send_char(1'b0, 5'h12);
    send_char(1'b0, 5'h05);
    send_char(1'b0, 5'h13);
    send_char(1'b0, 5'h0A);
    send_char(1'b1, 5'h13);
    send_char(1'b1, 5'h07);
    wait_cycles(4);
    check(replays_a.size() == 2 && replays_b.size() == 1, "replay request count");
    if (replays_a.size() == 2 && replays_b.size() == 1) begin
      check(replays_a[0] == 5'h05 && replays_a[1] == 5'h1A, "replay SEQ on transmit A");
      check(replays_b[0] == 5'h17, "replay SEQ on transmit B");
    end
    replays_a = {};
    replays_b = {};
    replay_ready_a = 1'b0;
    send_char(1'b0, 5'h12);
    send_char(1'b0, 5'h03);
    send_char(1'b0, 5'h12);
    send_char(1'b0, 5'h04);
    check(replay_valid_a && replay_seq_a == 5'h03, "first request waits");
    replay_ready_a = 1'b1;
    wait_cycles(4);
    check(replays_a.size() == 1 && !replay_valid_a, "second request behind a waiting one dropped");
    expect_register(4'hB, 32'h0004_0000, "waiting replay drop counted");

    // Read while a response waits
    msg_hold = 1'b1;
    send_packet(1'b0, TYPE_READ, 4'hF, 32'd0);
    send_packet(1'b0, TYPE_READ, 4'h0, 32'd0);
    msg_hold = 1'b0;
    begin
      logic [3:0] response_address;
      collect_response(response_address, value);
      check(response_address == 4'hF && value == 32'h9999_9999, "first read answered");
    end
    wait_cycles(100);
    check(response_chars.size() == 0, "second read gets no response");
    expect_register(4'hB, 32'h0005_0000, "read behind response counted as dropped");

    // Response is a snapshot taken at the read
    msg_hold = 1'b1;
    send_packet(1'b0, TYPE_READ, 4'hF, 32'd0);
    write_register(4'hF, 32'h1357_9BDF);
    msg_hold = 1'b0;
    begin
      logic [3:0] response_address;
      collect_response(response_address, value);
      check(value == 32'h9999_9999, "response holds the value at the read");
    end
    expect_register(4'hF, 32'h1357_9BDF, "write behind a waiting response");

    // A read in the cycle that CRC_LO is taken is answered
    msg_hold = 1'b1;
    send_packet(1'b0, TYPE_READ, 4'hF, 32'd0);
    for (int i = 0; i < 11; i++) begin
      @(negedge clk);
      msg_force = 1'b1;
      @(negedge clk);
      msg_force = 1'b0;
    end
    check(msg_valid && u_dut.response_index == 4'd11, "first response waits at CRC_LO");
    begin
      logic [3:0] nibbles[$];
      packet_nibbles(TYPE_READ, 4'h3, 32'd0, 8'd0, nibbles);
      send_char(1'b0, {1'b1, TYPE_READ});
      send_char(1'b0, {1'b0, nibbles[0]});
      send_char(1'b0, {1'b0, nibbles[1]});
      @(negedge clk);
      oam_valid_a = 1'b1;
      oam_data_a  = {1'b0, nibbles[2], 5'd0};
      @(negedge clk);
      oam_valid_a = 1'b0;
      msg_force   = 1'b1;
      @(negedge clk);
      msg_force   = 1'b0;
    end
    msg_hold = 1'b0;
    begin
      logic [3:0] response_address;
      collect_response(response_address, value, 1'b0);
      check(response_address == 4'hF && value == 32'h1357_9BDF, "waiting response completes");
      collect_response(response_address, value);
      check(response_address == 4'h3 && value == 32'h0000_0081, "read at the last transfer answered");
    end
    expect_register(4'hB, 32'h0005_0000, "no drop for a read at the last transfer");

    // Counter fields
    write_register(4'hB, 32'd0);
    pulse_event(UNCORRECT_A, 3);
    pulse_event(UNCORRECT_B, 5);
    pulse_event(OVERFLOW_A, 7);
    pulse_event(OVERFLOW_B, 9);
    pulse_event(IDLE_INSERT_A, 11);
    pulse_event(IDLE_INSERT_B, 13);
    pulse_event(IDLE_DELETE_A, 15);
    pulse_event(IDLE_DELETE_B, 17);
    pulse_event(UNDERRUN_A, 19);
    pulse_event(UNDERRUN_B, 21);
    pulse_event(ACCEPTED_A, 23);
    pulse_event(ACCEPTED_B, 25);
    pulse_event(REFUSED_A, 27);
    pulse_event(REFUSED_B, 29);
    pulse_event(IGNORED_A, 31);
    pulse_event(IGNORED_B, 33);
    @(negedge clk);
    corrected_pulse_a = 2'd2;
    corrected_pulse_b = 2'd1;
    wait_cycles(10);
    corrected_pulse_a = 2'd1;
    corrected_pulse_b = 2'd2;
    wait_cycles(3);
    corrected_pulse_a = 2'd0;
    corrected_pulse_b = 2'd0;
    check(uncorrect_a_pulses == 3, "status_uncorrect_a pulses once per event");
    expect_register(4'h5, 32'd23, "CORRECTED_A");
    expect_register(4'h6, 32'd16, "CORRECTED_B");
    expect_register(4'h7, {16'd5, 16'd3}, "UNCORRECTABLE");
    expect_register(4'h9, {16'd25, 16'd23}, "REPLAYED");
    expect_register(4'hA, {8'd33, 8'd31, 8'd29, 8'd27}, "REPLAY_REFUSED");
    expect_register(4'hB, 32'd0, "CONFIG_ERRORS");
    expect_register(4'hC, {16'd13, 16'd11}, "IDLE_INSERTED");
    expect_register(4'hD, {16'd17, 16'd15}, "IDLE_DELETED");
    expect_register(4'hE, {8'd9, 8'd7, 8'd21, 8'd19}, "FAULTS");

    // Saturation
    pulse_event(REFUSED_A, 300);
    expect_register(4'hA, {8'd33, 8'd31, 8'd29, 8'd255}, "8-bit counter saturates");
    @(negedge clk);
    event_pulses[UNCORRECT_A] = 1'b1;
    wait_cycles(70000);
    event_pulses[UNCORRECT_A] = 1'b0;
    expect_register(4'h7, {16'd5, 16'hFFFF}, "16-bit counter saturates");

    // Clear on write
    write_register(4'hA, 32'h1234_5678);
    expect_register(4'hA, 32'd0, "REPLAY_REFUSED cleared by a write");
    write_register(4'h7, 32'hFFFF_FFFF);
    expect_register(4'h7, 32'd0, "UNCORRECTABLE cleared by a write");
    expect_register(4'hE, {8'd9, 8'd7, 8'd21, 8'd19}, "FAULTS untouched by other clears");
    write_register(4'h5, 32'd0);
    expect_register(4'h5, 32'd0, "CORRECTED_A cleared");

    // An event in the cycle of the clear is kept
    fork
      write_register(4'hE, 32'd0);
      begin
        int waited;
        waited = 0;
        while (!u_dut.write_pulse && waited < 400) begin
          @(negedge clk);
          waited++;
        end
        event_pulses[UNDERRUN_A] = 1'b1;
        @(negedge clk);
        event_pulses[UNDERRUN_A] = 1'b0;
      end
    join
    expect_register(4'hE, 32'h0000_0001, "event in the clear cycle counted");
    expect_register(4'h6, 32'd16, "CORRECTED_B untouched");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "oam_config bench failed");
    end
    $finish;
  end

endmodule
