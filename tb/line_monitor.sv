// ============================================================================
// line_monitor.sv: checker for one transmit port
// ============================================================================

module line_monitor #(
  parameter int DIRECTION = 0
) (
  input logic        clk,
  input logic [31:0] data
);

  import bench_line_pkg::*;
  import bench_board_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING = 16384;

  string port_name;

  logic [31:0] ring_word   [RING];
  realtime     ring_launch [RING];
  longint      words_seen;
  realtime     last_rise;

  // ==========================================================================
  // Line access
  // ==========================================================================

  function automatic symbol_t chunk(longint position);
    logic [63:0] pair;
    pair = {ring_word[((position >> 5) + 1) & (RING - 1)], ring_word[(position >> 5) & (RING - 1)]};
    return pair[position[4:0] +: 10];
  endfunction

  function automatic codeword_t line_bits(longint start);
    logic [3647:0] wide;
    longint        first_word;
    first_word = start >> 5;
    for (int i = 0; i < 114; i++) begin
      wide[32 * i +: 32] = ring_word[(first_word + i) & (RING - 1)];
    end
    wide = wide >> start[4:0];
    return wide[CODEWORD_BITS-1:0];
  endfunction

  function automatic realtime launch_of(longint position);
    return ring_launch[(position >> 5) & (RING - 1)];
  endfunction

  // ==========================================================================
  // Boundary search
  // ==========================================================================

  // S_0 of the descrambled window is the XOR of its 360 line symbols and of
  // the scrambler's. Columns ten bits apart are updated incrementally.
  longint  position;
  longint  hunt_start;
  symbol_t column_sum [10];
  symbol_t scrambler_sum;

  function automatic void start_hunt(longint from);
    framed[DIRECTION] = 1'b0;
    hunt_start        = from;
    position          = from;
  endfunction

  function automatic void hunt();
    symbol_t   sum;
    codeword_t word;
    while (!framed[DIRECTION] && position + CODEWORD_BITS <= 32 * words_seen) begin
      if (position < hunt_start + 10) begin
        sum = '0;
        for (int k = 0; k < CODE_SYMBOLS; k++) begin
          sum = sum ^ chunk(position + 10 * k);
        end
      end else begin
        sum = column_sum[position % 10] ^ chunk(position - 10) ^ chunk(position + CODEWORD_BITS - 10);
      end
      column_sum[position % 10] = sum;
      if (sum == scrambler_sum) begin
        word = line_bits(position) ^ scramble_mask;
        if (is_codeword(word)) begin
          framed[DIRECTION] = 1'b1;
          return;
        end
      end
      position = position + 1;
    end
  endfunction

  // ==========================================================================
  // Stream state
  // ==========================================================================

  codeword_t   history       [32];
  longint      history_index [32];
  bit          seq_known;
  bit          packet_open;
  bit          gap_open;
  int          gap_chars;
  bit          message_open;
  int          message_nibbles;
  logic [43:0] message_body;

  function automatic logic [4:0] seq_of(longint index);
    return 5'(index + seq_base[DIRECTION]);
  endfunction

  function automatic void message_character(logic [4:0] character);
    logic [3:0]  address;
    logic [31:0] value;
    logic [5:0]  crc;
    response_t   response;
    if (DIRECTION == 0) begin
      if (character != 0) begin
        fail($sformatf("transmit B sent message character %h", character));
      end
      return;
    end
    if (message_open) begin
      if (character[4]) begin
        fail($sformatf("transmit A started a message (%h) inside a status message", character));
        message_open = 1'b0;
        return;
      end
      message_body    = {message_body[39:0], character[3:0]};
      message_nibbles = message_nibbles + 1;
      if (message_nibbles == 11) begin
        message_open = 1'b0;
        address      = message_body[43:40];
        value        = message_body[39:8];
        crc          = {message_body[5:4], message_body[3:0]};
        if (message_body[7:6] != 0 || crc != crc6(4'h6, address, value, 1'b1)) begin
          fail($sformatf("status message for address %h carries CRC %h, %h expected",
                         address, crc, crc6(4'h6, address, value, 1'b1)));
        end
        response.address = address;
        response.data     = value;
        responses.push_back(response);
        responses_seen = responses_seen + 1;
      end
    end else if (character[4]) begin
      if (character[3:0] != 4'h6) begin
        fail($sformatf("transmit A sent a message of type %h", character[3:0]));
      end else begin
        message_open    = 1'b1;
        message_nibbles = 0;
        message_body    = '0;
      end
    end else if (character != 0) begin
      fail($sformatf("transmit A sent character %h with no message open", character));
    end
  endfunction

  function automatic void new_codeword(input codeword_t word, input longint start);
    block_t  block;
    int      tail;
    longint  index;
    index = new_codewords[DIRECTION];
    history[index % 32]       = word;
    history_index[index % 32] = index;
    last_new_index[DIRECTION]  = index;
    last_new_launch[DIRECTION] = launch_of(start);
    new_codewords[DIRECTION]   = index + 1;

    for (int j = 0; j < BLOCKS; j++) begin
      block = word[65 * j +: 65];
      if (is_idle(block)) begin
        gap_chars = gap_chars + 8;
        continue;
      end

      // Gap after deletion
      if (gap_open && is_start(block) && !line_window[DIRECTION] && !window[DIRECTION]) begin
        if (gap_chars < 4) begin
          fail($sformatf("%s: only %0d idle characters between terminate and start", port_name, gap_chars));
        end
        if (gap_chars < min_gap[DIRECTION]) begin
          min_gap[DIRECTION] = gap_chars;
        end
      end
      if (is_error(block)) begin
        errors_sent[DIRECTION] = errors_sent[DIRECTION] + 1;
      end
      tail      = terminate_tail(block);
      gap_open  = tail >= 0;
      gap_chars = (tail >= 0) ? tail : 0;

      deliver(DIRECTION, block, launch_of(start + 65 * j), packet_open);
      if (is_start(block)) begin
        packet_open = 1'b1;
      end else if (tail >= 0 || is_error(block)) begin
        packet_open = 1'b0;
      end
    end

    message_character(word[OAM_FIRST_BIT + 5 +: 5]);
  endfunction

  function automatic void replayed_codeword(input codeword_t word, input logic [4:0] seq);
    longint         original;
    longint         last;
    int             found;
    replay_expect_t entry;
    original = new_codewords[DIRECTION] - 32 + longint'(5'(seq - seq_of(new_codewords[DIRECTION])));
    if (original < 0 || history_index[original % 32] != original || history[original % 32] != word) begin
      fail($sformatf("%s: codeword with SEQ %0d is neither the next new one (%0d) nor a copy of a codeword sent",
                     port_name, seq, seq_of(new_codewords[DIRECTION])));
      return;
    end
    replays_seen[DIRECTION] = replays_seen[DIRECTION] + 1;
    last = new_codewords[DIRECTION] - 1;

    // Accepted requests ahead of this one that were never served
    found = -1;
    foreach (replay_expected[DIRECTION][i]) begin
      if (found < 0 && replay_expected[DIRECTION][i].seq == seq) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: replay of SEQ %0d that no accepted request asked for", port_name, seq));
      return;
    end
    for (int i = 0; i < found; i++) begin
      entry = replay_expected[DIRECTION].pop_front();
      fail($sformatf("%s: accepted request for SEQ %0d skipped by the replay of SEQ %0d", port_name, entry.seq, seq));
    end
    entry = replay_expected[DIRECTION].pop_front();
    if (last < longint'(entry.not_before) || last > longint'(entry.not_after)) begin
      fail($sformatf("%s: replay of SEQ %0d after new codeword %0d, expected after %0d to %0d",
                     port_name, seq, last, entry.not_before, entry.not_after));
    end
  endfunction

  function automatic void take(longint start);
    codeword_t  word;
    logic [4:0] seq;
    word = line_bits(start) ^ scramble_mask;
    if (!is_codeword(word)) begin
      if (!line_window[DIRECTION]) begin
        fail($sformatf("%s: transmitted codeword at line bit %0d fails its parity", port_name, start));
      end
      gap_open     = 1'b0;
      message_open = 1'b0;
      start_hunt(start + 1);
      return;
    end
    seq = word[OAM_FIRST_BIT +: 5];

    if (!seq_known || seq_rebase[DIRECTION] || seq_restart[DIRECTION]) begin
      if (seq_restart[DIRECTION]) begin
        if (seq > 1) begin
          fail($sformatf("%s: first codeword after reset has SEQ %0d", port_name, seq));
        end
        for (int i = 0; i < 32; i++) begin
          history_index[i] = -1;
        end
        seq_base[DIRECTION]    = int'(5'(seq - 5'(new_codewords[DIRECTION])));
        reset_index[DIRECTION] = new_codewords[DIRECTION] - longint'(seq);
        seq_restart[DIRECTION] = 1'b0;
      end else begin
        new_codewords[DIRECTION] = new_codewords[DIRECTION] + longint'(5'(seq - seq_of(new_codewords[DIRECTION])));
      end
      seq_known              = 1'b1;
      seq_rebase[DIRECTION]  = 1'b0;
    end

    if (seq == seq_of(new_codewords[DIRECTION])) begin
      new_codeword(word, start);
    end else begin
      replayed_codeword(word, seq);
    end
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  initial begin
    build_tables();
    port_name       = DIRECTION ? "transmit A" : "transmit B";
    scrambler_sum   = symbol_sum(scramble_mask);
    words_seen      = 0;
    last_rise       = 0.0;
    seq_known       = 1'b0;
    packet_open     = 1'b0;
    gap_open        = 1'b0;
    gap_chars       = 0;
    message_open    = 1'b0;
    message_nibbles = 0;
    message_body    = '0;
    for (int i = 0; i < 10; i++) begin
      column_sum[i] = '0;
    end
    for (int i = 0; i < 32; i++) begin
      history_index[i] = -1;
    end
    start_hunt(0);
  end

  always @(posedge clk) begin
    last_rise = $realtime;
  end

  // Sampled half a cycle after launch
  always @(negedge clk) begin
    ring_word[words_seen & (RING - 1)]   = data;
    ring_launch[words_seen & (RING - 1)] = last_rise;
    words_seen = words_seen + 1;

    if (hunt_request[DIRECTION]) begin
      hunt_request[DIRECTION] = 1'b0;
      gap_open     = 1'b0;
      message_open = 1'b0;
      packet_open  = 1'b0;
      start_hunt(32 * (words_seen - 1));
    end
    if (!framed[DIRECTION]) begin
      hunt();
    end
    while (framed[DIRECTION] && position + CODEWORD_BITS <= 32 * words_seen) begin
      take(position);
      if (framed[DIRECTION]) begin
        position = position + CODEWORD_BITS;
      end else begin
        hunt();
      end
    end
  end

endmodule
