// ============================================================================
// catchup_top_tb.sv: transmit A catch-up after replays, top level
// ============================================================================

// ============================================================================
// Bench random numbers
// ============================================================================

// A xorshift generator of the bench's own, so that a run depends on +seed
// alone and not on the simulator's seed
package catchup_random_pkg;

  function automatic int unsigned seeded(int seed, int stream);
    int unsigned state;
    state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B) ^ (32'(stream) * 32'hC2B2_AE35);
    return state == 0 ? 32'h2545_F491 : state;
  endfunction

  function automatic int unsigned draw(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(ref int unsigned state, input int low, input int high);
    return low + int'(draw(state) % 32'(high - low + 1));
  endfunction

endpackage

// ============================================================================
// Far end with placed packets
// ============================================================================

module catchup_far_end #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic [31:0] data
);

  import bench_line_pkg::*;
  import bench_board_pkg::*;
  import catchup_random_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 0.25;

  int unsigned random_state;

  // ==========================================================================
  // Packet plan
  // ==========================================================================

  // Shares of packets, in percent, whose start block is placed at received
  // block 47 or 48. The rest follow the packet before after 1 to 11 idle
  // blocks.
  int share_47;
  int share_48;
  int gap_first;
  int gap_last;

  block_t plan [$];
  longint planned;
  longint taken;

  // Received block and line bit of every start block sent, by its contents
  int     start_block_index [block_t];
  longint start_block_bit   [block_t];

  function automatic logic [63:0] payload();
    return {draw(random_state), draw(random_state)};
  endfunction

  function automatic void plan_block(block_t block);
    plan.push_back(block);
    planned = planned + 1;
  endfunction

  // One packet of 64 to 200 bytes, 9 to 26 blocks
  function automatic void plan_packet(int length);
    block_t start;
    start = start_block(pick(random_state, 0, 1) == 1, payload());
    start_block_index[start] = int'(planned % BLOCKS);
    plan_block(start);
    repeat ((length - 7) / 8) begin
      plan_block(data_block(payload()));
    end
    plan_block(terminate_block(7 - (length - 7) % 8, payload()));
  endfunction

  function automatic void plan_idles(int count);
    repeat (count) begin
      plan_block(IDLE_BLOCK);
    end
  endfunction

  // A placed packet starts at its received block after gap_first to
  // gap_last idle blocks, and a packet fills the space before them where it
  // can. In a catch-up the idle blocks are deleted two at a position, so the
  // start block can be sent at a position that has already deleted two
  // blocks, with the next position only three cycles later. Six to nine idle
  // blocks are the default because with two to five block 0 mostly follows
  // close behind the filling packet and a one-block wait seldom runs dry.
  function automatic void plan_next();
    int choice;
    int target;
    int gap;
    int space;
    int blocks;
    int length;
    choice = pick(random_state, 0, 99);
    if (choice >= share_47 + share_48) begin
      plan_packet(pick(random_state, 64, 200));
      plan_idles(pick(random_state, 1, 11));
      return;
    end
    target = choice < share_47 ? 47 : 48;
    gap    = pick(random_state, gap_first, gap_last);
    space  = int'((2 * BLOCKS + target - gap - planned % BLOCKS) % BLOCKS);
    if (space >= 9) begin
      blocks = pick(random_state, 9, space < 26 ? space : 26);
      length = pick(random_state, 8 * blocks - 9, 8 * blocks - 2);
      length = length < 64 ? 64 : length > 200 ? 200 : length;
      plan_idles(space - blocks);
      plan_packet(length);
    end else begin
      plan_idles(space);
    end
    plan_idles(gap);
    plan_packet(pick(random_state, 64, 200));
    plan_idles(2);
  endfunction

  function automatic block_t next_block();
    while (plan.size() == 0) begin
      plan_next();
    end
    taken = taken + 1;
    return plan.pop_front();
  endfunction

  // A restart drops the plan, so the next codeword starts with an idle block
  function automatic void restart_plan();
    plan.delete();
    planned = taken;
    plan_block(IDLE_BLOCK);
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
    placed = 0;
    while (placed < count) begin
      k = pick(random_state, 0, CODE_SYMBOLS - 1);
      if (!used[k]) begin
        used[k]               = 1'b1;
        pattern[10 * k +: 10] = 10'(pick(random_state, 1, 1023));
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

  // Replays to come in the codeword slots after the last new codeword seen
  // on the line, or just seen there with no new codeword after them
  int     replays_ahead;
  longint new_seen;
  int     replays_noted;
  bit     replay_last;

  always @(posedge clk) begin
    if (replays_seen[1 - PORT] != replays_noted) begin
      replays_noted = replays_seen[1 - PORT];
      replay_last   = 1'b1;
    end
    if (new_codewords[1 - PORT] != new_seen) begin
      new_seen    = new_codewords[1 - PORT];
      replay_last = 1'b0;
    end
    replays_ahead = replay_expected[1 - PORT].size() + int'(replay_last);
  end

  // An aimed replay request picks its number when its start character is
  // sent, from the time at which the request will reach the transmitter.
  // The board counts every slot after the last new codeword seen as a new
  // codeword, so the arrival is moved back by a codeword for each replay in
  // those slots. Requests are at least four codewords apart, so each replay
  // still to come is sent before the next request arrives.
  function automatic logic [4:0] aim(message_t message, longint first_bit);
    longint     last_word;
    realtime    arrival;
    logic [4:0] seq;
    message_t   nibble;
    string      outcome;
    last_word = (first_bit + CODEWORD_BITS - 1) / 32;
    arrival   = $realtime - DRIVE_DELAY + (last_word - words_driven[PORT] + 1) * rx_period[PORT]
                + 112.5 * rx_period[PORT] + verdict_delay[PORT] + OAM_READOUT_CYCLES * core_cycle;
    arrival   = arrival - replays_ahead * tx_codeword_time;
    if (!aim_replay(PORT, arrival, $signed(message.offset), seq, outcome)) begin
      if (message_waiting()) begin
        nibble = '0;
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

  logic [31:0] pending [$];
  logic [63:0] partial;
  int          partial_bits;
  logic [4:0]  far_seq;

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
    codeword_t clean;
    codeword_t errors;
    message_t  message;
    int        index;
    int        error_symbols;
    longint    first_bit;

    index     = sent_count[PORT];
    first_bit = next_bit();
    if (index >= MAX_CODEWORDS) begin
      fail("far end ran out of codeword records");
      $finish;
    end

    clean = '0;
    for (int j = 0; j < BLOCKS; j++) begin
      clean[65 * j +: 65] = next_block();
      if (is_start(clean[65 * j +: 65])) begin
        start_block_bit[clean[65 * j +: 65]] = first_bit + 65 * j;
      end
    end
    clean[OAM_FIRST_BIT +: 10] = {5'd0, far_seq};
    far_seq = far_seq + 5'd1;

    if (message_waiting()) begin
      message = message_pop();
      if (message.aimed) begin
        message.character = aim(message, first_bit);
      end
      clean[OAM_FIRST_BIT + 5 +: 5] = message.character;
      message_codeword[PORT] = index;
    end

    // Never more than t symbol errors, so every codeword decodes
    error_symbols = errors_default[PORT] < CORRECTABLE ? errors_default[PORT] : CORRECTABLE;
    errors        = error_pattern(error_symbols);
    clean         = encode(clean);

    for (int j = 0; j < BLOCKS; j++) begin
      sent_block[PORT][index][j] = clean[65 * j +: 65];
    end
    sent_good[PORT][index]      = 1'b1;
    sent_errors[PORT][index]    = error_symbols;
    sent_first_bit[PORT][index] = first_bit;
    sent_forbidden[PORT][index] = forbid[PORT];
    sent_forwarded[PORT][index] = 1'b0;
    sent_degree[PORT][index]    = error_symbols;
    sent_count[PORT]            = index + 1;

    append_bits(clean ^ errors ^ scramble_mask, CODEWORD_BITS);
  endfunction

  // ==========================================================================
  // Line driver
  // ==========================================================================

  initial begin
    int seed;
    build_tables();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("share_47=%d", share_47)) begin
      share_47 = 15;
    end
    if (!$value$plusargs("share_48=%d", share_48)) begin
      share_48 = 75;
    end
    if (!$value$plusargs("gap_first=%d", gap_first)) begin
      gap_first = 6;
    end
    if (!$value$plusargs("gap_last=%d", gap_last)) begin
      gap_last = 9;
    end
    random_state = seeded(seed, PORT + 1);
    data         = '0;
    partial      = '0;
    partial_bits = 0;
    pending.delete();
    plan.delete();
    planned      = 0;
    taken        = 0;
    far_seq      = '0;
    replays_ahead = 0;
    new_seen      = 0;
    replays_noted = 0;
    replay_last   = 1'b0;
    restart_plan();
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
        pending.push_back(draw(random_state));
      end
      restart_first[PORT]   = sent_count[PORT];
      restart_plan();
      restart_request[PORT] = 1'b0;
    end

    while (pending.size() == 0) begin
      append_codeword();
    end
    data = pending.pop_front();
    words_driven[PORT] = words_driven[PORT] + 1;
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

module catchup_top_tb;

  import bench_line_pkg::*;
  import bench_board_pkg::*;
  import catchup_random_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime LINE_PERIOD  = 2.844;
  localparam realtime SCAN_PERIOD  = 10.0;
  localparam int      REPLAY_LIMIT = 5;
  localparam int      OFFSET_NEAR  = -2;
  localparam int      OFFSET_FAR   = -11;

  localparam logic [3:0] REG_REPLAYED       = 4'h9;
  localparam logic [3:0] REG_REPLAY_REFUSED = 4'hA;
  localparam logic [3:0] REG_FAULTS         = 4'hE;

  // A block more than this long from port B to port A was held back by a
  // replay: the limit without replay is 560 ns.
  localparam realtime BACKLOG_LATENCY = 600.0;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int          seed;
  int          codewords;
  int          request_low;
  int          request_high;
  realtime     watchdog;
  int unsigned random_state;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("codewords=%d", codewords)) begin
      codewords = 600;
    end
    if (!$value$plusargs("request_low=%d", request_low)) begin
      request_low = 4;
    end
    if (!$value$plusargs("request_high=%d", request_high)) begin
      request_high = 9;
    end

    // The far end's aim needs requests at least four codewords apart
    request_low  = request_low < 4 ? 4 : request_low;
    request_high = request_high < request_low ? request_low : request_high;
    watchdog     = 80000.0 + 450.0 * codewords;
    random_state = seeded(seed, 0);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock block sets its own period, because a gate-level run starts
  // the bench's variables at random values.
  realtime core_period;
  realtime core_rise;

  logic core_clk;
  logic rxa_clk;
  logic rxb_clk;
  logic tx_clk;
  logic scan_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    rxa_clk = 1'b0;
    forever #(LINE_PERIOD / 2.0) rxa_clk = ~rxa_clk;
  end

  initial begin
    rxb_clk = 1'b0;
    forever #(LINE_PERIOD / 2.0) rxb_clk = ~rxb_clk;
  end

  initial begin
    tx_clk = 1'b0;
    forever #(LINE_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  `include "tests/top_bench/bring_up.svh"

  // ==========================================================================
  // Far ends
  // ==========================================================================

  catchup_far_end #(.PORT(0)) u_far_a (
    .clk  (rxa_clk),
    .data (rxa_data)
  );

  catchup_far_end #(.PORT(1)) u_far_b (
    .clk  (rxb_clk),
    .data (rxb_data)
  );

  // ==========================================================================
  // Replay requests to transmit A
  // ==========================================================================

  // The board counts a request as outstanding from its aim and never takes
  // it back, so the count is kept here as the replays not yet seen. The
  // device counts from arrival to the replay's start, which is never more.
  always @(posedge core_clk) begin
    outstanding[1] = replay_expected[1].size();
  end

  int requests_sent;
  int requests_held;

  // A request every request_low to request_high codewords of port A, for a
  // codeword 2 to 11 behind the newest one. A request is held back while
  // five are outstanding, so every request is legal.
  task automatic request_replays();
    int first;
    while (last_new_index[1] - reset_index[1] < longint'(1 - OFFSET_FAR + 2)) begin
      @(posedge core_clk);
    end
    first = sent_count[0];
    while (sent_count[0] - first < codewords) begin
      wait_codewords(0, pick(random_state, request_low, request_high));
      if (outstanding[1] >= REPLAY_LIMIT) begin
        requests_held = requests_held + 1;
        continue;
      end
      push_character(0, 5'd0, 1'b1, pick(random_state, OFFSET_FAR, OFFSET_NEAR));
      push_character(0, 5'd0, 1'b0, 0);
      requests_sent = requests_sent + 1;
    end
    wait_sent(0);
  endtask

  // Backlog paid back: every accepted replay seen, then the late blocks gone
  task automatic drain();
    realtime deadline;
    deadline = $realtime + 12.0 * tx_codeword_time;
    while (replay_expected[1].size() != 0 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    wait_codewords(1, 16);
  endtask

  // ==========================================================================
  // Start blocks on transmit A
  // ==========================================================================

  // Each start block on the line is traced to its received block through the
  // far end's plan. Those sent at a lower position than their received one
  // face the received codeword's end before the transmitter's own gap.
  int      starts_seen;
  int      starts_edge;
  int      starts_edge_ahead;
  int      starts_edge_backlog;
  realtime latency_low;
  longint  codewords_traced;

  function automatic void trace_codeword(longint index, realtime launch);
    codeword_t word;
    block_t    block;
    int        received;
    longint    first_bit;
    realtime   latency;
    word = u_monitor_a.history[index % 32];
    for (int j = 0; j < BLOCKS; j++) begin
      block = word[65 * j +: 65];
      if (!is_start(block) || !u_far_b.start_block_index.exists(block)) begin
        continue;
      end
      starts_seen = starts_seen + 1;
      received    = u_far_b.start_block_index[block];
      first_bit   = u_far_b.start_block_bit[block];
      latency     = launch + 65.0 * j * LINE_PERIOD / 32.0 - capture_time[1][(first_bit >> 5) & (WORD_RING - 1)];
      if ((received == 47 || received == 48) && received > j) begin
        starts_edge_ahead = starts_edge_ahead + 1;
        if (latency > BACKLOG_LATENCY) begin
          starts_edge_backlog = starts_edge_backlog + 1;
        end
      end
      starts_edge = starts_edge + int'(received == 47 || received == 48);
    end
  endfunction

  // A new codeword is traced at the first core edge after the monitor has
  // taken it, while its launch time is still the last one
  always @(posedge core_clk) begin
    if (latency_on && new_codewords[1] > codewords_traced) begin
      codewords_traced = new_codewords[1];
      if (u_monitor_a.history_index[(codewords_traced - 1) % 32] == codewords_traced - 1) begin
        trace_codeword(codewords_traced - 1, last_new_launch[1]);
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // Frames of port B checked block by block on transmit A, from the first
  // codeword forwarded to the last one delivered
  function automatic int frames_checked();
    int count;
    count = 0;
    for (int c = first_forwarded[1]; c >= 0 && c < expect_codeword[1]; c++) begin
      for (int j = 0; j < BLOCKS; j++) begin
        count = count + int'(is_start(sent_block[1][c][j]));
      end
    end
    return count;
  endfunction

  // The first failure names the run's verdict. Every failure is counted
  // through fail(), and the run ends at once on a failure that leaves
  // nothing more to check.
  string first_reason;

  function automatic void check(bit condition, string reason);
    if (!condition) begin
      fail(reason);
      if (first_reason == "") begin
        first_reason = reason;
      end
    end
  endfunction

  task automatic finish_bench();
    real backlog_blocks;
    backlog_blocks = (latency_max[1] - latency_low) / (5.78 * core_cycle);
    $display("CATCHUP replays: %0d requests sent, %0d held at the limit, %0d accepted, %0d replays seen on transmit A",
             requests_sent, requests_held, expect_accepted[1], replays_seen[1]);
    $display("CATCHUP starts: %0d on transmit A, %0d from received block 47 or 48, %0d of them at a lower position, %0d of those in a backlog",
             starts_seen, starts_edge, starts_edge_ahead, starts_edge_backlog);
    $display("CATCHUP backlog: port B to port A latency %0.1f ns before the replays and up to %0.1f ns, about %0.0f blocks behind",
             latency_low, latency_max[1], backlog_blocks);
    $display("CATCHUP traffic: %0d codewords sent on port B, %0d frames and %0d blocks delivered on transmit A",
             sent_count[1], frames_checked(), delivered[1]);
    // The simulator ends the time step after $finish, so nothing may follow it
    if (error_count == 0) begin
      $display("CATCHUP PASS");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("CATCHUP FAIL %s", first_reason == "" ? "see the first ERROR line" : first_reason);
      $display("BENCH FAIL (%0d errors)", error_count);
      $fatal(1, "catch-up bench failed");
    end
  endtask

  task automatic verdict(string reason);
    check(1'b0, reason);
    finish_bench();
  endtask

  // Line errors come through the board's fail(), which leaves no reason
  // here, so the first one is named as it is seen
  int errors_base;

  always @(posedge core_clk) begin
    if (first_reason == "" && latency_on && errors_sent[1] > errors_base) begin
      first_reason = $sformatf("transmit A sent an error block inside a packet of port B, seen at %0.1f ns", $realtime);
    end
    if (first_reason == "" && error_count > 0) begin
      first_reason = $sformatf("line check failed at %0.1f ns, see the first ERROR line", $realtime);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] faults;
    logic [31:0] replayed;
    logic [31:0] refused;
    bit          answered;

    clear_board();
    build_tables();
    rst_n            = 1'b0;
    rxa_rst_n        = 1'b0;
    rxb_rst_n        = 1'b0;
    tx_rst_n         = 1'b0;
    status_watch     = 1'b0;
    core_rise        = 0.0;
    first_reason     = "";
    errors_base      = 0;
    requests_sent    = 0;
    requests_held    = 0;
    starts_seen      = 0;
    starts_edge      = 0;
    starts_edge_ahead = 0;
    starts_edge_backlog = 0;
    codewords_traced = 0;
    for (int p = 0; p < 2; p++) begin
      lock_previous[p]  = 1'b0;
      lock_falls[p]     = 0;
      lock_rise_time[p] = 0.0;
      lead_full[p]      = 5;
      lead_receive[p]   = 5;
      errors_default[p] = 0;
    end
    void'($value$plusargs("symbol_errors=%d", errors_default[1]));
    if (!$value$plusargs("period_ns=%f", core_cycle)) begin
      core_cycle = 1.0;
    end
    rx_period[0]     = LINE_PERIOD;
    rx_period[1]     = LINE_PERIOD;
    tx_codeword_time = 112.5 * LINE_PERIOD;
    #10.0;

    bring_up();
    align_requests(0);
    lock_falls[0] = 0;
    lock_falls[1] = 0;

    // Latency is measured from here, where no replay has been asked for
    codewords_traced = new_codewords[1];
    errors_base      = errors_sent[1];
    latency_on       = 1'b1;
    wait_codewords(1, 4);
    latency_low = latency_max[1];

    request_replays();
    drain();

    config_read(REG_FAULTS, faults, answered);
    check(!answered || faults[7:0] == 8'd0, $sformatf("transmit A counted %0d underruns (FAULTS %h)", faults[7:0], faults));
    check(!answered || faults[31:16] == 16'd0, $sformatf("a codeword buffer overflowed (FAULTS %h)", faults));
    config_read(REG_REPLAYED, replayed, answered);
    check(!answered || replayed[15:0] == 16'(expect_accepted[1]),
          $sformatf("REPLAYED shows %0d replays accepted by transmit A, %0d asked for", replayed[15:0], expect_accepted[1]));
    config_read(REG_REPLAY_REFUSED, refused, answered);
    check(!answered || refused == 32'd0, $sformatf("REPLAY_REFUSED reads %h, so a request was not legal", refused));

    check(errors_sent[1] == errors_base,
          $sformatf("transmit A sent %0d error blocks, each closing a packet of port B", errors_sent[1] - errors_base));
    check(expect_refused[1] == 0 && expect_ignored[1] == 0, "a request was aimed outside the window or over the limit");
    check(expect_accepted[1] > 0 && replays_seen[1] == expect_accepted[1],
          $sformatf("%0d replays seen on transmit A for %0d accepted", replays_seen[1], expect_accepted[1]));
    check(replay_expected[1].size() == 0, $sformatf("%0d accepted replays never sent", replay_expected[1].size()));
    check(lock_falls[0] == 0 && lock_falls[1] == 0, "a port lost lock");
    check(starts_edge_backlog > 0, "no start block from received block 47 or 48 was sent in a backlog");
    check(synced[1] && expect_codeword[1] + 8 >= sent_count[1],
          $sformatf("transmit A stopped delivering port B's traffic at codeword %0d of %0d", expect_codeword[1],
                    sent_count[1]));
    finish_bench();
  end

  initial begin
    #1.0;
    #(watchdog);
    verdict($sformatf("watchdog: the run did not finish in %0.0f ns", watchdog));
  end

endmodule
