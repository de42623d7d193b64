// ============================================================================
// tb_transmit_path.sv: transmit unit and retransmit buffer at the line
// ============================================================================

`timescale 1ns/1fs

module tb_transmit_path;

  typedef logic [9:0]  symbol_t;
  typedef logic [64:0] block_t;

  localparam block_t     IDLE_BLOCK      = {56'd0, 8'h1E, 1'b1};
  localparam block_t     ERROR_BLOCK     = {{8{7'h1E}}, 8'h1E, 1'b1};
  localparam logic [7:0] TERMINATE_TYPES [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
  localparam int         CODEWORD_BITS   = 3600;

  // ==========================================================================
  // Reference code: field, syndromes, scrambler
  // ==========================================================================

  symbol_t         exp_table [0:2045];
  int              log_table [0:1023];
  logic [3599:0]   scramble_mask;

  function automatic void build_reference();
    int value;
    value = 1;
    for (int e = 0; e < 1023; e++) begin
      exp_table[e]        = symbol_t'(value);
      exp_table[e + 1023] = symbol_t'(value);
      log_table[value]    = e;
      value = value << 1;
      if ((value & 1024) != 0) begin
        value = value ^ 'h409;
      end
    end
    for (int n = 0; n < CODEWORD_BITS; n++) begin
      scramble_mask[n] = (n < 58) ? 1'b1 : scramble_mask[n - 39] ^ scramble_mask[n - 58];
    end
  endfunction

  function automatic symbol_t multiply(symbol_t a, symbol_t b);
    if (a == 0 || b == 0) begin
      return '0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  // Descrambled codeword symbols give S_0 to S_33 of zero
  function automatic bit syndromes_zero(logic [3599:0] bits);
    symbol_t accumulator;
    for (int i = 0; i < 34; i++) begin
      accumulator = '0;
      for (int k = 0; k < 360; k++) begin
        accumulator = multiply(accumulator, exp_table[i]) ^ bits[10*k +: 10];
      end
      if (accumulator != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit parity_zero(logic [3599:0] bits);
    symbol_t total;
    total = '0;
    for (int k = 0; k < 360; k++) begin
      total = total ^ bits[10*k +: 10];
    end
    return total == 0;
  endfunction

  // ==========================================================================
  // Clocks, resets and checks
  // ==========================================================================

  logic clk      = 1'b0;
  logic tx_clk   = 1'b0;
  logic rst_n    = 1'b0;
  logic tx_rst_n = 1'b0;
  real  tx_period;
  int   ppm;

  always #0.5 clk = ~clk;

  initial begin
    if (!$value$plusargs("ppm=%d", ppm)) begin
      ppm = 0;
    end
    tx_period = (1000.0 / 351.5625) * (1.0 - ppm * 1.0e-6);
    #0.37;
    forever begin
      #(tx_period / 2.0);
      tx_clk = ~tx_clk;
    end
  end

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s at %0t", name, $time);
      end
    end
  endfunction

  // Core cycle count and the 12-bit arrival stamp clock
  int          core_cycle = 0;
  int          release_cycle = 0;
  logic [11:0] cycle = '0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    cycle      <= cycle + 12'd1;
  end

  task automatic wait_core(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        source_valid  = 1'b0;
  logic        source_ready;
  block_t      source_data   = '0;
  logic [11:0] source_stamp  = '0;
  logic [5:0]  source_index  = '0;
  logic        block_valid;
  logic        block_coming;
  logic        block_ready;
  logic [82:0] block_payload;
  block_t      block_data;
  logic [11:0] block_stamp;
  logic [5:0]  block_index;
  logic [11:0] forward_delay = 12'd0;
  logic [7:0]  delete_margin = 8'd6;
  logic        replay_valid  = 1'b0;
  logic        replay_ready;
  logic [4:0]  replay_seq    = '0;
  logic        msg_valid     = 1'b0;
  logic        msg_ready;
  logic [4:0]  msg_char      = '0;
  logic [31:0] tx_data;
  logic        idle_inserted_pulse;
  logic        idle_deleted_pulse;
  logic        underrun_pulse;
  logic        replay_accepted_pulse;
  logic        replay_refused_pulse;
  logic        replay_ignored_pulse;
  logic [2:0]  outstanding;
  logic        active;
  logic        region_clk;
  logic        gate_open;

  // With GATE_IN_LOOP the region runs on the real gate, opened by the
  // path's active output, otherwise on the free clock
`ifdef GATE_IN_LOOP
  region_gate u_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .active     (active),
    .force_open (1'b0),
    .scan_en    (1'b0),
    .gated_clk  (region_clk),
    .enabled    (gate_open)
  );
`else
  assign region_clk = clk;
  assign gate_open  = 1'b1;
`endif

  // Blocks reach the unit through the crossing, as in the device
  localparam int CROSSING_CYCLES = 2;

  block_crossing u_cross (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (source_valid),
    .in_ready    (source_ready),
    .in_payload  ({source_index, source_stamp, source_data}),
    .out_valid   (block_valid),
    .out_ready   (block_ready),
    .out_payload (block_payload),
    .out_coming  (block_coming)
  );

  assign block_data  = block_payload[64:0];
  assign block_stamp = block_payload[76:65];
  assign block_index = block_payload[82:77];

  transmit_path u_dut (
    .core_clk              (clk),
    .clk                   (region_clk),
    .gate_open             (gate_open),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .tx_clk                (tx_clk),
    .tx_rst_n              (tx_rst_n),
    .tx_data               (tx_data),
    .block_valid           (block_valid),
    .block_coming          (block_coming),
    .block_ready           (block_ready),
    .block_data            (block_data),
    .block_stamp           (block_stamp),
    .block_index           (block_index),
    .cycle                 (cycle),
    .forward_delay         (forward_delay),
    .delete_margin         (delete_margin),
    .replay_valid          (replay_valid),
    .replay_ready          (replay_ready),
    .replay_seq            (replay_seq),
    .msg_valid             (msg_valid),
    .msg_ready             (msg_ready),
    .msg_char              (msg_char),
    .idle_inserted_pulse   (idle_inserted_pulse),
    .idle_deleted_pulse    (idle_deleted_pulse),
    .underrun_pulse        (underrun_pulse),
    .replay_accepted_pulse (replay_accepted_pulse),
    .replay_refused_pulse  (replay_refused_pulse),
    .replay_ignored_pulse  (replay_ignored_pulse),
    .outstanding           (outstanding),
    .active                (active)
  );

  // ==========================================================================
  // Block source
  // ==========================================================================

  // Each entry is offered to the crossing from cycle not_before, and no
  // sooner than spacing cycles after the previous offer, stamped delta
  // cycles from the cycle of its offer, or at stamp when that is not
  // negative.
  typedef struct {
    block_t block;
    int     delta;
    int     not_before;
    int     spacing;
    int     stamp;
    int     index;
  } source_entry_t;

  source_entry_t source [$];
  block_t        accepted_blocks [$];
  realtime       accepted_time [block_t];
  int            shown_cycle [block_t];
  int            shown_age [block_t];
  bit            shown_paced [block_t];
  bit            shown_room [block_t];
  int            taken_cycle [block_t];
  int            taken_index [block_t];
  int            taken_age [block_t];
  bit            offer_closed = 1'b0;
  int            accepted_cycle_first = -1;
  int            tag = 0;

  function automatic block_t data_block();
    tag++;
    return {32'(tag), 32'($urandom()), 1'b0};
  endfunction

  function automatic block_t start_block();
    tag++;
    return {24'(tag), 32'($urandom()), 8'h78, 1'b1};
  endfunction

  function automatic block_t terminate_block(input int octets);
    tag++;
    return {24'(tag), 32'($urandom()), TERMINATE_TYPES[octets], 1'b1};
  endfunction

  function automatic void push(input block_t block, input int delta, input int not_before);
    source_entry_t entry;
    entry.block      = block;
    entry.delta      = delta;
    entry.not_before = not_before;
    entry.spacing    = 0;
    entry.stamp      = -1;
    entry.index      = 0;
    source.push_back(entry);
  endfunction

  function automatic void push_stamped(input block_t block, input int stamp, input int index, input int not_before);
    source_entry_t entry;
    entry.block      = block;
    entry.delta      = 0;
    entry.not_before = not_before;
    entry.spacing    = 0;
    entry.stamp      = stamp;
    entry.index      = index;
    source.push_back(entry);
  endfunction

  function automatic void push_spaced(input block_t block, input int stamp, input int index, input int not_before,
                                      input int spacing);
    push_stamped(block, stamp, index, not_before);
    source[$].spacing = spacing;
  endfunction

  function automatic void push_packet(input int data_blocks, input int octets, input int delta);
    push(start_block(), delta, 0);
    for (int i = 0; i < data_blocks; i++) begin
      push(data_block(), delta, 0);
    end
    push(terminate_block(octets), delta, 0);
  endfunction

  function automatic void push_idles(input int count, input int delta);
    for (int i = 0; i < count; i++) begin
      push(IDLE_BLOCK, delta, 0);
    end
  endfunction

  // First cycle in which the unit is shown each block, and its acceptance
  always @(posedge clk) begin
    if (block_valid && !shown_cycle.exists(block_data)) begin
      shown_cycle[block_data] = core_cycle;
      shown_age[block_data]   = int'(12'(cycle - block_stamp));
      shown_paced[block_data] = u_dut.u_transmit.pace_ok;
      shown_room[block_data]  = u_dut.block_room;
    end
    if (block_valid && block_ready) begin
      accepted_blocks.push_back(block_data);
      accepted_time[block_data] = $realtime;
      taken_cycle[block_data]   = core_cycle;
      taken_index[block_data]   = int'(block_index);
      taken_age[block_data]     = int'(12'(cycle - block_stamp));
      if (accepted_cycle_first < 0) begin
        accepted_cycle_first = core_cycle;
      end
    end
  end

  // A block that enters the empty crossing is shown to the unit two edges
  // later. At the line rate two paced edges in a row are mostly followed by
  // a shut one, so closed offers enter the crossing in a cycle whose own and
  // next edges are paced, and the tests count the blocks that pacing
  // actually left shut.
  //
  // With engine_supply set, the source stands for the correction unit
  // paying back a backlog: it makes a block every 3.25 cycles, and block 0
  // of a codeword engine_pause cycles after block 49, but holds at most
  // engine_depth blocks that the unit has not taken, which it then offers
  // one a cycle. Times are kept in quarter cycles.
  bit engine_supply = 1'b0;
  int engine_pause  = 9;
  int engine_depth  = 4;

  initial begin
    bit taken;
    int offer_cycle;
    int engine_made;
    int engine_next;
    int engine_taken [$];
    offer_cycle = 0;
    engine_made = 0;
    engine_next = -1;
    forever begin
      @(posedge clk);
      taken = source_valid && source_ready && rst_n;
      @(negedge clk);
      if (taken && engine_supply) begin
        engine_taken.push_back(core_cycle);
      end
      if (engine_supply && source.size() > 0 && engine_next < 0) begin
        engine_next = engine_made + (source[0].index == 0 ? 4 * engine_pause : 13);
        if (engine_taken.size() >= engine_depth && 4 * engine_taken[engine_taken.size() - engine_depth] > engine_next) begin
          engine_next = 4 * engine_taken[engine_taken.size() - engine_depth];
        end
        if (4 * source[0].not_before > engine_next) begin
          engine_next = 4 * source[0].not_before;
        end
      end
      if (taken || !source_valid) begin
        source_valid = 1'b0;
        if (source.size() > 0 && core_cycle >= source[0].not_before && core_cycle >= offer_cycle + source[0].spacing &&
            (!engine_supply || 4 * core_cycle >= engine_next) &&
            (!offer_closed || (u_dut.u_transmit.pace_ok && u_dut.u_transmit.pace_next))) begin
          source_entry_t entry;
          entry = source.pop_front();
          if (engine_supply) begin
            engine_made = engine_next;
            engine_next = -1;
          end
          offer_cycle  = core_cycle;
          source_valid = 1'b1;
          source_data  = entry.block;
          source_stamp = entry.stamp >= 0 ? 12'(entry.stamp) : 12'(int'(cycle) + entry.delta);
          source_index = 6'(entry.index);
        end
      end
    end
  end

  // ==========================================================================
  // Replay requests
  // ==========================================================================

  localparam int ACCEPTED = 0;
  localparam int REFUSED  = 1;
  localparam int IGNORED  = 2;

  int requested [$];
  int outcomes [$];
  int debt = 0;

  task automatic offer_request(input int seq);
    @(negedge clk);
    while (offer_closed && gate_open) begin
      @(negedge clk);
    end
    replay_valid = 1'b1;
    replay_seq   = 5'(seq);
    do begin
      @(posedge clk);
    end while (!replay_ready);
    requested.push_back(seq & 31);
    @(negedge clk);
    replay_valid = 1'b0;
  endtask

  task automatic wait_outcomes(input int count);
    while (outcomes.size() < count) begin
      @(negedge clk);
    end
  endtask

  // Outcome pulses and the debt. A pulse shows in the cycle after the
  // passed edge that set it. An accepted pulse and its debt change come
  // together, the debt falls on the passed edge after a deletion pulse, and
  // the outstanding count follows the debt one passed edge later. With the
  // gate open every edge passes, and each lag is one cycle.
  int expected_outstanding = 0;
  int outstanding_peak = 0;
  bit deletion_pending = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      check(int'(outstanding) == expected_outstanding, "outstanding replays");
      if (int'(outstanding) > outstanding_peak) begin
        outstanding_peak = int'(outstanding);
      end
    end
    if (replay_accepted_pulse) begin
      outcomes.push_back(ACCEPTED);
      debt = debt + 50;
    end
    if (replay_refused_pulse) begin
      outcomes.push_back(REFUSED);
    end
    if (replay_ignored_pulse) begin
      outcomes.push_back(IGNORED);
    end
    if (idle_deleted_pulse) begin
      deletion_pending = 1'b1;
    end
    if (gate_open) begin
      expected_outstanding = (debt + 49) / 50;
      if (deletion_pending && debt > 0) begin
        debt = debt - 1;
      end
      deletion_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Counter pulses and FIFO level
  // ==========================================================================

  int inserted_count = 0;
  int deleted_count  = 0;
  int underrun_count = 0;
  int level_low      = 99;
  int level_high     = 0;
  bit level_watch    = 1'b0;

  always @(posedge clk) begin
    inserted_count <= inserted_count + int'(idle_inserted_pulse);
    deleted_count  <= deleted_count + int'(idle_deleted_pulse);
    underrun_count <= underrun_count + int'(underrun_pulse);
    if (level_watch && line_started && core_cycle > release_cycle + 1000) begin
      if (int'(u_dut.u_transmit.wr_level) < level_low) begin
        level_low = int'(u_dut.u_transmit.wr_level);
      end
      if (int'(u_dut.u_transmit.wr_level) > level_high) begin
        level_high = int'(u_dut.u_transmit.wr_level);
      end
    end
  end

  // Due and late flags of the head against the age of its block. A block
  // keeps the limits it was given on arrival, so the check rests for a
  // while after the register fields change.
  int fields_changed = 0;

  always @(forward_delay or delete_margin) begin
    fields_changed = core_cycle;
  end

  always @(posedge clk) begin
    if (rst_n && u_dut.u_transmit.head_valid && core_cycle > fields_changed + 200) begin
      logic [11:0] elapsed;
      int          age;
      int          delay;
      elapsed = cycle - u_dut.u_transmit.u_queue.head.limits.stamp;
      age     = int'(elapsed);
      // A start block is due no earlier than 466 cycles while FORWARD_DELAY
      // lies between 459 and 465
      delay   = int'(forward_delay);
      if (u_dut.u_transmit.head_start && delay >= 459 && delay < 466) begin
        delay = 466;
      end
      check(u_dut.u_transmit.head_due == (age >= delay), $sformatf("due flag at age %0d", age));
      check(u_dut.u_transmit.head_late == (age > int'(forward_delay) + int'(delete_margin)),
            $sformatf("late flag at age %0d", age));
      // The hold flag assumes a block older than its hold, as every block in
      // the device is, and some blocks here are younger.
      if (age >= 32) begin
        check(u_dut.u_transmit.head_past_hold == (age >= delay + 32), $sformatf("hold flag at age %0d", age));
      end
    end
  end

  // Lag behind the due time of each block taken from the queue, and the
  // idle blocks sent while a start block is held
  bit lag_watch   = 1'b0;
  int lag_low     = 9999;
  int lag_high    = -9999;
  int hold_idles  = 0;

  always @(posedge clk) begin
    if (rst_n && lag_watch && u_dut.u_transmit.u_select.send_head && !u_dut.u_transmit.head_idle) begin
      logic [11:0] elapsed;
      int          lag;
      elapsed = cycle - u_dut.u_transmit.u_queue.head.limits.stamp;
      lag     = int'(elapsed) - int'(forward_delay);
      lag_low  = lag < lag_low ? lag : lag_low;
      lag_high = lag > lag_high ? lag : lag_high;
    end
    if (rst_n && u_dut.u_transmit.u_select.send_idle && u_dut.u_transmit.u_select.hold && u_dut.u_transmit.head_due) begin
      hold_idles++;
    end
  end

  // Each error block when it is chosen, with the block taken on that edge
  realtime error_chosen_time [$];
  int      error_chosen_position [$];
  block_t  error_same_edge [$];

  always @(posedge clk) begin
    if (rst_n && u_dut.u_transmit.u_select.send_error) begin
      error_chosen_time.push_back($realtime);
      error_chosen_position.push_back(int'(u_dut.u_transmit.decided));
      error_same_edge.push_back(block_valid && block_ready ? block_data : '0);
    end
  end

  // The character offered at each OAM field, zero when none is waiting
  int msg_offered [$];

  always @(posedge clk) begin
    if (msg_ready) begin
      msg_offered.push_back(msg_valid ? int'(msg_char) : 0);
    end
    if (msg_ready && msg_valid) begin
      msg_char <= msg_char + 5'd3;
    end
  end

  // ==========================================================================
  // Line monitor
  // ==========================================================================

  // Words on tx_data are collected into codewords from the first word after
  // a reset. A gap after that point is an underflow of the FIFO.
  bit            line_pending = 1'b0;
  bit            line_started = 1'b0;
  bit            line_checked = 1'b1;
  bit            line_align   = 1'b0;
  bit            resync       = 1'b0;
  realtime       line_edge;
  int            line_gaps    = 0;
  int            word_count   = 0;
  realtime       word_time [int];
  logic [3599:0] collecting;
  int            collected    = 0;
  logic [7199:0] search_bits;
  int            search_count = 0;
  int            search_first = 0;

  logic [3599:0] history [32];
  int            expected_seq = 0;
  int            codeword_count = 0;
  int            replay_count = 0;
  int            replayed [$];
  int            replay_previous [$];
  int            previous_seq = -1;
  int            new_msg [$];
  block_t        sent_blocks [$];
  realtime       sent_time [$];
  int            bad_codewords = 0;
  int            inserted_snapshot = 0;

  // first_bit is the stream position of the codeword's bit 0
  function automatic void take_codeword(input logic [3599:0] line_bits, input int first_bit);
    logic [3599:0] bits;
    int            seq;
    bits = line_bits ^ scramble_mask;
    codeword_count++;
    if (!syndromes_zero(bits)) begin
      bad_codewords++;
      check(1'b0, $sformatf("codeword %0d syndromes", codeword_count));
      return;
    end
    seq = int'(bits[3250 +: 5]);
    if (resync) begin
      expected_seq = seq;
      resync = 1'b0;
    end
    if (seq == expected_seq) begin
      history[seq] = bits;
      expected_seq = (expected_seq + 1) % 32;
      new_msg.push_back(int'(bits[3255 +: 5]));
      for (int j = 0; j < 50; j++) begin
        sent_blocks.push_back(bits[65*j +: 65]);
        sent_time.push_back(word_time[(first_bit + 65 * j) / 32]);
      end
      inserted_snapshot = inserted_count;
    end else begin
      replay_count++;
      replayed.push_back(seq);
      replay_previous.push_back(previous_seq);
      check(bits == history[seq], $sformatf("replay of SEQ %0d matches the original", seq));
    end
    previous_seq = seq;
  endfunction

  function automatic void feed_bit(input logic value, input int position);
    collecting[collected] = value;
    collected++;
    if (collected == CODEWORD_BITS) begin
      take_codeword(collecting, position + 1 - CODEWORD_BITS);
      collected = 0;
    end
  endfunction

  // Bit offset of a codeword boundary in a two-codeword window, or -1
  function automatic int find_boundary(input logic [7199:0] bits);
    for (int offset = 0; offset < CODEWORD_BITS; offset++) begin
      if (parity_zero(bits[offset +: 3600] ^ scramble_mask) && syndromes_zero(bits[offset +: 3600] ^ scramble_mask)) begin
        return offset;
      end
    end
    return -1;
  endfunction

  always @(posedge tx_clk) begin
    if (line_pending) begin
      line_started = 1'b1;
      word_time[word_count] = line_edge;
      if (line_align) begin
        if (search_count == 0) begin
          search_first = word_count;
        end
        search_bits[32*search_count +: 32] = tx_data;
        search_count++;
        if (search_count == 225) begin
          int offset;
          offset = find_boundary(search_bits);
          check(offset >= 0, "codeword boundary found after the flush");
          line_align = 1'b0;
          collected  = 0;
          resync     = 1'b1;
          if (offset >= 0) begin
            for (int n = offset; n < 7200; n++) begin
              feed_bit(search_bits[n], 32 * search_first + n);
            end
          end
        end
      end else if (line_checked) begin
        for (int i = 0; i < 32; i++) begin
          feed_bit(tx_data[i], 32 * word_count + i);
        end
      end
      word_count++;
    end else begin
      check(tx_data == 32'd0, "tx_data is zero without a word");
      if (line_started && line_checked) begin
        line_gaps++;
        check(1'b0, "no gap in the line once started");
      end
    end
    line_pending <= u_dut.u_transmit.read_pop;
    line_edge    = $realtime;
  end

  // ==========================================================================
  // Block position reference for late, always present blocks
  // ==========================================================================

  function automatic bit is_start(input block_t block);
    return block[0] && (block[8:1] == 8'h78 || block[8:1] == 8'h33);
  endfunction

  function automatic int trailing_idles(input block_t block);
    for (int k = 0; k < 8; k++) begin
      if (block[0] && block[8:1] == TERMINATE_TYPES[k]) begin
        return 7 - k;
      end
    end
    return -1;
  endfunction

  function automatic void reference_rules(input block_t blocks [$], ref block_t expected [$], ref int deletions);
    bit open;
    bit enough;
    int index;
    open   = 1'b0;
    enough = 1'b0;
    index  = 0;
    while (index < blocks.size()) begin
      block_t block;
      int     removed;
      removed = 0;
      if (!open) begin
        while (removed < 2 && enough && index < blocks.size() - 1 && blocks[index] == IDLE_BLOCK) begin
          index++;
          removed++;
          deletions++;
        end
      end
      block = blocks[index];
      index++;
      expected.push_back(block);
      if (block == IDLE_BLOCK) begin
        enough = 1'b1;
      end else if (block == ERROR_BLOCK) begin
        open   = 1'b0;
        enough = 1'b0;
      end else if (is_start(block)) begin
        open   = 1'b1;
        enough = 1'b0;
      end else if (trailing_idles(block) >= 0) begin
        open   = 1'b0;
        enough = trailing_idles(block) >= 4;
      end
    end
  endfunction

  // Packets never hold an idle block, and an error block closes them
  function automatic void check_packets();
    bit open;
    open = 1'b0;
    foreach (sent_blocks[i]) begin
      if (is_start(sent_blocks[i])) begin
        open = 1'b1;
      end else if (trailing_idles(sent_blocks[i]) >= 0 || sent_blocks[i] == ERROR_BLOCK) begin
        open = 1'b0;
      end else if (sent_blocks[i] == IDLE_BLOCK) begin
        check(!open, "no idle block inside a packet");
      end
    end
  endfunction

  function automatic int count_idles(input block_t blocks [$]);
    int count;
    count = 0;
    foreach (blocks[i]) begin
      count += int'(blocks[i] == IDLE_BLOCK);
    end
    return count;
  endfunction

  // Blocks other than idles leave in the order they came
  function automatic int compare_without_idles();
    block_t sent [$];
    block_t taken [$];
    int     compared;
    foreach (sent_blocks[i]) begin
      if (sent_blocks[i] != IDLE_BLOCK && sent_blocks[i] != ERROR_BLOCK) begin
        sent.push_back(sent_blocks[i]);
      end
    end
    foreach (accepted_blocks[i]) begin
      if (accepted_blocks[i] != IDLE_BLOCK) begin
        taken.push_back(accepted_blocks[i]);
      end
    end
    compared = 0;
    foreach (sent[i]) begin
      if (i < taken.size()) begin
        check(sent[i] == taken[i], $sformatf("block %0d in order", i));
        compared++;
      end
    end
    return compared;
  endfunction

  // Packet of length octets and the idle blocks after it. Its start block
  // carries seven octets and its terminate block up to seven, and a gap is
  // at least one idle block, as the far end sends.
  function automatic void append_packet(ref block_t stream [$], input int length, input int extra_idles);
    stream.push_back(start_block());
    repeat ((length - 7) / 8) begin
      stream.push_back(data_block());
    end
    stream.push_back(terminate_block((length - 7) % 8));
    repeat (1 + extra_idles) begin
      stream.push_back(IDLE_BLOCK);
    end
  endfunction

  function automatic string describe(input block_t block);
    string kind;
    if (block == IDLE_BLOCK) begin
      return "idle block";
    end
    if (block == ERROR_BLOCK) begin
      return "error block";
    end
    kind = is_start(block) ? "start" : trailing_idles(block) >= 0 ? "terminate" : "data";
    if (!taken_index.exists(block)) begin
      return {kind, " block"};
    end
    return $sformatf("%s block, received block %0d, taken at %0t %0d cycles after its stamp", kind,
                     taken_index[block], accepted_time[block], taken_age[block]);
  endfunction

  // Every error block on the line, when it was chosen and what surrounds it
  function automatic void report_underruns(input int limit);
    int found;
    int after_start;
    found       = 0;
    after_start = 0;
    foreach (sent_blocks[i]) begin
      if (sent_blocks[i] == ERROR_BLOCK) begin
        after_start += int'(i > 0 && is_start(sent_blocks[i - 1]));
        if (found < limit && i > 0 && i + 1 < sent_blocks.size()) begin
          $display("UNDERRUN codeword %0d position %0d, first bit at tx_data %0t", i / 50, i % 50, sent_time[i]);
          if (found < error_chosen_time.size()) begin
            $display("  chosen at %0t for position %0d, %s", error_chosen_time[found], error_chosen_position[found],
                     error_same_edge[found] == 0 ? "no block taken on that edge" :
                     {"taken on that edge: ", describe(error_same_edge[found])});
          end
          $display("  position %0d before it: %s", (i + 49) % 50, describe(sent_blocks[i - 1]));
          $display("  position %0d after it: %s", (i + 1) % 50, describe(sent_blocks[i + 1]));
        end
        found++;
      end
    end
    if (found > 0) begin
      $display("%0d error blocks on the line, %0d of them right after the start block of their packet", found,
               after_start);
    end
  endfunction

  // Packet blocks sent outside a packet
  function automatic int orphan_count();
    bit open;
    int count;
    open  = 1'b0;
    count = 0;
    foreach (sent_blocks[i]) begin
      if (is_start(sent_blocks[i])) begin
        open = 1'b1;
      end else if (sent_blocks[i] == ERROR_BLOCK) begin
        open = 1'b0;
      end else if (trailing_idles(sent_blocks[i]) >= 0) begin
        count += int'(!open);
        open   = 1'b0;
      end else if (sent_blocks[i] != IDLE_BLOCK) begin
        count += int'(!open);
      end
    end
    return count;
  endfunction

`ifdef GATE_IN_LOOP
  // ==========================================================================
  // Gate checks
  // ==========================================================================

  // Every transfer, step and FIFO word falls on a passed edge, an offer
  // shown to the unit keeps the enable and is taken by the second edge, a
  // room signal falls only with its transfer, and the edge after a transfer
  // passes. A block that enters the empty crossing output with room is
  // taken on its first edge, and a block that waits there for room opens
  // no edge by itself. Shares are counted from gate_from on.
  int gate_from      = -1;
  int gate_cycles    = 0;
  int gate_closed    = 0;
  int step_edges     = 0;
  int blocks_taken   = 0;
  bit rst_n_held     = 1'b0;
  bit transfer_last  = 1'b0;
  bit block_room_last  = 1'b0;
  bit replay_room_last = 1'b0;
  bit block_taken_last  = 1'b0;
  bit block_valid_last  = 1'b0;
  bit replay_taken_last = 1'b0;
  int block_wait     = 0;
  int replay_wait    = 0;
  int quiet_waits    = 0;

  always @(posedge clk) begin
    bit block_shown;
    bit replay_shown;
    bit block_waits_alone;
    block_shown       = block_valid && u_dut.block_room;
    replay_shown      = replay_valid && u_dut.replay_room;
    block_waits_alone = block_valid && !u_dut.block_room && !u_dut.u_transmit.active;
    if (rst_n && rst_n_held) begin
      check(!(block_ready || replay_ready || msg_ready) || gate_open, "ready only on a passed edge");
      check(!u_dut.u_transmit.pace_ok || gate_open, "enable at least pace_ok");
      check(!u_dut.u_transmit.step || gate_open, "pair step only on a passed edge");
      check(!u_dut.u_transmit.u_fifo.wr_valid || gate_open, "FIFO word only on a passed edge");
      check(!transfer_last || gate_open, "edge after a transfer passes");
      check(!block_shown || active, "block offer keeps the enable");
      check(!replay_shown || active, "replay offer keeps the enable");
      check(!(msg_valid && u_dut.msg_room) || active, "message offer keeps the enable");
      check(!(block_shown && !block_valid_last) || block_ready,
            "block entering the empty crossing output taken on its first edge");
      check(!block_waits_alone || !active, "gate shut while a block waits for room");
      check(!(block_room_last && !u_dut.block_room) || block_taken_last, "block_room falls only with a transfer");
      check(!(replay_room_last && !u_dut.replay_room) || replay_taken_last, "replay_room falls only with a transfer");
      if (block_shown) begin
        check(block_wait < 2, "block offer taken by the second edge");
        block_wait = (block_valid && block_ready) ? 0 : block_wait + 1;
      end else begin
        block_wait = 0;
      end
      if (replay_shown) begin
        check(replay_wait < 2, "replay offer taken by the second edge");
        replay_wait = (replay_valid && replay_ready) ? 0 : replay_wait + 1;
      end else begin
        replay_wait = 0;
      end
      quiet_waits += int'(block_waits_alone);
      if (gate_from >= 0 && core_cycle >= gate_from) begin
        gate_cycles++;
        gate_closed  += int'(!gate_open);
        step_edges   += int'(u_dut.u_transmit.step && gate_open);
        blocks_taken += int'(block_valid && block_ready);
      end
    end
    transfer_last     = (block_valid && block_ready) || (replay_valid && replay_ready) || (msg_valid && msg_ready);
    block_room_last   = u_dut.block_room;
    replay_room_last  = u_dut.replay_room;
    block_taken_last  = block_valid && block_ready;
    block_valid_last  = block_valid;
    replay_taken_last = replay_valid && replay_ready;
    rst_n_held        = rst_n;
  end

  function automatic real closed_share();
    return gate_cycles == 0 ? 0.0 : real'(gate_closed) / real'(gate_cycles);
  endfunction

  function automatic real step_share();
    return gate_cycles == 0 ? 0.0 : real'(step_edges) / real'(gate_cycles);
  endfunction

  function automatic void restart_shares();
    gate_from    = core_cycle;
    gate_cycles  = 0;
    gate_closed  = 0;
    step_edges   = 0;
    blocks_taken = 0;
  endfunction

`endif

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_codewords(input int count);
    while (codeword_count < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_source_empty();
    while (source.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_debt_repaid();
    while (debt != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_commit_new();
    do begin
      @(posedge clk);
    end while (!u_dut.u_transmit.commit_new);
    @(negedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start();
    fork
      begin
        wait_core(8);
        rst_n = 1'b1;
        release_cycle = core_cycle;
      end
      begin
        repeat (4) @(negedge tx_clk);
        tx_rst_n = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Isolated blocks, due at once: latency from acceptance to the first bit
  task automatic test_latency();
    int      next_cycle;
    int      blocks;
    realtime lowest;
    realtime highest;
    realtime total;
    int      measured;
    forward_delay = 12'd0;
    next_cycle = 200;
    blocks = 400;
    for (int i = 0; i < blocks; i++) begin
      next_cycle += $urandom_range(30, 700);
      push(data_block(), 0, next_cycle);
    end
    start();
    level_watch = 1'b1;
    wait_source_empty();
    wait_core(1500);

    lowest   = 1.0e9;
    highest  = 0.0;
    total    = 0.0;
    measured = 0;
    foreach (sent_blocks[i]) begin
      if (sent_blocks[i] != IDLE_BLOCK && accepted_time.exists(sent_blocks[i])) begin
        realtime latency;
        latency = sent_time[i] - accepted_time[sent_blocks[i]];
        lowest  = latency < lowest ? latency : lowest;
        highest = latency > highest ? latency : highest;
        total  += latency;
        measured++;
      end
    end
    check(measured == blocks, $sformatf("all %0d blocks sent, %0d seen", blocks, measured));
    check(compare_without_idles() == blocks, "blocks in order");
    // Up to six positions of the next codeword are decided before the last
    // bits of this one reach the line
    check(inserted_snapshot - count_idles(sent_blocks) inside {[0:6]}, $sformatf("%0d idle blocks inserted, %0d counted",
          count_idles(sent_blocks), inserted_snapshot));
    check(deleted_count == 0, "no deletion");
    $display("latency from acceptance to first bit at tx_data: %0.1f to %0.1f ns, mean %0.1f ns over %0d blocks",
             lowest, highest, total / measured, measured);
    // A block that just misses block 49 is chosen at most 474 line bits
    // ahead of block 0 of the next codeword, behind the 176 bits that pacing
    // keeps in the pipeline: 57.8 ns, and two cycles to reach the head.
    check(lowest <= 19.0, "pipeline latency");
    check(highest <= 60.0, "latency within the frame phase and pipeline");
  endtask

  // Packets at full load with message characters
  bit msg_run = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      msg_valid = msg_run && (core_cycle / 3000) % 4 != 3;
    end
  end

  task automatic test_traffic(input int codewords);
    int compared;
    forward_delay = 12'd40;
    push_idles(2, 0);
    while (source.size() < 50 * codewords + 200) begin
      push_packet($urandom_range(1, 40), $urandom_range(0, 7), 0);
      push_idles($urandom_range(0, 3), 0);
    end
    msg_run = 1'b1;
    start();
    level_watch = 1'b1;
    wait_codewords(codewords);
    msg_run = 1'b0;

    check(accepted_cycle_first == release_cycle + CROSSING_CYCLES, "first block taken on the first edge after it crossed");
    compared = compare_without_idles();
    check(compared > 40 * codewords, $sformatf("%0d blocks compared", compared));
    check_packets();
    check(underrun_count == 0, "no underrun");
    for (int i = 0; i < new_msg.size(); i++) begin
      check(i < msg_offered.size() && new_msg[i] == msg_offered[i], $sformatf("MSG of codeword %0d", i));
    end
    check(new_msg.size() >= codewords - 1, "message characters seen");
  endtask

  // Late blocks always present: the exact rules, including four idle characters
  block_t marker = '0;
  int     marker_inserted = -1;
  int     marker_deleted = -1;

  always @(posedge clk) begin
    if (marker_inserted < 0 && marker != 0 && u_dut.u_transmit.u_select.send_head &&
        u_dut.u_transmit.u_select.head_data == marker) begin
      repeat (3) @(posedge clk);
      marker_inserted = inserted_count;
      marker_deleted  = deleted_count;
    end
  end

  task automatic test_rules();
    block_t fed [$];
    block_t expected [$];
    int     deletions;
    int     leading;
    int     late;
    forward_delay = 12'd100;
    delete_margin = 8'd6;
    late = -(100 + 6 + 400);
    for (int round = 0; round < 6; round++) begin
      for (int octets = 0; octets < 8; octets++) begin
        push_packet($urandom_range(0, 6), octets, late);
        push_idles((octets + round) % 7, late);
      end
    end
    marker = data_block();
    push(marker, late, 0);
    foreach (source[i]) begin
      fed.push_back(source[i].block);
    end
    push_idles(200, late);
    deletions = 0;
    reference_rules(fed, expected, deletions);

    start();
    wait_codewords((expected.size() + deletions) / 50 + 3);

    leading = 0;
    while (leading < sent_blocks.size() && sent_blocks[leading] == IDLE_BLOCK) begin
      leading++;
    end
    check(marker_inserted == leading, $sformatf("only the %0d leading idle blocks inserted, %0d counted", leading,
          marker_inserted));
    check(marker_deleted == deletions, $sformatf("%0d deletions expected, %0d counted", deletions, marker_deleted));
    for (int i = 0; i < expected.size(); i++) begin
      check(sent_blocks[leading + i] == expected[i], $sformatf("position %0d follows the rules", i));
    end
    $display("rules: %0d positions compared, %0d idle blocks deleted, %0d leading idle blocks", expected.size(),
             deletions, leading);
  endtask

  // A packet whose blocks stop coming is closed by an error block
  task automatic test_underrun();
    int index;
    forward_delay = 12'd0;
    push_idles(30, 0);
    push(start_block(), 0, 0);
    for (int i = 0; i < 8; i++) begin
      push(data_block(), 0, 0);
    end
    push(data_block(), 0, 3000);
    push(terminate_block(2), 0, 0);
    push_idles(10, 0);
    push_packet(4, 5, 0);
    push_idles(10, 0);
    start();
    wait_source_empty();
    wait_core(1500);

    check(underrun_count == 1, $sformatf("one underrun, %0d counted", underrun_count));
    index = 0;
    while (index < sent_blocks.size() && !is_start(sent_blocks[index])) begin
      index++;
    end
    for (int i = 1; i <= 8; i++) begin
      check(sent_blocks[index + i][0] == 1'b0, "packet data before the underrun");
    end
    check(sent_blocks[index + 9] == ERROR_BLOCK, "error block where the queue ran dry");
    check(sent_blocks[index + 10] == IDLE_BLOCK, "idle blocks after the error block");
    check(compare_without_idles() == 17, "blocks in order around the underrun");
  endtask

  // Idle blocks that are due but not late stay, until the margin drops
  task automatic test_margin();
    int deleted_before;
    forward_delay = 12'd20;
    delete_margin = 8'd200;
    while (source.size() < 50 * 40) begin
      push_packet($urandom_range(1, 10), $urandom_range(0, 7), 0);
      push_idles($urandom_range(2, 6), 0);
    end
    start();
    wait_codewords(15);
    check(deleted_count == 0, $sformatf("no idle block deleted within the margin, %0d counted", deleted_count));
    delete_margin = 8'd0;
    deleted_before = deleted_count;
    wait_codewords(30);
    check(deleted_count > deleted_before, "idle blocks deleted once the margin is gone");
    check(compare_without_idles() > 500, "blocks in order");
    check_packets();
  endtask

  // Received codewords at the line rate from cycle first. The stream is
  // padded to whole codewords rather than cut, since the last packet can end
  // past block 50 * codewords, and a cut would leave it open to be closed by
  // an underrun once the queue runs dry.
  task automatic push_codewords(ref block_t stream [$], input int codewords, input int first);
    while (stream.size() < 50 * codewords || stream.size() % 50 != 0) begin
      stream.push_back(IDLE_BLOCK);
    end
    for (int k = 0; k < stream.size() / 50; k++) begin
      for (int j = 0; j < 50; j++) begin
        push_stamped(stream[50 * k + j], first + 320 * k + 185 * j / 32, j, first + 320 * k + 456 + 13 * j / 4);
      end
    end
  endtask

  // Received codewords at the line rate, with the phase of their OAM and
  // parity gap against the transmitted one set by +phase. Block j of
  // codeword k is stamped 320k + floor(185j/32) and enters the crossing
  // 456 + 3.25j cycles after the stamp of its codeword, as the correction
  // unit releases it. Packets cross both codeword boundaries.
  task automatic test_hold(input int codewords);
    block_t stream [$];
    int     phase;
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    forward_delay = 12'd476;
    delete_margin = 8'd6;
    while (stream.size() < 50 * (codewords - 1)) begin
      stream.push_back(start_block());
      repeat ($urandom_range(1, 70)) begin
        stream.push_back(data_block());
      end
      stream.push_back(terminate_block($urandom_range(0, 7)));
      repeat ($urandom_range(0, 3)) begin
        stream.push_back(IDLE_BLOCK);
      end
    end
    push_codewords(stream, codewords, 300 + phase);
    start();
    lag_watch = 1'b1;
    wait_source_empty();
    wait_core(1500);

    check(underrun_count == 0, $sformatf("no underrun, %0d counted", underrun_count));
    check(compare_without_idles() > 40 * codewords, "blocks in order");
    check_packets();
    check(hold_idles > 0, "start blocks held");
    // A packet starts at most one block slot past due, or past its hold of
    // 32 cycles, and the transmitted gap adds 31 cycles before the received
    // boundary takes them back. Choice times move by a few cycles with the
    // pair steps and the rounding of stamps, which the limits allow for.
    check(lag_low >= -6, $sformatf("no block sent well ahead of its due time, lowest lag %0d", lag_low));
    check(lag_high <= 42, $sformatf("lag within the hold and one gap, highest lag %0d", lag_high));
    $display("hold: phase %0d, lag %0d to %0d cycles, %0d idle blocks for held starts", phase, lag_low, lag_high,
             hold_idles);
  endtask

  // Start rule at each decision with a start block at the head, judged from
  // the blocks that entered the crossing behind it (*repeater_pcs: Interface
  // and Rules*, section 7.3, rule 3). A block has reached the unit once it
  // was accepted on an earlier edge, and for the two-block wait also while
  // the crossing offers it.
  block_t first_behind [block_t];
  block_t second_behind [block_t];
  block_t starts_pending [$];
  bit     start_watch    = 1'b0;
  int     start_one      = 0;
  int     start_two      = 0;
  int     start_last     = 0;
  int     start_sent     = 0;
  int     start_inserted = 0;
  int     start_early    = 0;

  // Blocks behind each start block, in crossing order
  always @(posedge clk) begin
    if (rst_n && source_valid && source_ready) begin
      foreach (starts_pending[i]) begin
        if (!first_behind.exists(starts_pending[i])) begin
          first_behind[starts_pending[i]] = source_data;
        end else if (!second_behind.exists(starts_pending[i])) begin
          second_behind[starts_pending[i]] = source_data;
        end
      end
      while (starts_pending.size() > 0 && second_behind.exists(starts_pending[0])) begin
        void'(starts_pending.pop_front());
      end
      if (is_start(source_data)) begin
        starts_pending.push_back(source_data);
      end
    end
  end

  function automatic bit reached_unit(input block_t block, input bit offer_counts);
    return (taken_cycle.exists(block) && taken_cycle[block] < core_cycle) ||
           (offer_counts && block_valid && block_data == block);
  endfunction

  always @(posedge clk) begin
    if (rst_n && start_watch && gate_open && u_dut.u_transmit.u_select.busy && u_dut.u_transmit.head_valid &&
        is_start(u_dut.u_transmit.head_data)) begin
      block_t head;
      int     position;
      int     index;
      int     age;
      int     delay;
      int     needed;
      int     arrived;
      bit     due;
      head     = u_dut.u_transmit.head_data;
      position = int'(u_dut.u_transmit.decided);
      if (!taken_cycle.exists(head)) begin
        check(1'b0, "start block at the head accepted from the crossing");
      end else begin
        index = taken_index[head];
        age   = taken_age[head] + core_cycle - taken_cycle[head];
        delay = int'(forward_delay);
        if (delay >= 459 && delay < 466) begin
          delay = 466;
        end
        due    = age >= delay && (index <= position || age >= delay + 32);
        needed = position == 49 ? 0 : index > position ? 2 : 1;

        arrived = 0;
        if (first_behind.exists(head) && reached_unit(first_behind[head], needed == 2)) begin
          arrived = 1;
          if (second_behind.exists(head) && reached_unit(second_behind[head], needed == 2)) begin
            arrived = 2;
          end
        end

        if (!due) begin
          start_early++;
          check(u_dut.u_transmit.u_select.send_idle,
                $sformatf("idle block inserted at position %0d ahead of a start block not yet due, %0d cycles old",
                          position, age));
        end else begin
          start_one  += int'(needed == 1);
          start_two  += int'(needed == 2);
          start_last += int'(needed == 0);
          if (arrived >= needed) begin
            start_sent++;
            check(u_dut.u_transmit.u_select.send_head,
                  $sformatf("start block of received block %0d sent at position %0d, %0d of %0d blocks behind it arrived",
                            index, position, arrived, needed));
          end else begin
            start_inserted++;
            check(u_dut.u_transmit.u_select.send_idle,
                  $sformatf("idle block inserted at position %0d ahead of the start block of received block %0d, %0d of %0d blocks behind it arrived",
                            position, index, arrived, needed));
          end
        end
      end
    end
  end

  function automatic void report_start_rule(input string name);
    $display("%s: start rule decisions, %0d needing one block behind, %0d needing two, %0d at position 49, %0d sent, %0d idle blocks inserted, %0d before the due time",
             name, start_one, start_two, start_last, start_sent, start_inserted, start_early);
  endfunction

  // Replay requests every low to high codewords until the source is empty,
  // then every packet block in order, inside its packet, with no underrun
  task automatic replay_and_check(input int codewords, input int low, input int high, input int packet_blocks);
    int request_at;
    request_at = $urandom_range(low, high);
    while (request_at < codewords - 10) begin
      wait_codewords(request_at);
      offer_request(int'(u_dut.u_retransmit.newest_seq) - $urandom_range(2, 11));
      request_at += $urandom_range(low, high);
    end
    wait_source_empty();
    wait_core(3000);

    report_underruns(5);
    check(underrun_count == 0, $sformatf("no underrun, %0d counted", underrun_count));
    check(compare_without_idles() == packet_blocks, $sformatf("all %0d packet blocks in order", packet_blocks));
    check_packets();
    check(orphan_count() == 0, $sformatf("every packet block inside its packet, %0d outside", orphan_count()));
    check(replay_count > 0 && deleted_count > 0, "replays sent and idle blocks deleted");
  endtask

  // Received codewords at the line rate with the forwarded stream made late
  // by replay requests, for a codeword 2 to 11 behind the newest one every
  // 6 to 15 codewords. Blocks enter the crossing no faster than one every 4
  // or 5 cycles, as the correction unit releases a backlog, so in catch-up
  // the deletion of late idle heads can leave the queue empty and a start
  // block can arrive alone. FORWARD_DELAY is at its reset value unless
  // +forward_delay sets it, and +codewords sets the length of the run.
  task automatic test_catchup(input int codewords);
    block_t stream [$];
    int     first;
    int     packet_blocks;
    int     delay;
    void'($value$plusargs("codewords=%d", codewords));
    if (!$value$plusargs("forward_delay=%d", delay)) begin
      delay = 476;
    end
    $timeformat(-9, 1, " ns", 0);
    forward_delay = 12'(delay);
    delete_margin = 8'd6;
    while (stream.size() < 50 * codewords) begin
      append_packet(stream, $urandom_range(64, 200), $urandom_range(0, 10));
    end
    while (stream.size() % 50 != 0) begin
      stream.push_back(IDLE_BLOCK);
    end
    packet_blocks = stream.size() - count_idles(stream);
    first = 300;
    for (int k = 0; k < stream.size() / 50; k++) begin
      for (int j = 0; j < 50; j++) begin
        push_spaced(stream[50 * k + j], first + 320 * k + 185 * j / 32, j, first + 320 * k + 456 + 13 * j / 4,
                    $urandom_range(4, 5));
      end
    end
    start_watch = 1'b1;
    start();

    replay_and_check(codewords, 6, 15, packet_blocks);
    $display("catchup: FORWARD_DELAY %0d, %0d replays, %0d idle blocks deleted, %0d inserted, %0d underruns", delay,
             replay_count, deleted_count, inserted_count, underrun_count);
    report_start_rule("catchup");
    check(start_one > 0 && start_two > 0 && start_sent > 0 && start_inserted > 0,
          "start rule decisions needing one and two blocks behind, with starts sent and waiting");
  endtask

  // Catch-up as in test_catchup, with the source standing for the
  // correction unit (engine_supply): a block every 3.25 cycles, block 0 of
  // the next codeword +pause cycles (9 unless set) after block 49 while the
  // unit moves to the next codeword, and up to +depth blocks (4 unless set)
  // held while the crossing is full. Each packet's start block is placed at
  // received block +start_at, or at 46 to 49 at random, so that packets
  // reach the end of their received codeword with few blocks in hand. A
  // replay is asked for every 4 to 9 codewords. +spacing_low=N replaces
  // the correction unit's model by a block every N to 5 cycles (random)
  // with the pause before each block 0, a supply that can be faster than
  // the correction unit's.
  task automatic test_pause(input int codewords);
    block_t stream [$];
    int     first;
    int     packet_blocks;
    int     delay;
    int     pause;
    int     start_at;
    int     target;
    int     spacing_low;
    void'($value$plusargs("codewords=%d", codewords));
    if (!$value$plusargs("spacing_low=%d", spacing_low)) begin
      spacing_low = 0;
    end
    if (!$value$plusargs("forward_delay=%d", delay)) begin
      delay = 476;
    end
    if (!$value$plusargs("pause=%d", pause)) begin
      pause = 9;
    end
    if (!$value$plusargs("depth=%d", engine_depth)) begin
      engine_depth = 4;
    end
    if (!$value$plusargs("start_at=%d", start_at)) begin
      start_at = -1;
    end
    $timeformat(-9, 1, " ns", 0);
    forward_delay = 12'(delay);
    delete_margin = 8'd6;
    while (stream.size() < 50 * codewords) begin
      target = start_at >= 0 ? start_at : $urandom_range(46, 49);
      while (stream.size() % 50 != target) begin
        stream.push_back(IDLE_BLOCK);
      end
      append_packet(stream, $urandom_range(64, 200), $urandom_range(1, 8));
    end
    while (stream.size() % 50 != 0) begin
      stream.push_back(IDLE_BLOCK);
    end
    packet_blocks = stream.size() - count_idles(stream);
    first = 300;
    for (int k = 0; k < stream.size() / 50; k++) begin
      for (int j = 0; j < 50; j++) begin
        push_spaced(stream[50 * k + j], first + 320 * k + 185 * j / 32, j, first + 320 * k + 456 + 13 * j / 4,
                    spacing_low == 0 ? 0 : j == 0 ? pause : $urandom_range(spacing_low, 5));
      end
    end
    engine_pause  = pause;
    engine_supply = spacing_low == 0;
    start_watch   = 1'b1;
    start();

    replay_and_check(codewords, 4, 9, packet_blocks);
    $display("pause: FORWARD_DELAY %0d, pause %0d, depth %0d, start at %0d, %0d replays, %0d idle blocks deleted, %0d inserted, %0d underruns",
             delay, pause, engine_depth, start_at, replay_count, deleted_count, inserted_count, underrun_count);
    report_start_rule("pause");
    // Start blocks from received blocks 46 to 49 are chosen at a lower
    // position in the underrun_cases runs, so none of them needs just one
    // block behind it and that kind is not required here.
    check(start_two > 0 && start_sent > 0 && start_inserted > 0,
          "start rule decisions needing two blocks behind, with starts sent and waiting");
  endtask

  // Received codewords at the line rate as in test_hold, with packets of 64
  // to 300 octets and FORWARD_DELAY at 459 or set by +forward_delay. Block 0
  // of each codeword enters the crossing 456 cycles after its stamp and is
  // shown to the unit at 458, the latest that rows 2 to 6 of the latency
  // table allow at 459.
  task automatic test_boundary(input int codewords);
    block_t stream [$];
    int     phase;
    int     delay;
    int     packet_blocks;
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    if (!$value$plusargs("forward_delay=%d", delay)) begin
      delay = 459;
    end
    $timeformat(-9, 1, " ns", 0);
    forward_delay = 12'(delay);
    delete_margin = 8'd6;
    while (stream.size() < 50 * codewords - 60) begin
      append_packet(stream, $urandom_range(64, 300), $urandom_range(0, 2));
    end
    packet_blocks = stream.size() - count_idles(stream);
    push_codewords(stream, codewords, 300 + phase);
    start();
    lag_watch = 1'b1;
    wait_source_empty();
    wait_core(1500);

    report_underruns(5);
    check(underrun_count == 0, $sformatf("no underrun, %0d counted", underrun_count));
    check(compare_without_idles() == packet_blocks, $sformatf("all %0d packet blocks in order", packet_blocks));
    check_packets();
    check(orphan_count() == 0, $sformatf("every packet block inside its packet, %0d outside", orphan_count()));
    // Row 7 of the latency table leaves 474 line bits, 42 cycles, from the
    // due time to the choice of a block. Packets start on the floor of 466
    // cycles where the delay lies below it, so the lag counts from there.
    check(lag_high - (delay < 466 ? 466 - delay : 0) <= 42, $sformatf("lag within row 7, highest lag %0d", lag_high));
    $display("boundary: FORWARD_DELAY %0d, phase %0d, lag %0d to %0d cycles, %0d idle blocks for held starts", delay,
             phase, lag_low, lag_high, hold_idles);
  endtask

  // Decisions with a start block at the head. An idle block is inserted
  // while the block behind it has not been accepted, at every position but
  // 49, and the start block is sent otherwise. The block behind is the next
  // one pushed.
  block_t alone_behind [block_t];
  block_t alone_pushed [$];
  int     alone_waits [block_t];
  bit     alone_watch    = 1'b0;
  int     alone_idles    = 0;
  int     alone_last     = 0;
  int     alone_staged   = 0;
  int     alone_unstable = 0;

  always @(posedge clk) begin
    if (rst_n && alone_watch && gate_open && u_dut.u_transmit.u_select.busy && u_dut.u_transmit.head_valid &&
        u_dut.u_transmit.head_start) begin
      block_t head;
      int     position;
      bit     behind;
      head     = u_dut.u_transmit.head_data;
      position = int'(u_dut.u_transmit.decided);
      behind   = alone_behind.exists(head) && taken_cycle.exists(alone_behind[head]) &&
                 taken_cycle[alone_behind[head]] < core_cycle;
      alone_unstable += int'(!u_dut.u_transmit.head_due || u_dut.u_transmit.u_select.hold);
      if (behind) begin
        check(u_dut.u_transmit.u_select.send_head,
              $sformatf("start block sent at position %0d once the block behind it is accepted", position));
      end else if (position == 49) begin
        check(u_dut.u_transmit.u_select.send_head, "start block sent alone at position 49");
      end else begin
        check(u_dut.u_transmit.u_select.send_idle,
              $sformatf("idle block inserted at position %0d ahead of a start block alone", position));
      end
      if (!alone_waits.exists(head)) begin
        alone_waits[head] = 0;
      end
      alone_waits[head] += int'(u_dut.u_transmit.u_select.send_idle);
      alone_idles       += int'(u_dut.u_transmit.u_select.send_idle);
      alone_last        += int'(u_dut.u_transmit.u_select.send_head && position == 49 && !behind);
      alone_staged      += int'(behind && taken_cycle[alone_behind[head]] == core_cycle - 1);
    end
  end

  // Stamped 520 cycles before its offer, so due and past its hold on arrival
  function automatic void push_behind(input block_t block, input int not_before, input int index);
    push(block, -520, not_before);
    source[$].index = index;
    if (alone_pushed.size() > 0 && is_start(alone_pushed[$])) begin
      alone_behind[alone_pushed[$]] = block;
    end
    alone_pushed.push_back(block);
  endfunction

  task automatic wait_position(input int position);
    do begin
      @(negedge clk);
    end while (int'(u_dut.u_transmit.decided) != position);
  endtask

  function automatic int sent_index(input block_t block);
    foreach (sent_blocks[i]) begin
      if (sent_blocks[i] == block) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Start blocks due at once and never held. A lone start block is the last
  // block of its direction, as after a loss of lock, offered when each of
  // the 50 positions is next, half of them right behind a short packet. A
  // followed start block has the rest of its packet offered 1 to 210
  // cycles after it.
  task automatic test_start_alone();
    block_t lone [$];
    block_t followed [$];
    int     gaps [$];
    int     lengths [$];
    int     errors;
    int     wait_low;
    int     wait_high;
    $timeformat(-9, 1, " ns", 0);
    forward_delay = 12'd476;
    delete_margin = 8'd6;
    start();
    alone_watch = 1'b1;
    wait_codewords(3);

    // Lone start blocks
    for (int round = 0; round < 50; round++) begin
      int limit;
      wait_position(round * 7 % 50);
      if (round % 2 == 1) begin
        push_behind(start_block(), core_cycle, 0);
        push_behind(data_block(), 0, 1);
        push_behind(terminate_block(round % 8), 0, 2);
      end
      lone.push_back(start_block());
      push_behind(lone[$], core_cycle, 49 - round);
      errors = underrun_count;
      limit  = core_cycle + 1000;
      while (underrun_count == errors && core_cycle < limit) begin
        @(negedge clk);
      end
      check(underrun_count == errors + 1, $sformatf("lone start block %0d closed by one underrun", round));
      wait_core(200);
    end

    // Followed start blocks
    for (int gap = 1; gap <= 40; gap++) begin
      gaps.push_back(gap);
    end
    for (int gap = 60; gap <= 210; gap += 30) begin
      gaps.push_back(gap);
    end
    foreach (gaps[round]) begin
      int now;
      wait_position(round % 6);
      now = core_cycle;
      followed.push_back(start_block());
      lengths.push_back(2 + round % 5);
      push_behind(followed[$], now, 49 - round % 50);
      push_behind(data_block(), now + gaps[round], 0);
      repeat (round % 5) begin
        push_behind(data_block(), 0, 0);
      end
      push_behind(terminate_block(round % 8), 0, 0);
      wait_source_empty();
      wait_core(300);
    end
    wait_core(1500);

    // Lone start blocks on the line
    wait_low  = 99;
    wait_high = -1;
    foreach (lone[round]) begin
      int index;
      index = sent_index(lone[round]);
      check(index >= 0 && index % 50 == 49, $sformatf("lone start block %0d sent at position 49", round));
      if (index >= 0 && index + 21 < sent_blocks.size()) begin
        check(sent_blocks[index + 1] == ERROR_BLOCK, $sformatf("error block after lone start block %0d", round));
        for (int k = 2; k < 22; k++) begin
          check(sent_blocks[index + k] == IDLE_BLOCK, $sformatf("idle blocks after the error block %0d", round));
        end
      end
      if (alone_waits.exists(lone[round])) begin
        wait_low  = alone_waits[lone[round]] < wait_low ? alone_waits[lone[round]] : wait_low;
        wait_high = alone_waits[lone[round]] > wait_high ? alone_waits[lone[round]] : wait_high;
      end
    end
    foreach (error_chosen_position[i]) begin
      check(error_chosen_position[i] == 0, $sformatf("error block %0d at position 0", i));
    end
    check(underrun_count == lone.size(), $sformatf("%0d underruns for %0d lone start blocks", underrun_count,
          lone.size()));

    // Followed start blocks on the line
    foreach (followed[round]) begin
      int index;
      int first;
      index = sent_index(followed[round]);
      first = 0;
      while (first < alone_pushed.size() && alone_pushed[first] != followed[round]) begin
        first++;
      end
      check(index >= 0, $sformatf("followed start block %0d sent", round));
      for (int k = 1; k <= lengths[round]; k++) begin
        check(index >= 0 && index + k < sent_blocks.size() && sent_blocks[index + k] == alone_pushed[first + k],
              $sformatf("packet %0d whole, gap %0d cycles", round, gaps[round]));
      end
    end

    check(compare_without_idles() == alone_pushed.size(), $sformatf("all %0d blocks in order", alone_pushed.size()));
    check_packets();
    check(orphan_count() == 0, $sformatf("every packet block inside its packet, %0d outside", orphan_count()));
    check(alone_unstable == 0, $sformatf("start blocks due and not held, %0d decisions not", alone_unstable));
    check(alone_last == lone.size(), $sformatf("%0d start blocks sent alone at position 49", alone_last));
    check(alone_idles > 0, "idle blocks inserted for start blocks alone");
    check(alone_staged > 0, "decision with the block behind in the arrival stage");
    check(wait_high >= 40 && wait_low <= 10, "lone start blocks arrive across the codeword");
    $display("start_alone: %0d lone and %0d followed start blocks, %0d idle blocks for them, lone waits of %0d to %0d positions, %0d decisions with the block behind arriving, %0d underruns",
             lone.size(), followed.size(), alone_idles, wait_low, wait_high, alone_staged, underrun_count);
  endtask

  // Window edges, the newest codeword, six requests and the debt
  task automatic test_replay();
    int newest;
    int accepted_list [$];
    forward_delay = 12'd0;
    delete_margin = 8'd6;
    push_idles(50 * 400, 0);
    start();

    // A number not yet sent, the codeword still being written, and the
    // first codeword after reset
    while (u_dut.u_retransmit.newest_seq != 5'd3) begin
      @(negedge clk);
    end
    offer_request(20);
    wait_outcomes(1);
    offer_request(3);
    wait_outcomes(2);
    offer_request(0);
    wait_outcomes(3);
    check(outcomes[0] == IGNORED, "request ahead of the window ignored");
    check(outcomes[1] == ACCEPTED, "request for the codeword being written accepted");
    check(outcomes[2] == ACCEPTED, "request for the first codeword accepted");

    // Just after a commit, the slot being overwritten has left the window
    while (u_dut.u_retransmit.newest_seq != 5'd30) begin
      @(negedge clk);
    end
    wait_commit_new();
    newest = int'(u_dut.u_retransmit.newest_seq);
    offer_request(newest - 24);
    wait_outcomes(4);
    offer_request(newest - 23);
    wait_outcomes(5);
    check(outcomes[3] == IGNORED, "request for the slot being overwritten ignored");
    check(outcomes[4] == ACCEPTED, "oldest codeword in the window accepted");

    // Six back to back, while no idle block is late enough to be deleted
    wait_debt_repaid();
    delete_margin = 8'd255;
    wait_commit_new();
    newest = int'(u_dut.u_retransmit.newest_seq);
    for (int i = 1; i <= 6; i++) begin
      offer_request(newest - i);
    end
    wait_outcomes(11);
    for (int i = 5; i < 10; i++) begin
      check(outcomes[i] == ACCEPTED, $sformatf("request %0d of six accepted", i - 4));
    end
    check(outcomes[10] == REFUSED, "sixth request refused");
    check(outstanding_peak == 5, $sformatf("five outstanding at most, peak %0d", outstanding_peak));

    // Deleted idle blocks pay the debt back
    delete_margin = 8'd6;
    wait_debt_repaid();
    wait_core(1000);
    check(outstanding == 3'd0, "debt repaid");

    foreach (outcomes[i]) begin
      if (outcomes[i] == ACCEPTED) begin
        accepted_list.push_back(requested[i]);
      end
    end
    check(replayed.size() == accepted_list.size(), $sformatf("%0d replays sent for %0d accepted",
          replayed.size(), accepted_list.size()));
    foreach (replayed[i]) begin
      if (i < accepted_list.size()) begin
        check(replayed[i] == accepted_list[i], "replays in the order of acceptance");
      end
    end
    check(replay_previous.size() > 0 && replay_previous[0] == 3, "newest codeword replayed right after itself");
    $display("replay: %0d requests, %0d accepted, %0d sent, peak of %0d outstanding", requested.size(),
             accepted_list.size(), replayed.size(), outstanding_peak);
  endtask

  // Transmit reset alone, then core reset, in mid-traffic
  task automatic test_reset();
    forward_delay = 12'd40;
    while (source.size() < 50 * 60) begin
      push_packet($urandom_range(1, 20), $urandom_range(0, 7), 0);
      push_idles($urandom_range(0, 3), 0);
    end
    start();
    wait_codewords(10);

    // tx_rst_n: zero words, then the stream resumes at an unknown bit
    @(negedge tx_clk);
    tx_rst_n     = 1'b0;
    line_checked = 1'b0;
    repeat (40) @(negedge tx_clk);
    tx_rst_n     = 1'b1;
    line_started = 1'b0;
    line_align   = 1'b1;
    search_count = 0;
    line_checked = 1'b1;
    wait_codewords(20);

    // rst_n: the stream restarts with SEQ 0 at the first word
    line_checked = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    wait_core(20);
    line_started = 1'b0;
    collected    = 0;
    expected_seq = 0;
    line_checked = 1'b1;
    rst_n = 1'b1;
    wait_codewords(30);
    check(previous_seq >= 0 && previous_seq < 12, "SEQ restarted after the core reset");
  endtask

`ifdef GATE_IN_LOOP
  // ==========================================================================
  // Tests with the gate in the loop
  // ==========================================================================

  // 72 pair steps in 128 cycles at line rate
  localparam real STEP_SHARE = 72.0 / 128.0;

  // Packets at full load: steps at the line rate and the closed share
  task automatic test_gate_traffic(input int codewords);
    int compared;
    forward_delay = 12'd40;
    push_idles(2, 0);
    while (source.size() < 50 * codewords + 200) begin
      push_packet($urandom_range(1, 40), $urandom_range(0, 7), 0);
      push_idles($urandom_range(0, 3), 0);
    end
    msg_run = 1'b1;
    start();
    wait_core(3000);
    restart_shares();
    wait_codewords(codewords);
    msg_run = 1'b0;

    compared = compare_without_idles();
    check(compared > 40 * (codewords - 12), $sformatf("%0d blocks compared", compared));
    check_packets();
    check(underrun_count == 0, "no underrun");
    $display("gate_traffic: closed in %0.2f%% of %0d cycles, steps in %0.3f%%, %0d blocks taken",
             100.0 * closed_share(), gate_cycles, 100.0 * step_share(), blocks_taken);
    check(step_share() > STEP_SHARE - 0.003 && step_share() < STEP_SHARE + 0.003, "steps at the line rate");
    check(closed_share() > 0.25 && closed_share() < 1.0 - STEP_SHARE, "closed share at line rate");
  endtask

  // Block 0 of a codeword enters the crossing two cycles before the end of
  // rows 2 to 6, so that the unit is shown it 458 cycles after its stamp,
  // mostly in a cycle whose coming edge pacing leaves shut. With
  // FORWARD_DELAY at F it must be taken within F - 458 cycles of that, which
  // is on its first edge at the lower bound of 458, and its first bit must
  // leave within row 7 of its due time.
  localparam int      ROWS_2_TO_6 = 458;
  localparam realtime ROW_7       = 59.78;

  task automatic test_gate_due();
    int      delay;
    int      next_cycle;
    int      blocks;
    int      shut;
    int      late;
    int      misplaced;
    int      wait_most;
    realtime due_time;
    realtime worst;
    if (!$value$plusargs("forward_delay=%d", delay)) begin
      delay = ROWS_2_TO_6;
    end
    forward_delay = 12'(delay);
    offer_closed  = 1'b1;
    blocks        = 200;
    next_cycle    = 300;
    for (int i = 0; i < blocks; i++) begin
      next_cycle += $urandom_range(30, 700);
      push(data_block(), CROSSING_CYCLES - ROWS_2_TO_6, next_cycle);
    end
    start();
    wait_source_empty();
    wait_core(1500);

    shut      = 0;
    late      = 0;
    misplaced = 0;
    wait_most = 0;
    worst     = 0.0;
    foreach (sent_blocks[i]) begin
      block_t block;
      block = sent_blocks[i];
      if (block != IDLE_BLOCK && shown_cycle.exists(block) && taken_cycle.exists(block)) begin
        int waited;
        waited     = taken_cycle[block] - shown_cycle[block];
        wait_most  = waited > wait_most ? waited : wait_most;
        late      += int'(waited > delay - ROWS_2_TO_6);
        shut      += int'(!shown_paced[block]);
        misplaced += int'(shown_age[block] != ROWS_2_TO_6);
        due_time   = accepted_time[block] - real'(waited) + real'(delay - ROWS_2_TO_6);
        worst      = sent_time[i] - due_time > worst ? sent_time[i] - due_time : worst;
      end
    end
    $display("gate_due: FORWARD_DELAY %0d, %0d of %0d blocks shown on an edge that pacing leaves shut, %0d taken after their due cycle, wait up to %0d cycles, due to first bit up to %0.1f ns",
             delay, shut, blocks, late, wait_most, worst);
    check(compare_without_idles() == blocks, "blocks in order");
    check(misplaced == 0, $sformatf("every block shown %0d cycles after its stamp, %0d not", ROWS_2_TO_6, misplaced));
    check(shut > blocks / 2, "most blocks shown on an edge that pacing leaves shut");
    check(late == 0, $sformatf("block taken by its due cycle with FORWARD_DELAY at %0d", delay));
    check(worst <= ROW_7, $sformatf("first bit within %0.2f ns of the due time", ROW_7));
  endtask

  // Isolated blocks entering the empty crossing output, mostly in a cycle
  // whose coming edge pacing leaves shut, then bursts behind a queue whose
  // head is not yet due, which wait at the crossing output for room
  task automatic test_gate_coming();
    block_t isolated [$];
    int     next_cycle;
    int     shut;
    int     missed;
    forward_delay = 12'd40;
    offer_closed  = 1'b1;
    next_cycle    = 300;
    for (int i = 0; i < 300; i++) begin
      next_cycle += $urandom_range(20, 300);
      isolated.push_back(data_block());
      push(isolated[i], 0, next_cycle);
    end
    start();
    wait_source_empty();
    wait_core(500);

    offer_closed  = 1'b0;
    forward_delay = 12'd300;
    next_cycle    = core_cycle;
    for (int burst = 0; burst < 20; burst++) begin
      next_cycle += 700;
      for (int i = 0; i < 10; i++) begin
        push(data_block(), 0, next_cycle);
      end
    end
    wait_source_empty();
    wait_core(1500);

    shut   = 0;
    missed = 0;
    foreach (isolated[i]) begin
      block_t block;
      block = isolated[i];
      if (shown_cycle.exists(block) && shown_room[block] && !shown_paced[block]) begin
        shut++;
        missed += int'(!taken_cycle.exists(block) || taken_cycle[block] != shown_cycle[block]);
      end
    end
    $display("gate_coming: %0d of %0d isolated blocks shown with room on an edge that pacing leaves shut, %0d not taken on it, %0d cycles of waiting for room with the unit inactive",
             shut, isolated.size(), missed, quiet_waits);
    check(compare_without_idles() == isolated.size() + 200, "blocks in order");
    check(shut > isolated.size() / 2, "most isolated blocks shown on an edge that pacing leaves shut");
    check(missed == 0, "isolated blocks taken on the edge that ends their first cycle");
    check(quiet_waits > 0, "blocks wait for room while the unit is inactive");
  endtask

  // tx_rst_n alone for 10 us at full load: the unit keeps stepping at the
  // line rate on the line model, keeps taking blocks and keeps the gate's
  // pattern, and the line resumes inside a codeword.
  task automatic test_gate_flush();
    real before_closed;
    real before_steps;
    real before_blocks;
    forward_delay = 12'd40;
    while (source.size() < 50 * 120) begin
      push_packet($urandom_range(1, 20), $urandom_range(0, 7), 0);
      push_idles($urandom_range(0, 3), 0);
    end
    start();
    wait_codewords(4);
    restart_shares();
    wait_codewords(14);
    before_closed = closed_share();
    before_steps  = step_share();
    before_blocks = real'(blocks_taken) / real'(gate_cycles);

    @(negedge tx_clk);
    tx_rst_n     = 1'b0;
    line_checked = 1'b0;
    wait_core(50);
    restart_shares();
    wait_core(10000);
    $display("gate_flush: before the reset closed %0.2f%%, steps %0.3f%%, %0.4f blocks a cycle; during it closed %0.2f%%, steps %0.3f%%, %0.4f blocks a cycle",
             100.0 * before_closed, 100.0 * before_steps, before_blocks, 100.0 * closed_share(), 100.0 * step_share(),
             real'(blocks_taken) / real'(gate_cycles));
    check(step_share() > STEP_SHARE - 0.003 && step_share() < STEP_SHARE + 0.003, "steps at the line rate during the flush");
    check(closed_share() > before_closed - 0.02 && closed_share() < before_closed + 0.02,
          "closed share during the flush as before it");
    check(real'(blocks_taken) / real'(gate_cycles) > 0.95 * before_blocks, "blocks taken at the same rate during the flush");
    @(negedge tx_clk);
    tx_rst_n     = 1'b1;
    line_started = 1'b0;
    line_align   = 1'b1;
    search_count = 0;
    line_checked = 1'b1;
    wait_codewords(codeword_count + 6);
    check(underrun_count == 0, "no underrun");
  endtask

`endif

  // ==========================================================================
  // Main
  // ==========================================================================

  string test;

  initial begin
    build_reference();
    if (!$value$plusargs("test=%s", test)) begin
      test = "traffic";
    end
    offer_closed = $test$plusargs("closed_offers");
    case (test)
      "latency":  test_latency();
      "traffic":  test_traffic(400);
      "rules":    test_rules();
      "underrun": test_underrun();
      "replay":   test_replay();
      "margin":   test_margin();
      "reset":    test_reset();
      "hold":     test_hold(300);
      "catchup":  test_catchup(1000);
      "boundary": test_boundary(300);
      "pause":    test_pause(400);
      "start_alone": test_start_alone();
`ifdef GATE_IN_LOOP
      "gate_traffic": test_gate_traffic(120);
      "gate_due":     test_gate_due();
      "gate_coming":  test_gate_coming();
      "gate_flush":   test_gate_flush();
`endif
      default:    $fatal(1, "unknown test %s", test);
    endcase

    check(bad_codewords == 0, "every codeword decodes");
    check(line_gaps == 0, "no gap in the line");
    $display("%s: %0d codewords, %0d replays, ppm %0d", test, codeword_count, replay_count, ppm);
`ifdef GATE_IN_LOOP
    if (gate_cycles > 0) begin
      $display("%s: gate closed in %0.2f%% of %0d cycles", test, 100.0 * closed_share(), gate_cycles);
    end
`endif
    if (level_watch) begin
      $display("%s: FIFO level %0d to %0d words as the write side sees it", test, level_low, level_high);
    end
    $display("%s: %0d checks passed, %0d failed", test, passed, failed);
    if (failed != 0) begin
      $fatal(1, "transmit path bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "bench timeout");
  end

endmodule
