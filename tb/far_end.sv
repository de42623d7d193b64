// ============================================================================
// far_end.sv: far-end transmitter driving one receive port
// ============================================================================

module far_end #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic [31:0] data
);

  import bench_line_pkg::*;
  import bench_board_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 0.25;

  // ==========================================================================
  // Vector files
  // ==========================================================================

  logic [31:0]  vector_line    [0:32767];
  block_t       vector_blocks  [0:16383];
  logic [3:0]   vector_verdict [0:1023];
  logic [9:0]   vector_oam     [0:1023];
  int           vector_codewords;
  int           vector_offset;
  vector_case_t loaded_case;

  function automatic string case_name(vector_case_t which);
    case (which)
      CASE_WORKLOAD_A:    return "workload_a";
      CASE_WORKLOAD_B:    return "workload_b";
      CASE_UNCORRECTABLE: return "uncorrectable";
      CASE_LOCK_OFFSET:   return "lock_offset";
      CASE_CONFIG:        return "config";
      CASE_REPLAY:        return "replay";
      default:            return "none";
    endcase
  endfunction

  function automatic codeword_t vector_bits(longint start);
    logic [3647:0] wide;
    for (int i = 0; i < 114; i++) begin
      wide[32 * i +: 32] = vector_line[(start >> 5) + i];
    end
    wide = wide >> start[4:0];
    return wide[CODEWORD_BITS-1:0];
  endfunction

  function automatic codeword_t vector_message(int index);
    codeword_t word;
    word = '0;
    for (int j = 0; j < BLOCKS; j++) begin
      word[65 * j +: 65] = vector_blocks[BLOCKS * index + j];
    end
    word[OAM_FIRST_BIT +: 10] = vector_oam[index];
    return encode(word);
  endfunction

  function automatic int symbol_difference(input codeword_t a, input codeword_t b);
    int count;
    count = 0;
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      if (a[10 * k +: 10] != b[10 * k +: 10]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // The leading offset is found from codeword 0, which must lie within
  // t symbols of the encoding of its own blocks.
  function automatic void load_case(vector_case_t which);
    string     stem;
    codeword_t clean;
    codeword_t received;
    stem = {"tests/cases/", case_name(which)};
    for (int i = 0; i < 1024; i++) begin
      vector_verdict[i] = 4'hF;
    end
    $readmemh({stem, ".line.memh"}, vector_line);
    $readmemh({stem, ".blocks.memh"}, vector_blocks);
    $readmemh({stem, ".verdict.memh"}, vector_verdict);
    $readmemh({stem, ".oam.memh"}, vector_oam);
    vector_codewords = 0;
    while (vector_codewords < 1024 && vector_verdict[vector_codewords] != 4'hF) begin
      vector_codewords = vector_codewords + 1;
    end
    if (vector_codewords == 0) begin
      fail($sformatf("port %s: no codewords in %s", PORT ? "B" : "A", stem));
    end

    clean         = vector_message(0);
    vector_offset = -1;
    for (int offset = 0; offset < 32 && vector_offset < 0; offset++) begin
      received = vector_bits(offset) ^ scramble_mask;
      if (symbol_difference(clean, received) <= CORRECTABLE) begin
        vector_offset = offset;
      end
    end
    if (vector_offset < 0) begin
      fail($sformatf("%s: codeword 0 does not match its own blocks at any offset", stem));
      vector_offset = 0;
    end
    vector_length[PORT] = vector_codewords;
    loaded_case         = which;
  endfunction

  // ==========================================================================
  // Generated traffic
  // ==========================================================================

  bit         in_packet;
  int         data_left;
  int         idles_left;
  logic [4:0] far_seq;

  function automatic block_t next_block();
    logic [63:0] payload;
    int          tail;
    payload = {$urandom, $urandom};
    if (in_packet) begin
      if (data_left > 0) begin
        data_left = data_left - 1;
        return data_block(payload);
      end
      in_packet  = 1'b0;
      tail       = (traffic[PORT] == TRAFFIC_DENSE) ? $urandom_range(3, 0) : $urandom_range(7, 0);
      idles_left = (traffic[PORT] == TRAFFIC_DENSE) ? 1 : $urandom_range(3, 1);
      return terminate_block(tail, payload);
    end
    if (idles_left > 0 || traffic[PORT] == TRAFFIC_IDLE) begin
      if (idles_left > 0) begin
        idles_left = idles_left - 1;
      end
      return IDLE_BLOCK;
    end
    in_packet = 1'b1;
    data_left = (traffic[PORT] == TRAFFIC_DENSE) ? $urandom_range(60, 20) : $urandom_range(40, 1);
    return start_block($urandom_range(1, 0) == 1, payload);
  endfunction

  function automatic codeword_t error_pattern(int count);
    codeword_t pattern;
    bit        used [CODE_SYMBOLS];
    int        placed;
    int        k;
    pattern = '0;
    for (int i = 0; i < CODE_SYMBOLS; i++) begin
      used[i] = 1'b0;
    end
    if (count > CODE_SYMBOLS) begin
      count = CODE_SYMBOLS;
    end
    placed = 0;
    while (placed < count) begin
      k = $urandom_range(CODE_SYMBOLS - 1, 0);
      if (!used[k]) begin
        used[k]               = 1'b1;
        pattern[10 * k +: 10] = 10'($urandom_range(1023, 1));
        placed                = placed + 1;
      end
    end
    return pattern;
  endfunction

  // ==========================================================================
  // Message characters
  // ==========================================================================

  function automatic bit message_waiting();
    return PORT == 0 ? messages_a.size() > 0 : messages_b.size() > 0;
  endfunction

  function automatic message_t message_pop();
    return PORT == 0 ? messages_a.pop_front() : messages_b.pop_front();
  endfunction

  function automatic void message_set_front(message_t value);
    if (PORT == 0) begin
      messages_a[0] = value;
    end else begin
      messages_b[0] = value;
    end
  endfunction

  function automatic bit errors_waiting();
    return PORT == 0 ? errors_planned_a.size() > 0 : errors_planned_b.size() > 0;
  endfunction

  function automatic int errors_pop();
    return PORT == 0 ? errors_planned_a.pop_front() : errors_planned_b.pop_front();
  endfunction

  // An aimed replay request picks its number when its start character is
  // sent, from the time at which the request will reach the transmitter.
  function automatic logic [4:0] aim(message_t message, longint first_bit);
    longint     last_word;
    realtime    arrival;
    logic [4:0] seq;
    message_t   nibble;
    string      outcome;
    last_word = (first_bit + CODEWORD_BITS - 1) / 32;
    arrival   = $realtime - DRIVE_DELAY + (last_word - words_driven[PORT] + 1) * rx_period[PORT]
                + 112.5 * rx_period[PORT] + verdict_delay[PORT] + OAM_READOUT_CYCLES * core_cycle;
    if (!aim_replay(PORT, arrival, $signed(message.offset), seq, outcome)) begin
      if (message_waiting()) begin
        nibble           = '0;
        message_set_front(nibble);
      end
      return 5'd0;
    end
    note($sformatf("port %s asks for SEQ %0d (offset %0d), to be %s",
                   PORT ? "B" : "A", seq, $signed(message.offset), outcome));
    nibble.character = {1'b0, seq[3:0]};
    nibble.aimed     = 1'b0;
    nibble.offset    = '0;
    if (message_waiting()) begin
      message_set_front(nibble);
    end
    return {1'b1, 3'b001, seq[4]};
  endfunction

  // ==========================================================================
  // Codeword assembly
  // ==========================================================================

  // Line words waiting to be driven, and the bits of a word still open
  logic [31:0] pending [$];
  logic [63:0] partial;
  int          partial_bits;

  function automatic void append_bits(codeword_t bits, int count);
    logic [31:0] piece;
    int          size;
    for (int i = 0; i < count; i += 32) begin
      size  = (count - i < 32) ? count - i : 32;
      piece = bits[i +: 32];
      if (size < 32) begin
        piece = piece & ((32'd1 << size) - 32'd1);
      end
      partial      = partial | ({32'd0, piece} << partial_bits);
      partial_bits = partial_bits + size;
      if (partial_bits >= 32) begin
        pending.push_back(partial[31:0]);
        partial      = partial >> 32;
        partial_bits = partial_bits - 32;
      end
    end
  endfunction

  function automatic longint next_bit();
    return 32 * (words_driven[PORT] + pending.size()) + partial_bits;
  endfunction

  function automatic void append_codeword();
    codeword_t  clean;
    codeword_t  errors;
    codeword_t  received;
    codeword_t  line;
    message_t   message;
    int         index;
    int         vector_index;
    int         error_symbols;
    int         degree;
    int         roots;
    longint     first_bit;
    bit         from_vector;
    bit         modified;
    bit         good;

    // The vector's own leading bits come ahead of its codeword 0
    if (vector_case[PORT] != CASE_NONE && vector_played[PORT] == 0) begin
      if (loaded_case != vector_case[PORT]) begin
        load_case(vector_case[PORT]);
      end
      append_bits(CODEWORD_BITS'(vector_line[0]), vector_offset);
    end

    // Bits slipped in ahead of the codeword move every later boundary
    if (insert_bits[PORT] > 0) begin
      append_bits(CODEWORD_BITS'($urandom), insert_bits[PORT]);
      insert_bits[PORT] = 0;
    end

    index     = sent_count[PORT];
    first_bit = next_bit();
    if (index >= MAX_CODEWORDS) begin
      fail("far end ran out of codeword records");
      $finish;
    end

    // Content from the vector file or the generator
    from_vector = vector_case[PORT] != CASE_NONE
                  && (vector_loop[PORT] || vector_played[PORT] < vector_codewords);
    if (from_vector) begin
      if (loaded_case != vector_case[PORT]) begin
        load_case(vector_case[PORT]);
      end
      vector_index  = vector_played[PORT] % vector_codewords;
      vector_played[PORT] = vector_played[PORT] + 1;
      clean         = vector_message(vector_index);
      line          = vector_bits(vector_offset + longint'(CODEWORD_BITS) * vector_index);
      received      = line ^ scramble_mask;
      errors        = received ^ clean;
      modified      = 1'b0;
      far_seq       = 5'(vector_played[PORT]);
    end else begin
      clean = '0;
      for (int j = 0; j < BLOCKS; j++) begin
        clean[65 * j +: 65] = next_block();
      end
      clean[OAM_FIRST_BIT +: 10] = {5'd0, far_seq};
      far_seq  = far_seq + 5'd1;
      errors   = error_pattern(errors_default[PORT]);
      modified = 1'b1;
    end

    // Message character and planned errors
    if (message_waiting()) begin
      message = message_pop();
      if (message.aimed) begin
        message.character = aim(message, first_bit);
      end
      clean[OAM_FIRST_BIT + 5 +: 5] = message.character;
      message_codeword[PORT] = index;
      modified = 1'b1;
    end
    if (errors_waiting()) begin
      errors   = error_pattern(errors_pop());
      modified = 1'b1;
    end
    if (modified) begin
      clean    = encode(clean);
      received = clean ^ errors;
      line     = received ^ scramble_mask;
    end

    // Verdict as the receiver must find it
    error_symbols = 0;
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      if (errors[10 * k +: 10] != 0) begin
        error_symbols = error_symbols + 1;
      end
    end
    degree = error_symbols;
    good   = (error_symbols <= CORRECTABLE) ? 1'b1 : decodes(received, degree, roots);
    if (from_vector && !modified && good != vector_verdict[vector_index][0]) begin
      fail($sformatf("%s codeword %0d: verdict %0d in the file, %0d from the bench's decoder (%0d errors)",
                     case_name(loaded_case), vector_index, vector_verdict[vector_index][0], good, error_symbols));
    end

    for (int j = 0; j < BLOCKS; j++) begin
      sent_block[PORT][index][j] = clean[65 * j +: 65];
    end
    sent_good[PORT][index]      = good;
    sent_errors[PORT][index]    = error_symbols;
    sent_first_bit[PORT][index] = first_bit;
    sent_forbidden[PORT][index] = forbid[PORT];
    sent_forwarded[PORT][index] = 1'b0;
    sent_degree[PORT][index]    = degree;
    sent_count[PORT]            = index + 1;

    append_bits(line, CODEWORD_BITS);
  endfunction

  // ==========================================================================
  // Line driver
  // ==========================================================================

  initial begin
    build_tables();
    data             = '0;
    partial          = '0;
    partial_bits     = 0;
    pending.delete();
    loaded_case      = CASE_NONE;
    vector_codewords = 0;
    vector_offset    = 0;
    far_seq          = '0;
    in_packet        = 1'b0;
    data_left        = 0;
    idles_left       = 1;
  end

  always @(posedge clk) begin
    if (words_driven[PORT] > 0) begin
      capture_time[PORT][(words_driven[PORT] - 1) & (WORD_RING - 1)] = $realtime;
    end
    #(DRIVE_DELAY);

    if (restart_request[PORT]) begin
      pending.delete();
      partial      = '0;
      partial_bits = 0;
      for (int i = 0; i < restart_words[PORT]; i++) begin
        pending.push_back($urandom);
      end
      restart_first[PORT]   = sent_count[PORT];
      vector_played[PORT]   = 0;
      in_packet             = 1'b0;
      idles_left            = 1;
      restart_request[PORT] = 1'b0;
    end

    while (pending.size() == 0) begin
      append_codeword();
    end
    data = pending.pop_front();
    words_driven[PORT] = words_driven[PORT] + 1;
  end

endmodule
