// ============================================================================
// replay_banks_tb.sv: replays served by every retransmit memory
// ============================================================================

module replay_banks_tb;

  import bench_line_pkg::*;
  import bench_board_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime LINE_PERIOD  = 2.844;
  localparam realtime SCAN_PERIOD  = 10.0;
  localparam realtime WATCHDOG     = 150000.0;
  localparam int      SLOTS        = 24;
  localparam int      MEMORIES     = 6;
  localparam int      REPLAY_LIMIT = 5;
  localparam int      IDLE_WANTED  = 4;
  localparam int      ATTEMPTS     = 14;
  localparam int      NEAREST      = -4;
  localparam int      FARTHEST     = -9;

  localparam logic [3:0] REG_REPLAYED       = 4'h9;
  localparam logic [3:0] REG_REPLAY_REFUSED = 4'hA;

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

  far_end #(.PORT(0)) u_far_a (
    .clk  (rxa_clk),
    .data (rxa_data)
  );

  far_end #(.PORT(1)) u_far_b (
    .clk  (rxb_clk),
    .data (rxb_data)
  );

  // ==========================================================================
  // Replays by memory
  // ==========================================================================

  // Per direction carried: replays served by each memory, the largest number
  // of codewords written since that memory's last write when it served one,
  // and the slots replayed.
  int    served      [2][MEMORIES];
  int    idle_most   [2][MEMORIES];
  string slots_shown [2];
  int    lag         [2];
  bit    lag_known   [2];

  function automatic string transmit_name(int d);
    return d == 0 ? "transmit B" : "transmit A";
  endfunction

  function automatic int memory_of(int d, longint index);
    longint slot;
    slot = (index - reset_index[d]) % SLOTS;
    return int'(slot % MEMORIES);
  endfunction

  function automatic bit all_served(int d);
    for (int m = 0; m < MEMORIES; m++) begin
      if (served[d][m] == 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit idle_served(int d);
    for (int m = 0; m < MEMORIES; m++) begin
      if (idle_most[d][m] >= IDLE_WANTED) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Offset for the next request. The newest codeword at its arrival is
  // predicted from the last request's aim. Offset -4 is taken while no
  // replay has come from a memory idle for four codewords, if it reaches a
  // memory still unserved or every memory is served already.
  function automatic int next_offset(int d);
    longint newest;
    if (!lag_known[d]) begin
      return NEAREST;
    end
    newest = last_new_index[d] + lag[d];
    if (!idle_served(d) && (served[d][memory_of(d, newest + NEAREST)] == 0 || all_served(d))) begin
      return NEAREST;
    end
    for (int offset = NEAREST; offset >= FARTHEST; offset--) begin
      if (served[d][memory_of(d, newest + offset)] == 0) begin
        return offset;
      end
    end
    return NEAREST;
  endfunction

  // Idle blocks alone on the direction pay back the debt of the replays
  task automatic repay(int d);
    traffic[d] = TRAFFIC_IDLE;
    wait_codewords(d, 12);
    outstanding[d] = 0;
    traffic[d] = TRAFFIC_RANDOM;
    wait_codewords(d, 1);
  endtask

  // One request and the replay that serves it. Its number is chosen by the
  // far end as the start character leaves, and the accepted entry stays
  // queued until the replay has been checked on the line.
  task automatic request_replay(int port, int offset);
    int             d;
    int             accepted;
    int             seen;
    int             memory;
    int             idle;
    longint         called;
    longint         target;
    longint         slot;
    realtime        deadline;
    replay_expect_t entry;
    d        = 1 - port;
    accepted = expect_accepted[d];
    seen     = replays_seen[d];
    called   = last_new_index[d];
    if (expect_ignored[d] != 0 || expect_refused[d] != 0) begin
      return;
    end
    push_character(port, 5'd0, 1'b1, offset);
    push_character(port, 5'd0, 1'b0, 0);
    wait_sent(port);
    if (expect_ignored[d] != 0 || expect_refused[d] != 0) begin
      fail($sformatf("%s: a request at offset %0d was aimed outside the window or over the limit",
                     transmit_name(d), offset));
      return;
    end
    if (expect_accepted[d] == accepted) begin
      wait_codewords(port, 1);
      return;
    end
    if (replay_expected[d].size() == 0) begin
      fail($sformatf("%s: the accepted request left no entry to check", transmit_name(d)));
      return;
    end
    entry        = replay_expected[d][$];
    target       = longint'(entry.not_before) + offset;
    lag[d]       = int'(longint'(entry.not_before) - called);
    lag_known[d] = 1'b1;
    if (5'(target + seq_base[d]) != entry.seq) begin
      fail($sformatf("%s: SEQ %0d requested for codeword %0d", transmit_name(d), entry.seq, target));
    end

    // The line monitor checks the replay bit for bit against the codeword
    // first sent under its number.
    deadline = $realtime + 6.0 * tx_codeword_time;
    while (replays_seen[d] == seen && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (replays_seen[d] != seen + 1) begin
      fail($sformatf("%s: no good replay of SEQ %0d seen", transmit_name(d), entry.seq));
      return;
    end
    slot   = (target - reset_index[d]) % SLOTS;
    memory = int'(slot % MEMORIES);
    idle   = int'((last_new_index[d] - target) % MEMORIES);
    served[d][memory] = served[d][memory] + 1;
    if (idle > idle_most[d][memory]) begin
      idle_most[d][memory] = idle;
    end
    slots_shown[d] = {slots_shown[d], $sformatf(" %0d/%0d", slot, memory)};
    note($sformatf("%s replayed SEQ %0d: slot %0d, memory %0d, %0d codewords after it, memory idle for %0d",
                   transmit_name(d), entry.seq, slot, memory, last_new_index[d] - target, idle));
    wait_codewords(port, 1);
  endtask

  task automatic replay_banks(int port);
    int d;
    d = 1 - port;
    while (last_new_index[d] - reset_index[d] < longint'(1 - FARTHEST + 2)) begin
      @(posedge core_clk);
    end
    for (int attempt = 0; attempt < ATTEMPTS && !(all_served(d) && idle_served(d)); attempt++) begin
      if (outstanding[d] >= REPLAY_LIMIT) begin
        repay(d);
      end
      request_replay(port, next_offset(d));
    end
  endtask

  // ==========================================================================
  // End of the run
  // ==========================================================================

  task automatic check_register(logic [3:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    bit          answered;
    config_read(address, value, answered);
    note($sformatf("%s reads %h", what, value));
    if (value !== expected) begin
      fail($sformatf("%s reads %h, %h expected", what, value, expected));
    end
  endtask

  function automatic void check(bit condition, string reason);
    if (!condition) begin
      fail(reason);
    end
  endfunction

  task automatic verdict(string reason);
    fail(reason);
    finish_bench();
  endtask

  task automatic finish_bench();
    for (int d = 1; d >= 0; d--) begin
      $display("REPLAYS %s: slot/memory%s", transmit_name(d), slots_shown[d]);
      $display("REPLAYS %s: per memory %0d %0d %0d %0d %0d %0d, longest idle %0d %0d %0d %0d %0d %0d",
               transmit_name(d), served[d][0], served[d][1], served[d][2], served[d][3], served[d][4],
               served[d][5], idle_most[d][0], idle_most[d][1], idle_most[d][2], idle_most[d][3],
               idle_most[d][4], idle_most[d][5]);
      if (!all_served(d)) begin
        fail($sformatf("%s: some retransmit memory served no replay", transmit_name(d)));
      end
      if (!idle_served(d)) begin
        fail($sformatf("%s: no replay came from a memory idle for %0d codewords", transmit_name(d), IDLE_WANTED));
      end
      if (replay_expected[d].size() != 0) begin
        fail($sformatf("%s never sent %0d accepted replays", transmit_name(d), replay_expected[d].size()));
      end
      if (lock_falls[d] != 0) begin
        fail($sformatf("port %s lost lock %0d times", port_name(d), lock_falls[d]));
      end
    end
    $display("SUMMARY replay_banks: codewords sent %0d/%0d, blocks delivered %0d/%0d, replays %0d/%0d",
             sent_count[0], sent_count[1], delivered[0], delivered[1], replays_seen[1], replays_seen[0]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    clear_board();
    build_tables();
    rst_n         = 1'b0;
    rxa_rst_n     = 1'b0;
    rxb_rst_n     = 1'b0;
    tx_rst_n      = 1'b0;
    status_watch  = 1'b0;
    core_rise     = 0.0;
    replays_done  = 0;
    for (int p = 0; p < 2; p++) begin
      lock_previous[p]  = 1'b0;
      lock_falls[p]     = 0;
      lock_rise_time[p] = 0.0;
      lead_full[p]      = 5;
      lead_receive[p]   = 5;
      slots_shown[p]    = "";
      lag[p]            = 0;
      lag_known[p]      = 1'b0;
      errors_default[p] = CORRECTABLE;
      for (int m = 0; m < MEMORIES; m++) begin
        served[p][m]    = 0;
        idle_most[p][m] = 0;
      end
    end
    if (!$value$plusargs("period_ns=%f", core_cycle)) begin
      core_cycle = 1.0;
    end
    rx_period[0]     = LINE_PERIOD;
    rx_period[1]     = LINE_PERIOD;
    tx_codeword_time = 112.5 * LINE_PERIOD;
    #10.0;

    bring_up();
    align_requests(0);
    align_requests(1);

    // Lock is lost only by the receive resets above
    lock_falls[0] = 0;
    lock_falls[1] = 0;

    // Transmit A through port A and transmit B through port B, side by side
    -> replays_start;
    wait (replays_done == 2);

    check_register(REG_REPLAYED, {16'(expect_accepted[0]), 16'(expect_accepted[1])}, "REPLAYED");
    check_register(REG_REPLAY_REFUSED, 32'h0000_0000, "REPLAY_REFUSED");
    finish_bench();
  end

  // A coverage build can split a long initial block between a fork's
  // declaration and its use, so the two request sequences run as processes
  // of their own instead.
  event replays_start;
  int   replays_done;

  initial begin
    @(replays_start);
    replay_banks(0);
    replays_done = replays_done + 1;
  end

  initial begin
    @(replays_start);
    replay_banks(1);
    replays_done = replays_done + 1;
  end

  initial begin
    #(WATCHDOG);
    verdict($sformatf("watchdog: the run did not finish in %0.0f ns", WATCHDOG));
  end

endmodule
