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

  localparam logic [3:0] KIND_READ          = 4'h5;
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

  // ==========================================================================
  // Device, far ends and line monitors
  // ==========================================================================

  logic        rst_n;
  logic        rxa_rst_n;
  logic        rxb_rst_n;
  logic        tx_rst_n;
  logic [31:0] rxa_data;
  logic [31:0] rxb_data;
  logic [31:0] txa_data;
  logic [31:0] txb_data;
  logic        status_lock_a;
  logic        status_lock_b;
  logic        status_uncorrect_a;
  logic        status_uncorrect_b;
  logic        status_config_error;
  logic [15:0] scan_out;

  // Every port but the scan inputs has a signal of its own name here
  repeater_pcs dut (
    .*,
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0)
  );

  far_end #(.PORT(0)) u_far_a (
    .clk  (rxa_clk),
    .data (rxa_data)
  );

  far_end #(.PORT(1)) u_far_b (
    .clk  (rxb_clk),
    .data (rxb_data)
  );

  // Transmit A carries direction B, and transmit B direction A
  line_monitor #(.DIRECTION(1)) u_monitor_a (
    .clk  (tx_clk),
    .data (txa_data)
  );

  line_monitor #(.DIRECTION(0)) u_monitor_b (
    .clk  (tx_clk),
    .data (txb_data)
  );

  // ==========================================================================
  // Lock watch
  // ==========================================================================

  bit      status_watch;
  bit      lock_previous  [2];
  int      lock_falls     [2];
  realtime lock_rise_time [2];

  function automatic bit locked(int port);
    return port == 0 ? status_lock_a : status_lock_b;
  endfunction

  always @(negedge core_clk) begin
    if (status_watch) begin
      for (int p = 0; p < 2; p++) begin
        if (locked(p) && !lock_previous[p]) begin
          lock_rise_time[p] = $realtime;
        end
        if (!locked(p) && lock_previous[p]) begin
          lock_falls[p] = lock_falls[p] + 1;
        end
        lock_previous[p] = locked(p);
      end
    end
  end

  // ==========================================================================
  // Line timing
  // ==========================================================================

  function automatic string port_name(int port);
    return port == 0 ? "A" : "B";
  endfunction

  function automatic string transmit_name(int d);
    return d == 0 ? "transmit B" : "transmit A";
  endfunction

  task automatic rx_edge(int port);
    if (port == 0) begin
      @(posedge rxa_clk);
    end else begin
      @(posedge rxb_clk);
    end
  endtask

  task automatic set_rx_reset(int port, logic value);
    if (port == 0) begin
      rxa_rst_n = value;
    end else begin
      rxb_rst_n = value;
    end
  endtask

  task automatic wait_codeword_end(int port, int c, output realtime at);
    longint word;
    while (sent_count[port] <= c) begin
      @(posedge core_clk);
    end
    word = (sent_first_bit[port][c] + CODEWORD_BITS - 1) / 32;
    while (words_driven[port] < word + 2) begin
      @(posedge core_clk);
    end
    at = capture_time[port][word & (WORD_RING - 1)];
  endtask

  task automatic wait_codewords(int port, int count);
    int target;
    target = sent_count[port] + count;
    while (sent_count[port] < target) begin
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Lock acquisition
  // ==========================================================================

  // As in the top-level testbench, a port is released on a receive edge in
  // a fixed part of the core cycle, and lead-in lengths around the last one
  // that locked are tried until the port locks at its first boundary.
  localparam int  LEAD_SHORTEST = 3;
  localparam int  LEAD_LONGEST  = 8;
  localparam int  LEAD_ATTEMPTS = 20;
  localparam real PIN_EARLIEST  = 0.3;
  localparam real PIN_WIDTH     = 0.1;

  int lead_full    [2];
  int lead_receive [2];

  function automatic int lead_guess(int base, int attempt);
    int found;
    int step;
    int value;
    if (attempt % 2 == 0) begin
      return base;
    end
    found = -1;
    value = base;
    for (int i = 1; found < (attempt / 2) % (LEAD_LONGEST - LEAD_SHORTEST); i++) begin
      step  = (i + 1) / 2;
      value = (i % 2 == 1) ? base + step : base - step;
      if (value >= LEAD_SHORTEST && value <= LEAD_LONGEST) begin
        found = found + 1;
      end
    end
    return value;
  endfunction

  task automatic pinned_edge(int port);
    real phase;
    do begin
      rx_edge(port);
      phase = ($realtime - core_rise) / core_period;
    end while (phase < PIN_EARLIEST || phase >= PIN_EARLIEST + PIN_WIDTH);
  endtask

  task automatic release_port(int port, int lead);
    rx_edge(port);
    restart_words[port]   = lead;
    restart_request[port] = 1'b1;
    forbid[port]          = 1'b0;
    #0.25;
    set_rx_reset(port, 1'b1);
    wait (!restart_request[port]);
  endtask

  task automatic wait_lock(int port, int first, output bit ok);
    realtime ended;
    realtime deadline;
    wait_codeword_end(port, restart_first[port] + first - 1, ended);
    deadline = ended + verdict_delay[port] + 200.0;
    while (!locked(port) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    ok = locked(port);
    if (ok) begin
      verdict_delay[port] = lock_rise_time[port] - ended;
    end
  endtask

  function automatic void restart_checker(int d);
    synced[d] = 1'b0;
    open_window(d, 1'b1);
    line_window[d] = 1'b1;
  endfunction

  task automatic settle(int d, int expected);
    realtime deadline;
    deadline = $realtime + 3000.0;
    while (!(synced[d] && framed[d] && first_forwarded[d] >= 0) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!(synced[d] && framed[d] && first_forwarded[d] >= 0)) begin
      fail($sformatf("direction %s: forwarded traffic did not resume", port_name(d)));
    end else if (first_forwarded[d] != expected) begin
      fail($sformatf("direction %s: codeword %0d was forwarded first, %0d expected",
                     port_name(d), first_forwarded[d], expected));
    end
    close_window(d);
    line_window[d] = 1'b0;
  endtask

  // Side processes of the bring-up. The mutant check's Verilator build of
  // this bench fails on a fork inside a task ("'__Vfork_3__sync' was not
  // declared"), so the bring-up hands the steps that run side by side to
  // these processes, one for each port and one for each reset release, and
  // waits until each has acknowledged its request. Requests and
  // acknowledgements are counts, so that no request is missed the way an
  // event can be.
  typedef enum int {JOB_RELEASE, JOB_LOCK, JOB_SETTLE} job_kind_t;
  job_kind_t job_kind [2];
  int        job_arg  [2];
  bit        job_ok   [2];
  int        job_req  [2];
  int        job_ack  [2];
  int        resets_req;
  int        core_ack;
  int        tx_ack;

  task automatic run_job(int port);
    case (job_kind[port])
      JOB_RELEASE: release_port(port, job_arg[port]);
      JOB_LOCK:    wait_lock(port, job_arg[port], job_ok[port]);
      default:     settle(port, job_arg[port]);
    endcase
  endtask

  for (genvar p = 0; p < 2; p++) begin : g_job
    initial forever begin
      wait (job_req[p] != job_ack[p]);
      run_job(p);
      job_ack[p] = job_req[p];
    end
  end

  initial forever begin
    wait (resets_req != core_ack);
    @(posedge core_clk);
    #0.1;
    rst_n        = 1'b1;
    status_watch = 1'b1;
    core_ack     = resets_req;
  end

  initial forever begin
    wait (resets_req != tx_ack);
    @(posedge tx_clk);
    #0.25;
    tx_rst_n = 1'b1;
    tx_ack   = resets_req;
  end

  function automatic void start_jobs(job_kind_t kind, int arg_a, int arg_b);
    job_kind[0] = kind;
    job_kind[1] = kind;
    job_arg[0]  = arg_a;
    job_arg[1]  = arg_b;
    job_req[0]  = job_req[0] + 1;
    job_req[1]  = job_req[1] + 1;
  endfunction

  task automatic wait_jobs();
    wait (job_ack[0] == job_req[0] && job_ack[1] == job_req[1]);
  endtask

  // Every domain out of reset together, both streams restarted with it
  task automatic bring_up();
    int lead     [2];
    int attempts [2];
    bit ok       [2];
    attempts = '{0, 0};
    ok       = '{1'b0, 1'b0};
    for (int attempt = 0; attempt < LEAD_ATTEMPTS && !(ok[0] && ok[1]); attempt++) begin
      lead[0] = lead_guess(lead_full[0], attempts[0]);
      lead[1] = lead_guess(lead_full[1], attempts[1]);
      if (rst_n) begin
        @(posedge core_clk);
        #0.1;
        rst_n = 1'b0;
      end
      tx_rst_n  = 1'b0;
      rxa_rst_n = 1'b0;
      rxb_rst_n = 1'b0;
      for (int d = 0; d < 2; d++) begin
        restart_checker(d);
        hunt_request[d] = 1'b1;
        seq_restart[d]  = 1'b1;
      end
      #40.0;
      status_watch     = 1'b0;
      lock_previous[0] = 1'b0;
      lock_previous[1] = 1'b0;
      lock_falls[0]    = 0;
      lock_falls[1]    = 0;
      pinned_edge(0);
      resets_req = resets_req + 1;
      start_jobs(JOB_RELEASE, lead[0], lead[1]);
      wait (core_ack == resets_req && tx_ack == resets_req);
      wait_jobs();
      #1.0;
      new_epoch(0, restart_first[0] + 2);
      new_epoch(1, restart_first[1] + 2);
      start_jobs(JOB_LOCK, 2, 2);
      wait_jobs();
      ok[0] = job_ok[0];
      ok[1] = job_ok[1];
      for (int p = 0; p < 2; p++) begin
        if (ok[p]) begin
          lead_full[p] = lead[p];
          attempts[p]  = 0;
        end else begin
          attempts[p] = attempts[p] + 1;
        end
      end
    end
    if (!(ok[0] && ok[1])) begin
      fail($sformatf("no frame lock after reset (port A %0d, port B %0d)", ok[0], ok[1]));
      finish_bench();
    end
    note($sformatf("locked with %0d and %0d words of lead-in", lead[0], lead[1]));
    start_jobs(JOB_SETTLE, restart_first[0] + 2, restart_first[1] + 2);
    wait_jobs();
  endtask

  // ==========================================================================
  // Message channel
  // ==========================================================================

  function automatic void push_character(int port, logic [4:0] character, bit aimed, int offset);
    message_t message;
    message.character = character;
    message.aimed     = aimed;
    message.offset    = 8'(offset);
    if (port == 0) begin
      messages_a.push_back(message);
    end else begin
      messages_b.push_back(message);
    end
  endfunction

  task automatic wait_sent(int port);
    realtime ended;
    while ((port == 0 ? messages_a.size() : messages_b.size()) > 0) begin
      @(posedge core_clk);
    end
    wait_codeword_end(port, message_codeword[port], ended);
    #(verdict_delay[port] + 40.0);
  endtask

  // Register read through port A, answered on transmit A
  task automatic config_read(logic [3:0] address, output logic [31:0] value);
    logic [5:0] crc;
    realtime    deadline;
    response_t  response;
    responses.delete();
    crc = crc6(KIND_READ, address, 32'd0, 1'b0);
    push_character(0, {1'b1, KIND_READ}, 1'b0, 0);
    push_character(0, {1'b0, address}, 1'b0, 0);
    push_character(0, {3'b000, crc[5:4]}, 1'b0, 0);
    push_character(0, {1'b0, crc[3:0]}, 1'b0, 0);
    wait_sent(0);
    deadline = $realtime + 16.0 * tx_codeword_time;
    while (responses.size() == 0 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    value = '0;
    if (responses.size() == 0) begin
      fail($sformatf("no status message answers the read of register %h", address));
      return;
    end
    response = responses.pop_front();
    if (response.address != address) begin
      fail($sformatf("status message for register %h answers a read of %h", response.address, address));
    end
    value = response.data;
  endtask

  task automatic check_register(logic [3:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    config_read(address, value);
    note($sformatf("%s reads %h", what, value));
    if (value !== expected) begin
      fail($sformatf("%s reads %h, %h expected", what, value, expected));
    end
  endtask

  // ==========================================================================
  // Request timing
  // ==========================================================================

  // A port is restarted so that the requests it carries reach their
  // transmitter halfway through a codeword. Every line clock has the same
  // period, so the phase holds for the rest of the run.
  task automatic wait_request_phase(int port, int lead);
    int      d;
    realtime arrival;
    real     position;
    real     fraction;
    d        = 1 - port;
    arrival  = $realtime + 1.0 + LINE_PERIOD * (1.0 + lead + 224.0) + verdict_delay[port]
               + OAM_READOUT_CYCLES * core_cycle;
    position = (arrival - (last_new_launch[d] - TRANSMIT_LEAD)) / tx_codeword_time;
    fraction = position - $floor(position);
    #((0.5 - fraction + ((fraction > 0.5) ? 1.0 : 0.0)) * tx_codeword_time);
  endtask

  task automatic align_requests(int port);
    int lead;
    bit ok;
    open_window(port, 1'b0);
    ok = 1'b0;
    for (int attempt = 0; attempt < LEAD_ATTEMPTS && !ok; attempt++) begin
      lead = lead_guess(lead_receive[port], attempt);
      set_rx_reset(port, 1'b0);
      forbid[port] = 1'b1;
      forbid_unsent(port);
      #30.0;
      wait_request_phase(port, lead);
      pinned_edge(port);
      release_port(port, lead);
      new_epoch(port, restart_first[port] + 2);
      wait_lock(port, 2, ok);
      if (ok) begin
        lead_receive[port] = lead;
      end
    end
    if (!ok) begin
      fail($sformatf("port %s: no frame lock after its receive reset", port_name(port)));
      finish_bench();
    end
    settle(port, restart_first[port] + 2);
  endtask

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
    fail($sformatf("watchdog: the run did not finish in %0.0f ns", WATCHDOG));
    finish_bench();
  end

endmodule
