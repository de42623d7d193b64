// ============================================================================
// repeater_pcs_tb.sv: self-checking top-level testbench
// ============================================================================

module repeater_pcs_tb;

  import bench_line_pkg::*;
  import bench_board_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [3:0] REG_CONTROL        = 4'h0;
  localparam logic [3:0] REG_LOCK           = 4'h1;
  localparam logic [3:0] REG_FORWARD_DELAY  = 4'h2;
  localparam logic [3:0] REG_DELETE_MARGIN  = 4'h3;
  localparam logic [3:0] REG_STATUS         = 4'h4;
  localparam logic [3:0] REG_CORRECTED_A    = 4'h5;
  localparam logic [3:0] REG_CORRECTED_B    = 4'h6;
  localparam logic [3:0] REG_UNCORRECTABLE  = 4'h7;
  localparam logic [3:0] REG_LOCK_LOSS      = 4'h8;
  localparam logic [3:0] REG_REPLAYED       = 4'h9;
  localparam logic [3:0] REG_REPLAY_REFUSED = 4'hA;
  localparam logic [3:0] REG_CONFIG_ERRORS  = 4'hB;
  localparam logic [3:0] REG_IDLE_INSERTED  = 4'hC;
  localparam logic [3:0] REG_IDLE_DELETED   = 4'hD;
  localparam logic [3:0] REG_FAULTS         = 4'hE;
  localparam logic [3:0] REG_SCRATCH        = 4'hF;

  localparam logic [31:0] FORWARD_DELAY_RESET = 32'd476;

  localparam logic [3:0] KIND_WRITE = 4'h4;
  localparam logic [3:0] KIND_READ  = 4'h5;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime LINE_PERIOD = 2.844;
  localparam realtime SCAN_PERIOD = 10.0;

  realtime core_period;
  realtime core_due;
  realtime core_rise;
  bit      core_running;

  // Line clocks: rxa_clk, rxb_clk, tx_clk
  realtime line_period  [3];
  realtime line_due     [3];
  bit      line_running [3];
  bit      clocks_ready;

  logic core_clk;
  logic rxa_clk;
  logic rxb_clk;
  logic tx_clk;
  logic scan_clk;

  // Edges fall on the nearest picosecond of an exact grid, so a clock a
  // fraction of a picosecond off nominal keeps its mean frequency.
  function automatic realtime next_half(int i);
    line_due[i] = line_due[i] + line_period[i] / 2.0;
    return line_due[i] - $realtime;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    core_clk     = 1'b0;
    core_due     = 0.0;
    core_running = 1'b1;
    forever begin
      core_due = core_due + core_period / 2.0;
      #(core_due - $realtime);
      core_clk = ~core_clk;
      if (!core_clk && !core_running) begin
        wait (core_running);
        core_due = $realtime;
      end
    end
  end

  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  initial begin
    rxa_clk = 1'b0;
    wait (clocks_ready);
    line_due[0] = $realtime;
    forever begin
      if (!line_running[0]) begin
        wait (line_running[0]);
        line_due[0] = $realtime;
      end
      #(next_half(0));
      rxa_clk = 1'b1;
      #(next_half(0));
      rxa_clk = 1'b0;
    end
  end

  initial begin
    rxb_clk = 1'b0;
    wait (clocks_ready);
    line_due[1] = $realtime;
    forever begin
      if (!line_running[1]) begin
        wait (line_running[1]);
        line_due[1] = $realtime;
      end
      #(next_half(1));
      rxb_clk = 1'b1;
      #(next_half(1));
      rxb_clk = 1'b0;
    end
  end

  initial begin
    tx_clk = 1'b0;
    wait (clocks_ready);
    line_due[2] = $realtime;
    forever begin
      if (!line_running[2]) begin
        wait (line_running[2]);
        line_due[2] = $realtime;
      end
      #(next_half(2));
      tx_clk = 1'b1;
      #(next_half(2));
      tx_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device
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
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  repeater_pcs dut (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .rxa_clk             (rxa_clk),
    .rxa_rst_n           (rxa_rst_n),
    .rxa_data            (rxa_data),
    .rxb_clk             (rxb_clk),
    .rxb_rst_n           (rxb_rst_n),
    .rxb_data            (rxb_data),
    .tx_clk              (tx_clk),
    .tx_rst_n            (tx_rst_n),
    .txa_data            (txa_data),
    .txb_data            (txb_data),
    .status_lock_a       (status_lock_a),
    .status_lock_b       (status_lock_b),
    .status_uncorrect_a  (status_uncorrect_a),
    .status_uncorrect_b  (status_uncorrect_b),
    .status_config_error (status_config_error),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  far_end #(.PORT(0)) u_far_a (
    .clk  (rxa_clk),
    .data (rxa_data)
  );

  far_end #(.PORT(1)) u_far_b (
    .clk  (rxb_clk),
    .data (rxb_data)
  );

  line_monitor #(.DIRECTION(1)) u_monitor_a (
    .clk  (tx_clk),
    .data (txa_data)
  );

  line_monitor #(.DIRECTION(0)) u_monitor_b (
    .clk  (tx_clk),
    .data (txb_data)
  );

  // ==========================================================================
  // Status pins
  // ==========================================================================

  bit      status_watch;
  bit      lock_previous     [2];
  int      uncorrect_pulses  [2];
  int      config_error_pulses;
  int      lock_falls        [2];
  realtime lock_rise_time    [2];
  realtime lock_fall_time    [2];
  bit      quiet_line;

  function automatic bit locked(int port);
    return port == 0 ? status_lock_a : status_lock_b;
  endfunction

  always @(negedge core_clk) begin
    if (status_watch) begin
      if (status_uncorrect_a) begin
        uncorrect_pulses[0] = uncorrect_pulses[0] + 1;
      end
      if (status_uncorrect_b) begin
        uncorrect_pulses[1] = uncorrect_pulses[1] + 1;
      end
      if (status_config_error) begin
        config_error_pulses = config_error_pulses + 1;
      end
      for (int p = 0; p < 2; p++) begin
        if (locked(p) && !lock_previous[p]) begin
          lock_rise_time[p] = $realtime;
        end
        if (!locked(p) && lock_previous[p]) begin
          lock_falls[p]     = lock_falls[p] + 1;
          lock_fall_time[p] = $realtime;
        end
        lock_previous[p] = locked(p);
      end
    end
  end

  always @(negedge tx_clk) begin
    if (quiet_line && (txa_data != 0 || txb_data != 0)) begin
      fail($sformatf("transmitters drive %h and %h while their reset holds them at zero", txa_data, txb_data));
    end
  end

  // Line start after a flush
  // Both transmitters share tx_clk, tx_rst_n and rst_n and pace their FIFOs
  // alike, so after a flush they send their first words in the same cycle.
  // From then on a word of zeros is a gap in the line.
  bit line_started  [2];
  int first_word    [2];
  int since_release;
  bit starts_compared;

  function automatic logic [31:0] tx_word(int port);
    return port == 0 ? txa_data : txb_data;
  endfunction

  function automatic void restart_line();
    line_started[0] = 1'b0;
    line_started[1] = 1'b0;
    first_word[0]   = -1;
    first_word[1]   = -1;
    since_release   = 0;
    starts_compared = 1'b0;
  endfunction

  // A reset can come and go while tx_clk is stopped, so its own edge
  // restarts the check as well.
  always @(negedge rst_n or negedge tx_rst_n) begin
    restart_line();
  end

  always @(negedge tx_clk) begin
    if (!rst_n || !tx_rst_n) begin
      restart_line();
    end else begin
      since_release = since_release + 1;
      for (int p = 0; p < 2; p++) begin
        if (tx_word(p) != 0) begin
          if (first_word[p] < 0) begin
            first_word[p] = since_release;
          end
          line_started[p] = 1'b1;
        end else if (line_started[p]) begin
          fail($sformatf("transmit %s sent a word of zeros after its line had started", port_name(p)));
          line_started[p] = 1'b0;
        end
      end
      if (!starts_compared && first_word[0] >= 0 && first_word[1] >= 0) begin
        if (first_word[0] != first_word[1]) begin
          fail($sformatf("after a flush transmit A started %0d cycles and transmit B %0d cycles after the release",
                         first_word[0], first_word[1]));
        end
        starts_compared = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Waiting on the line
  // ==========================================================================

  function automatic string port_name(int port);
    return port == 0 ? "A" : "B";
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

  function automatic realtime codeword_time(int port);
    return 112.5 * line_period[port];
  endfunction

  function automatic longint last_word(int port, int c);
    return (sent_first_bit[port][c] + CODEWORD_BITS - 1) / 32;
  endfunction

  // Capture time of a word
  task automatic wait_captured(int port, longint word, output realtime at);
    while (words_driven[port] < word + 2) begin
      @(posedge core_clk);
    end
    at = capture_time[port][word & (WORD_RING - 1)];
  endtask

  task automatic wait_codeword_end(int port, int c, output realtime at);
    while (sent_count[port] <= c) begin
      @(posedge core_clk);
    end
    wait_captured(port, last_word(port, c), at);
  endtask

  task automatic wait_codewords(int port, int count);
    int target;
    target = sent_count[port] + count;
    while (sent_count[port] < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_vector_done(int port);
    while (vector_played[port] < vector_length[port] || vector_length[port] == 0) begin
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Lock acquisition
  // ==========================================================================

  // The receiver starts at bit 0 of the first word that passes its FIFO after
  // a flush. Which word that is depends on where the receive edges fall in
  // the core cycle while the flush handshake crosses back and forth, so a
  // release waits for a receive edge in a fixed part of the core cycle. The
  // word can still move by one between releases, so each kind of reset
  // cycles through a window of lead-in lengths until one locks. A port that
  // kept a word offered during its reset would start too early for the
  // window and never lock.
  localparam int      LEAD_FULL     = 0;
  localparam int      LEAD_CORE     = 1;
  localparam int      LEAD_RECEIVE  = 2;
  localparam int      LEAD_STOPPED  = 3;
  localparam int      LEAD_SHORTEST = 3;
  localparam int      LEAD_LONGEST  = 8;
  localparam int      LEAD_ATTEMPTS = 20;
  localparam real     PIN_EARLIEST  = 0.3;
  localparam real     PIN_WIDTH     = 0.1;
  localparam realtime RESTART_PHASE = 0.3;

  int lead_memory [4][2];

  // Lead-in lengths: the one that last locked at every other attempt, and
  // the rest of the window in between, nearest first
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

  // Receive edge at PIN_EARLIEST to PIN_EARLIEST + PIN_WIDTH core cycles
  task automatic pinned_edge(int port);
    real phase;
    do begin
      rx_edge(port);
      phase = ($realtime - core_rise) / core_period;
    end while (phase < PIN_EARLIEST || phase >= PIN_EARLIEST + PIN_WIDTH);
  endtask

  function automatic void missed_lock(int port, int lead);
    note($sformatf("port %s: no lock with %0d words of lead-in", port_name(port), lead));
  endfunction

  // The far end takes the restart 0.25 ns after the edge, in the same time
  // step as the release, so the release waits for it before the caller reads
  // restart_first.
  task automatic release_port(int port, int lead);
    restart_stream(port, lead);
    #0.25;
    set_rx_reset(port, 1'b1);
    wait (!restart_request[port]);
  endtask

  // Lock at the CHECK codeword's verdict
  task automatic wait_lock(int port, int first, output bit ok);
    int      check;
    realtime ended;
    realtime deadline;
    check = restart_first[port] + first - 1;
    wait_codeword_end(port, check, ended);
    deadline = ended + verdict_delay[port] + 200.0;
    while (!locked(port) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    ok = locked(port);
    if (ok) begin
      verdict_delay[port] = lock_rise_time[port] - ended;
    end
  endtask

  task automatic wait_synced(int d, realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (!(synced[d] && framed[d] && first_forwarded[d] >= 0) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!(synced[d] && framed[d] && first_forwarded[d] >= 0)) begin
      fail($sformatf("direction %s: forwarded traffic did not resume", port_name(d)));
    end
  endtask

  function automatic void restart_checker(int d, bit line);
    synced[d] = 1'b0;
    open_window(d, line);
    if (line) begin
      line_window[d] = 1'b1;
    end
  endfunction

  // Traffic resumed, from the expected codeword
  task automatic settle(int d, int expected);
    wait_synced(d, 3000.0);
    if (expected >= 0 && first_forwarded[d] != expected) begin
      fail($sformatf("direction %s: codeword %0d was forwarded first, %0d expected",
                     port_name(d), first_forwarded[d], expected));
    end
    close_window(d);
    line_window[d] = 1'b0;
  endtask

  function automatic void clear_counts();
    uncorrect_pulses[0] = 0;
    uncorrect_pulses[1] = 0;
    config_error_pulses = 0;
    lock_falls[0]       = 0;
    lock_falls[1]       = 0;
    for (int d = 0; d < 2; d++) begin
      delivered[d]           = 0;
      forwarded_failed[d]    = 0;
      failed_unsent[d]       = 0;
      corrected[d]           = 0;
      codewords_forwarded[d] = 0;
      replay_expected[d].delete();
      outstanding[d]         = 0;
      expect_accepted[d]     = 0;
      expect_ignored[d]      = 0;
      expect_refused[d]      = 0;
      replays_seen[d]        = 0;
    end
    responses.delete();
  endfunction

  task automatic restart_stream(int port, int lead);
    rx_edge(port);
    restart_words[port]   = lead;
    restart_request[port] = 1'b1;
    forbid[port]          = 1'b0;
  endtask

  // Both ports restart their streams as a reset ends, so that each stream
  // starts with the transmitters; `first` is the index of each port's first
  // forwarded codeword. With LEAD_FULL every domain is reset, with LEAD_CORE
  // rst_n alone, which the caller may have asserted already.
  task automatic reset_and_lock(int kind, int first_a, int first_b);
    int  first    [2];
    int  attempts [2];
    int  lead     [2];
    bit  ok       [2];
    first[0]    = first_a;
    first[1]    = first_b;
    attempts[0] = 0;
    attempts[1] = 0;
    ok[0]       = 1'b0;
    ok[1]       = 1'b0;
    for (int attempt = 0; attempt < LEAD_ATTEMPTS && !(ok[0] && ok[1]); attempt++) begin
      lead[0] = lead_guess(lead_memory[kind][0], attempts[0]);
      lead[1] = lead_guess(lead_memory[kind][1], attempts[1]);

      if (rst_n) begin
        @(posedge core_clk);
        #0.1;
        rst_n = 1'b0;
      end
      if (kind == LEAD_FULL) begin
        tx_rst_n  = 1'b0;
        rxa_rst_n = 1'b0;
        rxb_rst_n = 1'b0;
      end
      for (int d = 0; d < 2; d++) begin
        restart_checker(d, 1'b1);
        hunt_request[d] = 1'b1;
        seq_restart[d]  = 1'b1;
      end
      #40.0;
      clear_counts();
      status_watch     = 1'b0;
      lock_previous[0] = 1'b0;
      lock_previous[1] = 1'b0;
      pinned_edge(0);
      fork
        begin
          @(posedge core_clk);
          #0.1;
          rst_n        = 1'b1;
          status_watch = 1'b1;
        end
        begin
          if (kind == LEAD_FULL) begin
            @(posedge tx_clk);
            #0.25;
            tx_rst_n = 1'b1;
          end
        end
        begin
          if (kind == LEAD_FULL) begin
            release_port(0, lead[0]);
          end else begin
            @(posedge core_clk);
            restart_stream(0, lead[0]);
          end
        end
        begin
          if (kind == LEAD_FULL) begin
            release_port(1, lead[1]);
          end else begin
            @(posedge core_clk);
            restart_stream(1, lead[1]);
          end
        end
      join
      #1.0;
      new_epoch(0, restart_first[0] + first[0]);
      new_epoch(1, restart_first[1] + first[1]);
      fork
        wait_lock(0, first[0], ok[0]);
        wait_lock(1, first[1], ok[1]);
      join
      for (int p = 0; p < 2; p++) begin
        if (ok[p]) begin
          lead_memory[kind][p] = lead[p];
          attempts[p]          = 0;
        end else begin
          missed_lock(p, lead[p]);
          attempts[p] = attempts[p] + 1;
        end
      end
    end
    if (!(ok[0] && ok[1])) begin
      fail($sformatf("no frame lock after a reset (port A %0d, port B %0d)", ok[0], ok[1]));
      finish_bench();
      return;
    end
    note($sformatf("locked with %0d and %0d words of lead-in, verdicts %0.1f and %0.1f ns after the codeword",
                   lead[0], lead[1], verdict_delay[0], verdict_delay[1]));
    fork
      settle(0, restart_first[0] + first[0]);
      settle(1, restart_first[1] + first[1]);
    join
  endtask

  task automatic bring_up(int first_a, int first_b);
    reset_and_lock(LEAD_FULL, first_a, first_b);
  endtask

  // Relock one port through its receive reset
  task automatic acquire(int port, int first);
    int lead;
    bit ok;
    ok = 1'b0;
    for (int attempt = 0; attempt < LEAD_ATTEMPTS && !ok; attempt++) begin
      lead = lead_guess(lead_memory[LEAD_RECEIVE][port], attempt);
      if (port == 0 ? rxa_rst_n : rxb_rst_n) begin
        set_rx_reset(port, 1'b0);
        forbid[port] = 1'b1;
        forbid_unsent(port);
        #30.0;
      end
      pinned_edge(port);
      release_port(port, lead);
      new_epoch(port, restart_first[port] + first);
      wait_lock(port, first, ok);
      if (ok) begin
        lead_memory[LEAD_RECEIVE][port] = lead;
      end else begin
        missed_lock(port, lead);
      end
    end
    if (!ok) begin
      fail($sformatf("port %s: no frame lock after its receive reset", port_name(port)));
      finish_bench();
      return;
    end
    settle(port, restart_first[port] + first);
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

  // Last character parsed
  task automatic wait_sent(int port);
    realtime ended;
    while ((port == 0 ? messages_a.size() : messages_b.size()) > 0) begin
      @(posedge core_clk);
    end
    wait_codeword_end(port, message_codeword[port], ended);
    #(verdict_delay[port] + 40.0);
  endtask

  task automatic send_packet(int port, logic [3:0] kind, logic [3:0] address, logic [31:0] value, bit corrupt);
    logic [5:0] crc;
    bit         with_data;
    with_data = kind != KIND_READ;
    crc       = crc6(kind, address, value, with_data) ^ {5'd0, corrupt};
    push_character(port, {1'b1, kind}, 1'b0, 0);
    push_character(port, {1'b0, address}, 1'b0, 0);
    if (with_data) begin
      for (int i = 7; i >= 0; i--) begin
        push_character(port, {1'b0, value[4 * i +: 4]}, 1'b0, 0);
      end
    end
    push_character(port, {3'b000, crc[5:4]}, 1'b0, 0);
    push_character(port, {1'b0, crc[3:0]}, 1'b0, 0);
    wait_sent(port);
  endtask

  task automatic config_write(logic [3:0] address, logic [31:0] value);
    send_packet(0, KIND_WRITE, address, value, 1'b0);
  endtask

  task automatic config_read(logic [3:0] address, output logic [31:0] value);
    realtime   deadline;
    response_t response;
    if (responses.size() != 0) begin
      fail($sformatf("%0d status messages arrived that no read asked for", responses.size()));
      responses.delete();
    end
    send_packet(0, KIND_READ, address, 32'd0, 1'b0);
    deadline = $realtime + 16.0 * codeword_time(2);
    while (responses.size() == 0 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (responses.size() == 0) begin
      fail($sformatf("no status message answers the read of register %h", address));
      value = '0;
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
    if (value !== expected) begin
      fail($sformatf("register %h (%s) reads %h, %h expected", address, what, value, expected));
    end
  endtask

  // ==========================================================================
  // Vector expectations
  // ==========================================================================

  logic [47:0] expect_lines [0:63];
  response_t   expected_responses [$];
  int          expected_config_errors;
  int          expected_uncorrect;

  task automatic load_expectations(string stem, int direction);
    replay_expect_t entry;
    response_t      response;
    for (int i = 0; i < 64; i++) begin
      expect_lines[i] = '1;
    end
    $readmemh({"tests/cases/", stem, ".expect.memh"}, expect_lines);
    expected_responses.delete();
    expected_config_errors = -1;
    expected_uncorrect     = -1;
    for (int i = 0; i < 64 && expect_lines[i] != '1; i++) begin
      case (expect_lines[i][47:44])
        4'h6: begin
          response.address = expect_lines[i][43:40];
          response.data    = expect_lines[i][39:8];
          expected_responses.push_back(response);
        end
        4'h2: begin
          case (expect_lines[i][43:40])
            4'h1: begin
              entry.seq        = expect_lines[i][4:0];
              entry.not_before = '0;
              entry.not_after  = '1;
              replay_expected[direction].push_back(entry);
              expect_accepted[direction] = expect_accepted[direction] + 1;
            end
            4'h2:    expect_ignored[direction] = expect_ignored[direction] + 1;
            default: expect_refused[direction] = expect_refused[direction] + 1;
          endcase
        end
        4'hC:    expected_config_errors = int'(expect_lines[i][39:0]);
        4'hD:    expected_uncorrect     = int'(expect_lines[i][39:0]);
        default: fail($sformatf("%s.expect.memh: line %0d has unknown kind %h", stem, i, expect_lines[i][47:44]));
      endcase
    end
  endtask

  task automatic check_responses(string stem, realtime limit);
    realtime   deadline;
    response_t response;
    int        count;
    count    = 0;
    deadline = $realtime + limit;
    while (expected_responses.size() > 0 && $realtime < deadline) begin
      if (responses.size() > 0) begin
        response = responses.pop_front();
        if (response != expected_responses[0]) begin
          fail($sformatf("%s: status %0d is register %h = %h, %h = %h expected", stem, count,
                         response.address, response.data, expected_responses[0].address, expected_responses[0].data));
        end
        void'(expected_responses.pop_front());
        count = count + 1;
      end else begin
        @(posedge core_clk);
      end
    end
    if (expected_responses.size() > 0) begin
      fail($sformatf("%s: %0d expected status messages never came", stem, expected_responses.size()));
    end
  endtask

  // ==========================================================================
  // End of a run
  // ==========================================================================

  string test_name;

  task automatic finish_bench();
    for (int d = 0; d < 2; d++) begin
      if (!window[d] && uncorrect_pulses[d] != forwarded_failed[d] + failed_unsent[d]) begin
        fail($sformatf("status_uncorrect_%s pulsed %0d times for %0d failed codewords forwarded",
                       d ? "b" : "a", uncorrect_pulses[d], forwarded_failed[d] + failed_unsent[d]));
      end
    end
    for (int d = 0; d < 2; d++) begin
      if (replay_expected[d].size() != 0) begin
        fail($sformatf("transmitter carrying direction %s never sent %0d accepted replays",
                       port_name(d), replay_expected[d].size()));
      end
    end
    $display("SUMMARY %s: codewords sent %0d/%0d, forwarded %0d/%0d, blocks delivered %0d/%0d, replays %0d/%0d",
             test_name, sent_count[0], sent_count[1], codewords_forwarded[0], codewords_forwarded[1],
             delivered[0], delivered[1], replays_seen[0], replays_seen[1]);
    $display("SUMMARY %s: latency max %0.1f/%0.1f ns, smallest gap %0d/%0d characters",
             test_name, latency_max[0], latency_max[1], min_gap[0], min_gap[1]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  function automatic void configure_run();
    case (test_name)
      "workload": begin
        line_period[0] = LINE_PERIOD * (1.0 - 50.0e-6);
        line_period[1] = LINE_PERIOD * (1.0 + 50.0e-6);
        watchdog_ns    = 90000.0;
      end
      "ppm_fast": begin
        line_period[0] = LINE_PERIOD * (1.0 - 100.0e-6);
        line_period[1] = LINE_PERIOD * (1.0 - 100.0e-6);
        watchdog_ns    = 80000.0;
      end
      "ppm_slow": begin
        line_period[0] = LINE_PERIOD * (1.0 + 100.0e-6);
        line_period[1] = LINE_PERIOD * (1.0 + 100.0e-6);
        watchdog_ns    = 80000.0;
      end
      "uncorrectable": watchdog_ns = 180000.0;
      "config":        watchdog_ns = 180000.0;
      "replay":        watchdog_ns = 80000.0;
      "replay_window": watchdog_ns = 160000.0;
      "tx_flush":      watchdog_ns = 60000.0;
      "gate_edges":    watchdog_ns = 100000.0;
      default:         watchdog_ns = 120000.0;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload":      test_workload();
      "uncorrectable": test_uncorrectable();
      "lock":          test_lock();
      "replay":        test_replay();
      "replay_window": test_replay_window();
      "resets":        test_resets();
      "clock_stop":    test_clock_stop();
      "config":        test_config();
      "ppm_fast":      test_ppm(1'b1);
      "ppm_slow":      test_ppm(1'b0);
      "tx_flush":      test_tx_flush();
      "gate_edges":    test_gate_edges();
      default:         fail($sformatf("no run is called %s", test_name));
    endcase
  endtask

  // Payload blocks of a codeword range
  function automatic longint blocks_shown(int d, int first, int last);
    longint count;
    count = 0;
    for (int c = first; c <= last; c++) begin
      for (int j = 0; j < BLOCKS; j++) begin
        if (!is_idle(expected_block(d, c, j))) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // workload: both ports at line rate, 17 errors per codeword, 100 ppm apart
  // ==========================================================================

  task automatic test_workload();
    longint  received [2];
    realtime latency;
    real     throughput;
    vector_case[0] = CASE_WORKLOAD_A;
    vector_case[1] = CASE_WORKLOAD_B;
    vector_loop[0] = 1'b1;
    vector_loop[1] = 1'b1;
    bring_up(2, 2);

    latency_on = 1'b1;
    while (vector_played[0] < 2 * vector_length[0] || vector_played[1] < 2 * vector_length[1]) begin
      @(posedge core_clk);
    end

    // Drain with idle codewords
    for (int p = 0; p < 2; p++) begin
      vector_case[p]    = CASE_NONE;
      traffic[p]        = TRAFFIC_IDLE;
      errors_default[p] = CORRECTABLE;
    end
    wait_codewords(0, 6);
    wait_codewords(1, 6);
    latency_on = 1'b0;

    for (int d = 0; d < 2; d++) begin
      received[d] = blocks_shown(d, first_forwarded[d], sent_count[d] - 1);
      if (delivered[d] != received[d]) begin
        fail($sformatf("direction %s: %0d of %0d payload blocks delivered", port_name(d), delivered[d], received[d]));
      end
    end
    latency    = (latency_max[0] > latency_max[1]) ? latency_max[0] : latency_max[1];
    throughput = 100.0 * real'(delivered[0] + delivered[1]) / real'(received[0] + received[1]);
    $display("FIGURE latency_ns %0.1f", latency);
    $display("FIGURE throughput_pct %0.3f", throughput);
  endtask

  // ==========================================================================
  // uncorrectable: failed codewords leave as error blocks only
  // ==========================================================================

  task automatic test_uncorrectable();
    int heavy [$];
    int low_degree;
    int failures;
    vector_case[0]    = CASE_UNCORRECTABLE;
    errors_default[1] = CORRECTABLE;
    bring_up(2, 2);

    // Heavier counts on port B, at most three failures in a row
    heavy = '{0, 18, 17, 19, 3, 20, 30, 17, 60, 17, 120, 18, 18, 17, 18, 250, 359, 17, 21, 18, 40, 0, 17, 90};
    foreach (heavy[i]) begin
      errors_planned_b.push_back(heavy[i]);
    end
    wait_vector_done(0);
    errors_default[0] = 0;
    while (errors_planned_b.size() > 0) begin
      @(posedge core_clk);
    end

    // Runs of 14 failures under a LOSS_COUNT of 15 take port B's count past
    // 255, so the carry into the upper byte of the counter is read back.
    config_write(REG_LOCK, 32'h0000_000F);
    while (uncorrect_pulses[1] + 14 * (errors_planned_b.size() / 15) < 260) begin
      repeat (14) begin
        errors_planned_b.push_back(200);
      end
      errors_planned_b.push_back(0);
    end
    while (errors_planned_b.size() > 0) begin
      @(posedge core_clk);
    end
    errors_default[1] = 0;
    wait_codewords(0, 6);
    wait_codewords(1, 6);

    for (int d = 0; d < 2; d++) begin
      low_degree = 0;
      failures   = 0;
      for (int c = 0; c < sent_count[d]; c++) begin
        if (sent_forwarded[d][c] && !sent_good[d][c]) begin
          failures = failures + 1;
          if (sent_degree[d][c] <= CORRECTABLE) begin
            low_degree = low_degree + 1;
          end
        end
      end
      note($sformatf("direction %s: %0d uncorrectable codewords forwarded, %0d of them with a locator of degree 17 or less",
                     port_name(d), failures, low_degree));
    end
    if (forwarded_failed[0] < 30 || forwarded_failed[1] < 10) begin
      fail($sformatf("too few failed codewords forwarded (%0d and %0d)", forwarded_failed[0], forwarded_failed[1]));
    end
    if (lock_falls[0] != 0 || lock_falls[1] != 0) begin
      fail("lock was lost with fewer than LOSS_COUNT failures in a row");
    end

    check_register(REG_UNCORRECTABLE, {16'(uncorrect_pulses[1]), 16'(uncorrect_pulses[0])}, "UNCORRECTABLE");
    check_register(REG_CORRECTED_A, 32'(corrected[0]), "CORRECTED_A");
    check_register(REG_CORRECTED_B, 32'(corrected[1]), "CORRECTED_B");
  endtask

  // ==========================================================================
  // lock: hunt from a bit offset, losses and relock
  // ==========================================================================

  // Failing codewords in a row
  task automatic failure_run(int port, int count, bit lose);
    int      falls;
    int      last;
    realtime ended;
    realtime deadline;
    falls = lock_falls[port];
    if (lose) begin
      open_window(port, 1'b0);
    end
    for (int i = 0; i < count; i++) begin
      if (port == 0) begin
        errors_planned_a.push_back(200);
      end else begin
        errors_planned_b.push_back(200);
      end
    end
    while ((port == 0 ? errors_planned_a.size() : errors_planned_b.size()) > 0) begin
      @(posedge core_clk);
    end
    last = sent_count[port] - 1;
    wait_codeword_end(port, last, ended);
    #(verdict_delay[port] + 100.0);
    if (!lose) begin
      if (lock_falls[port] != falls) begin
        fail($sformatf("port %s lost lock after %0d failing codewords", port_name(port), count));
      end
      return;
    end
    if (lock_falls[port] != falls + 1) begin
      fail($sformatf("port %s kept lock after %0d failing codewords", port_name(port), count));
    end

    // HUNT and CHECK at the same boundary, then forwarding
    new_epoch(port, last + 4);
    wait_codeword_end(port, last + 3, ended);
    deadline = ended + verdict_delay[port] + 100.0;
    while (!locked(port) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!locked(port)) begin
      fail($sformatf("port %s did not relock at its boundary after losing lock", port_name(port)));
    end
    settle(port, last + 4);
  endtask

  // Bits slipped into the stream: lock is lost after four failing verdicts,
  // the codeword in flight is dropped, and each slip costs two codewords
  // until the hunt stops at the boundary that many slips later.
  task automatic shifted_stream(int port, int bits);
    int      falls;
    int      first;
    realtime started;
    realtime deadline;
    falls = lock_falls[port];
    open_window(port, 1'b0);
    spare_errors[port] = spare_errors[port] + 4 * BLOCKS;
    insert_bits[port]  = bits;
    while (insert_bits[port] != 0) begin
      @(posedge core_clk);
    end
    first = sent_count[port] - 1;
    wait_captured(port, sent_first_bit[port][first] / 32, started);
    deadline = started + (7 + 2 * bits) * codeword_time(port) + verdict_delay[port] + 200.0;
    while (lock_falls[port] == falls && $realtime < deadline) begin
      @(posedge core_clk);
    end
    while (lock_falls[port] != falls && !locked(port) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (lock_falls[port] != falls + 1 || !locked(port)) begin
      fail($sformatf("port %s: no relock within %0d codewords of a %0d-bit shift", port_name(port),
                     7 + 2 * bits, bits));
    end
    new_epoch(port, first);
    failed_unsent[port] = failed_unsent[port] + 4;
    settle(port, -1);
  endtask

  task automatic test_lock();
    vector_case[0]    = CASE_LOCK_OFFSET;
    vector_case[1]    = CASE_WORKLOAD_B;
    vector_loop[1]    = 1'b1;
    errors_default[0] = CORRECTABLE;
    bring_up(12, 2);
    wait_vector_done(0);

    config_write(REG_LOCK, 32'h0000_0002);
    failure_run(0, 1, 1'b0);
    failure_run(0, 2, 1'b1);
    config_write(REG_LOCK, 32'hFFFF_FFF4);
    failure_run(0, 3, 1'b0);
    failure_run(0, 4, 1'b1);
    shifted_stream(0, 3);
    shifted_stream(1, 1);
  endtask

  // ==========================================================================
  // replay: the reference requests of port A
  // ==========================================================================

  task automatic test_replay();
    vector_case[0] = CASE_REPLAY;
    vector_case[1] = CASE_WORKLOAD_B;
    vector_loop[1] = 1'b1;
    bring_up(2, 2);
    load_expectations("replay", 1);
    wait_vector_done(0);
    check_responses("replay", 20.0 * codeword_time(2));
    if (replays_seen[1] != expect_accepted[1]) begin
      fail($sformatf("transmit A sent %0d replays, %0d requests were to be accepted", replays_seen[1], expect_accepted[1]));
    end
  endtask

  // ==========================================================================
  // replay_window: window edges, the codeword being written, the limit of five
  // ==========================================================================

  // Times the release of a port so that a request it carries reaches the
  // transmitter halfway through that transmitter's codeword.
  task automatic wait_request_phase(int port, int lead);
    int      d;
    realtime release_at;
    realtime arrival;
    real     position;
    real     fraction;
    d          = 1 - port;
    release_at = $realtime + 1.0;
    arrival    = release_at + line_period[port] * (1.0 + lead + 224.0) + verdict_delay[port]
                 + OAM_READOUT_CYCLES * core_cycle;
    position   = (arrival - (last_new_launch[d] - TRANSMIT_LEAD)) / tx_codeword_time;
    fraction   = position - $floor(position);
    #((0.5 - fraction + ((fraction > 0.5) ? 1.0 : 0.0)) * tx_codeword_time);
  endtask

  task automatic align_requests(int port);
    int lead;
    bit ok;
    open_window(port, 1'b0);
    ok = 1'b0;
    for (int attempt = 0; attempt < LEAD_ATTEMPTS && !ok; attempt++) begin
      lead = lead_guess(lead_memory[LEAD_RECEIVE][port], attempt);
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
        lead_memory[LEAD_RECEIVE][port] = lead;
      end else begin
        missed_lock(port, lead);
      end
    end
    if (!ok) begin
      fail($sformatf("port %s: no frame lock after its receive reset", port_name(port)));
      finish_bench();
      return;
    end
    settle(port, restart_first[port] + 2);
  endtask

  task automatic aimed_request(int port, int offset);
    int d;
    int seen;
    int accepted;
    d        = 1 - port;
    seen     = replays_seen[d];
    accepted = expect_accepted[d];
    push_character(port, 5'd0, 1'b1, offset);
    push_character(port, 5'd0, 1'b0, 0);
    wait_sent(port);
    if (expect_accepted[d] != accepted) begin
      repeat (4) begin
        if (replays_seen[d] == seen) begin
          wait_codewords(port, 1);
        end
      end
    end
    wait_codewords(port, 1);
  endtask

  task automatic wait_window_full(int d);
    while (last_new_index[d] - reset_index[d] < 24) begin
      @(posedge core_clk);
    end
  endtask

  task automatic test_replay_window();
    errors_default[0] = CORRECTABLE;
    errors_default[1] = CORRECTABLE;
    traffic[1]        = TRAFFIC_DENSE;
    bring_up(2, 2);
    align_requests(0);

    // Transmit A out of its window, before SEQ 0 and after the newest
    aimed_request(0, -23);
    aimed_request(0, 1);

    // Window edge once 24 codewords exist since the reset
    wait_window_full(1);
    aimed_request(0, -24);

    // Six in a row, the sixth refused
    aimed_request(0, 0);
    aimed_request(0, -23);
    aimed_request(0, -6);
    aimed_request(0, -9);
    aimed_request(0, -2);
    aimed_request(0, -4);
    check_register(REG_STATUS, 32'h0000_0017, "STATUS with five replays outstanding");

    // Deleting idle blocks pays the debt back, so a request is taken again
    traffic[1] = TRAFFIC_IDLE;
    wait_codewords(1, 10);
    outstanding[1] = 0;
    aimed_request(0, -3);

    // Transmit B, through port B
    traffic[1] = TRAFFIC_RANDOM;
    align_requests(1);
    aimed_request(1, -1);

    check_register(REG_REPLAYED, {16'(expect_accepted[0]), 16'(expect_accepted[1])}, "REPLAYED");
    check_register(REG_REPLAY_REFUSED, {8'(expect_ignored[0]), 8'(expect_ignored[1]),
                                        8'(expect_refused[0]), 8'(expect_refused[1])}, "REPLAY_REFUSED");
  endtask

  // ==========================================================================
  // resets: each domain's reset alone, in mid-traffic
  // ==========================================================================

  // Middle of a codeword
  task automatic wait_mid_codeword(int port);
    longint into;
    do begin
      @(posedge core_clk);
      into = 32 * words_driven[port] - sent_first_bit[port][sent_count[port] - 1];
    end while (into < 1200 || into > 2400);
  endtask

  task automatic receive_reset(int port);
    int      falls;
    int      other;
    realtime asserted;
    falls = lock_falls[port];
    other = lock_falls[1 - port];
    wait_mid_codeword(port);
    open_window(port, 1'b0);
    forbid[port] = 1'b1;
    forbid_unsent(port);
    #0.7;
    set_rx_reset(port, 1'b0);
    asserted = $realtime;

    // A whole codeword goes by while the port is in reset
    #700.0;
    if (lock_falls[port] != falls + 1 || lock_fall_time[port] > asserted + 60.0) begin
      fail($sformatf("port %s: lock not lost within 60 ns of its receive reset", port_name(port)));
    end
    acquire(port, 2);
    if (lock_falls[1 - port] != other) begin
      fail($sformatf("port %s lost lock during the receive reset of the other port", port_name(1 - port)));
    end
  endtask

  task automatic transmit_reset();
    int falls [2];
    for (int d = 0; d < 2; d++) begin
      falls[d] = lock_falls[d];
      restart_checker(d, 1'b1);
      seq_rebase[d] = 1'b1;
    end
    wait_mid_codeword(0);
    #1.3;
    tx_rst_n = 1'b0;
    repeat (2) @(posedge tx_clk);
    quiet_line = 1'b1;
    #300.0;
    @(posedge tx_clk);
    quiet_line = 1'b0;
    #0.25;
    tx_rst_n = 1'b1;
    fork
      settle(0, -1);
      settle(1, -1);
    join
    for (int d = 0; d < 2; d++) begin
      if (lock_falls[d] != falls[d]) begin
        fail($sformatf("port %s lost lock during the transmit reset", port_name(d)));
      end
    end
  endtask

  // The SEQ restart is marked by reset_and_lock with the new hunt, because a
  // codeword that ends while this waits for its moment still has its old SEQ.
  task automatic core_reset();
    for (int d = 0; d < 2; d++) begin
      restart_checker(d, 1'b1);
    end
    wait_mid_codeword(1);
    @(posedge core_clk);
    #0.1;
    rst_n = 1'b0;
    repeat (8) @(posedge tx_clk);
    quiet_line = 1'b1;
    #200.0;
    if (locked(0) || locked(1)) begin
      fail("frame lock survived the core reset");
    end
    @(posedge core_clk);
    quiet_line = 1'b0;
    reset_and_lock(LEAD_CORE, 2, 2);
  endtask

  // Codeword buffers full, then a core reset
  // A slot is held for about FORWARD_DELAY, the transmit frame phase and one
  // codeword time, so at 3000 cycles eight slots cannot hold what arrives and
  // codewords are dropped. Port A's own codewords are dropped as well, so no
  // register can be read until the core reset has restored FORWARD_DELAY.
  localparam logic [31:0] FORWARD_DELAY_OVERFLOW = 32'd3000;

  task automatic overflow_reset();
    int first   [2];
    int dropped [2];
    for (int d = 0; d < 2; d++) begin
      open_window(d, 1'b1);
    end
    config_write(REG_FORWARD_DELAY, FORWARD_DELAY_OVERFLOW);
    first[0] = sent_count[0];
    first[1] = sent_count[1];
    wait_codewords(0, 24);
    for (int d = 0; d < 2; d++) begin
      dropped[d] = 0;
      for (int c = first[d]; c < last_entered[d]; c++) begin
        if (!sent_forwarded[d][c]) begin
          dropped[d] = dropped[d] + 1;
        end
      end
    end
    note($sformatf("codewords dropped with FORWARD_DELAY at %0d cycles: %0d/%0d before the core reset",
                   FORWARD_DELAY_OVERFLOW, dropped[0], dropped[1]));
    if (dropped[0] == 0 || dropped[1] == 0) begin
      fail("the codeword buffers did not overflow, so the core reset is not made with them full");
    end
    core_reset();
  endtask

  // Every codeword decodes, so each error block sent since the mark is an
  // underrun. A write to another register leaves FAULTS as it is, and the
  // overflows before the core reset are gone.
  task automatic check_faults(int mark [2]);
    logic [7:0] underrun [2];
    for (int d = 0; d < 2; d++) begin
      underrun[d] = 8'(errors_sent[d] - mark[d]);
    end
    note($sformatf("underruns seen on transmit A/B: %0d/%0d", underrun[1], underrun[0]));
    if (underrun[0] == 0 && underrun[1] == 0) begin
      fail("no receive reset left a packet open, so FAULTS is not checked with a count");
    end
    config_write(REG_SCRATCH, 32'h3C5A_96E1);
    check_register(REG_FAULTS, {16'd0, underrun[0], underrun[1]}, "FAULTS after a write to SCRATCH");
    config_write(REG_FAULTS, 32'hFFFF_FFFF);
    check_register(REG_FAULTS, 32'h0000_0000, "FAULTS after its clearing write");
  endtask

  task automatic test_resets();
    realtime earlier [2];
    int      mark    [2];
    errors_default[0] = CORRECTABLE;
    errors_default[1] = CORRECTABLE;
    bring_up(2, 2);

    // A longer forwarding delay holds both transmitters back. The largest
    // latency is compared, since single blocks move with the frame phase.
    latency_on = 1'b1;
    config_write(REG_SCRATCH, 32'hA5C3_0F96);
    earlier[0] = latency_max[0];
    earlier[1] = latency_max[1];
    config_write(REG_FORWARD_DELAY, FORWARD_DELAY_RESET + 32'd200);
    wait_codewords(0, 4);
    latency_max[0] = 0.0;
    latency_max[1] = 0.0;
    config_write(REG_CONTROL, 32'hFFFF_FFFF);
    latency_on = 1'b0;
    for (int d = 0; d < 2; d++) begin
      if (latency_max[d] < earlier[d] + 150.0 || latency_max[d] > earlier[d] + 250.0) begin
        fail($sformatf("direction %s: latency up to %0.1f ns after FORWARD_DELAY grew by 200 cycles, was %0.1f ns",
                       port_name(d), latency_max[d], earlier[d]));
      end
    end

    transmit_reset();
    core_reset();
    check_register(REG_SCRATCH, 32'h0000_0000, "SCRATCH after the core reset");
    check_register(REG_FORWARD_DELAY, FORWARD_DELAY_RESET, "FORWARD_DELAY after the core reset");
    check_register(REG_CONTROL, 32'h0000_0000, "CONTROL after the core reset");
    overflow_reset();
    mark[0] = errors_sent[0];
    mark[1] = errors_sent[1];

    // Long packets, so that each receive reset leaves one open
    traffic[0] = TRAFFIC_DENSE;
    traffic[1] = TRAFFIC_DENSE;
    receive_reset(0);
    receive_reset(1);
    check_faults(mark);
  endtask

  // ==========================================================================
  // clock_stop: a recovered clock that stops, and clocks held through resets
  // ==========================================================================

  // Clock stop at a codeword end on a word boundary
  task automatic stop_at_boundary(int port, output int last, output realtime stopped);
    longint word;
    last = sent_count[port];
    while (1) begin
      while (sent_count[port] <= last) begin
        @(posedge core_clk);
      end
      if ((sent_first_bit[port][last] + CODEWORD_BITS) % 32 == 0 &&
          last_word(port, last) > words_driven[port] + 4) begin
        break;
      end
      last = last + 1;
    end
    word = last_word(port, last);
    while (words_driven[port] < word + 1) begin
      @(posedge core_clk);
    end
    rx_edge(port);
    line_running[port] = 1'b0;
    stopped = $realtime;
  endtask

  task automatic stopped_clock(int port);
    int      last;
    int      falls;
    realtime stopped;
    realtime deadline;
    realtime ended;
    falls = lock_falls[port];
    open_window(port, 1'b0);
    stop_at_boundary(port, last, stopped);
    #400.0;
    if (lock_falls[port] != falls + 1) begin
      fail($sformatf("port %s kept lock while its recovered clock was stopped", port_name(port)));
    end else if (lock_fall_time[port] < stopped + 16.0 || lock_fall_time[port] > stopped + 120.0) begin
      fail($sformatf("port %s lost lock %0.1f ns after its last word, 16 core cycles without a word expected",
                     port_name(port), lock_fall_time[port] - stopped));
    end

    // The stream goes on with the next codeword, at the same boundary
    line_running[port] = 1'b1;
    new_epoch(port, last + 3);
    wait_codeword_end(port, last + 2, ended);
    deadline = ended + verdict_delay[port] + 100.0;
    while (!locked(port) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!locked(port)) begin
      fail($sformatf("port %s did not relock after its clock restarted", port_name(port)));
    end
    settle(port, last + 3);
  endtask

  // Clock held through a receive reset
  task automatic stopped_reset(int port);
    int      last;
    int      lead;
    bit      ok;
    realtime stopped;
    open_window(port, 1'b0);
    ok = 1'b0;
    for (int attempt = 0; attempt < LEAD_ATTEMPTS && !ok; attempt++) begin
      lead = lead_guess(lead_memory[LEAD_STOPPED][port], attempt);
      stop_at_boundary(port, last, stopped);
      forbid[port] = 1'b1;
      forbid_unsent(port);
      #50.0;
      set_rx_reset(port, 1'b0);
      #100.0;
      set_rx_reset(port, 1'b1);
      #200.0;

      // Restart at a fixed point of the core cycle
      @(posedge core_clk);
      #(RESTART_PHASE);
      restart_words[port]   = lead;
      restart_request[port] = 1'b1;
      forbid[port]          = 1'b0;
      line_running[port]    = 1'b1;
      rx_edge(port);
      #1.0;
      new_epoch(port, restart_first[port] + 2);
      wait_lock(port, 2, ok);
      if (ok) begin
        lead_memory[LEAD_STOPPED][port] = lead;
      end else begin
        missed_lock(port, lead);
      end
    end
    if (!ok) begin
      fail($sformatf("port %s: no frame lock after a reset with its clock stopped", port_name(port)));
      finish_bench();
      return;
    end
    settle(port, restart_first[port] + 2);
  endtask

  task automatic stopped_transmit();
    for (int d = 0; d < 2; d++) begin
      restart_checker(d, 1'b1);
      seq_rebase[d] = 1'b1;
    end
    wait_mid_codeword(0);
    @(posedge tx_clk);
    line_running[2] = 1'b0;
    #50.0;
    tx_rst_n = 1'b0;
    #100.0;
    tx_rst_n = 1'b1;
    #200.0;
    line_running[2] = 1'b1;
    fork
      settle(0, -1);
      settle(1, -1);
    join
  endtask

  // Test mode with every clock low
  // scan_clk replaces all four clocks, so while it stays low no domain sees
  // an edge and the traffic goes on as after a plain pause.
  task automatic test_mode_pause();
    int falls [2];
    falls[0] = lock_falls[0];
    falls[1] = lock_falls[1];
    for (int i = 0; i < 3; i++) begin
      line_running[i] = 1'b0;
    end
    core_running = 1'b0;

    // Each clock stops low at the end of its current period
    #(LINE_PERIOD + 1.0);
    @(negedge scan_clk);
    #1.0;
    test_mode = 1'b1;
    #2.0;
    test_mode = 1'b0;
    #1.0;
    for (int i = 0; i < 3; i++) begin
      line_running[i] = 1'b1;
    end
    core_running = 1'b1;

    // An extra edge in one domain would shift its stream and cost the lock
    wait_codewords(1, 8);
    for (int p = 0; p < 2; p++) begin
      if (lock_falls[p] != falls[p] || !locked(p)) begin
        fail($sformatf("port %s lost lock after test mode was entered and left with every clock low", port_name(p)));
      end
    end
  endtask

  task automatic test_clock_stop();
    errors_default[0] = CORRECTABLE;
    errors_default[1] = CORRECTABLE;
    bring_up(2, 2);
    stopped_transmit();
    stopped_reset(1);
    stopped_clock(1);
    check_register(REG_LOCK_LOSS, {16'(lock_falls[1]), 16'(lock_falls[0])}, "LOCK_LOSS");
    stopped_clock(0);
    stopped_reset(0);
    test_mode_pause();
  endtask

  // ==========================================================================
  // config: the reference packets of port A, then port B and register effects
  // ==========================================================================

  // Port B's packets go out while the reference case plays on port A: the
  // case's reads of SCRATCH and its count of bad packets show them ignored.
  task automatic test_config();
    vector_case[0] = CASE_CONFIG;
    vector_case[1] = CASE_WORKLOAD_B;
    vector_loop[1] = 1'b1;
    bring_up(2, 2);
    load_expectations("config", 1);
    fork
      check_responses("config", 300.0 * codeword_time(2));
      begin
        while (responses_seen < 3) begin
          @(posedge core_clk);
        end
        send_packet(1, KIND_WRITE, REG_SCRATCH, 32'h0F0F_0F0F, 1'b0);
        send_packet(1, KIND_WRITE, REG_LOCK, 32'h0000_0001, 1'b1);
        send_packet(1, KIND_READ, REG_SCRATCH, 32'h0, 1'b0);
      end
    join
    wait_vector_done(0);
    wait_codewords(0, 2);
    if (expected_config_errors >= 0 && config_error_pulses != expected_config_errors) begin
      fail($sformatf("status_config_error pulsed %0d times, %0d expected", config_error_pulses, expected_config_errors));
    end
    if (expected_uncorrect >= 0 && uncorrect_pulses[0] != expected_uncorrect) begin
      fail($sformatf("status_uncorrect_a pulsed %0d times, %0d expected", uncorrect_pulses[0], expected_uncorrect));
    end
  endtask

  // ==========================================================================
  // ppm_fast, ppm_slow: receive clocks 100 ppm off the transmit clock
  // ==========================================================================

  task automatic test_ppm(bit fast);
    logic [31:0] inserted;
    logic [31:0] deleted;
    errors_default[0] = CORRECTABLE;
    errors_default[1] = CORRECTABLE;
    bring_up(2, 2);

    // No deletion margin when fast, so idle blocks go as soon as they are
    // late. The widest margin when slow, so that no block is ever late and
    // the lateness limit of 732 cycles wraps for one stamp in six.
    if (fast) begin
      config_write(REG_DELETE_MARGIN, 32'h0000_0000);
    end else begin
      config_write(REG_DELETE_MARGIN, 32'h0000_00FF);
      config_write(REG_IDLE_DELETED, 32'h0000_0000);
    end
    wait_codewords(0, 48);
    if (fast) begin
      config_read(REG_IDLE_DELETED, deleted);
      note($sformatf("idle blocks deleted %0d/%0d (transmit A/B)", deleted[15:0], deleted[31:16]));
      if (deleted[15:0] == 0 || deleted[31:16] == 0) begin
        fail("no idle block deleted with the receive clocks fast");
      end
    end else begin
      config_read(REG_IDLE_INSERTED, inserted);
      note($sformatf("idle blocks inserted %0d/%0d (transmit A/B)", inserted[15:0], inserted[31:16]));
      if (inserted[15:0] == 0 || inserted[31:16] == 0) begin
        fail("no idle block inserted with the receive clocks slow");
      end
      check_register(REG_IDLE_DELETED, 32'h0000_0000, "IDLE_DELETED with the receive clocks slow");
    end
    check_register(REG_FAULTS, 32'h0000_0000, "FAULTS");
    for (int d = 0; d < 2; d++) begin
      if (min_gap[d] < 4) begin
        fail($sformatf("direction %s: gap of %0d idle characters", port_name(d), min_gap[d]));
      end
    end
  endtask

  // ==========================================================================
  // tx_flush: tx_rst_n alone for 10 us at line rate
  // ==========================================================================

  localparam realtime LONG_FLUSH     = 10000.0;
  localparam realtime PHASE_KEPT     = 20.0;
  localparam int      FIRST_WORD_MAX = 16;

  // First new codeword launched after a time
  task automatic first_new_after(int d, realtime after, output longint index, output realtime launch);
    realtime deadline;
    deadline = $realtime + 4000.0;
    while (last_new_launch[d] <= after && $realtime < deadline) begin
      @(posedge core_clk);
    end
    index  = last_new_index[d];
    launch = last_new_launch[d];
    if (launch <= after) begin
      index = -1;
    end
  endtask

  // The units step through the codewords of the flush and their words are
  // discarded, so the first new codeword after it carries the SEQ that
  // line-rate steps give for its launch time, and its boundary keeps the
  // old phase within the pacing lead of 192 bits.
  task automatic long_transmit_reset();
    int          falls         [2];
    longint      index_before  [2];
    realtime     launch_before [2];
    longint      index_after   [2];
    realtime     launch_after  [2];
    realtime     released;
    real         codewords;
    int          steps;
    int          advanced;
    realtime     drift;
    logic [31:0] faults;
    for (int d = 0; d < 2; d++) begin
      falls[d] = lock_falls[d];
    end
    wait_mid_codeword(0);
    for (int d = 0; d < 2; d++) begin
      index_before[d]  = last_new_index[d];
      launch_before[d] = last_new_launch[d];
      restart_checker(d, 1'b1);
      seq_rebase[d] = 1'b1;
    end
    #1.3;
    tx_rst_n = 1'b0;
    repeat (2) @(posedge tx_clk);
    quiet_line = 1'b1;
    #(LONG_FLUSH);
    @(posedge tx_clk);
    quiet_line = 1'b0;
    #0.25;
    tx_rst_n = 1'b1;
    released = $realtime;
    fork
      first_new_after(0, released, index_after[0], launch_after[0]);
      first_new_after(1, released, index_after[1], launch_after[1]);
      settle(0, -1);
      settle(1, -1);
    join

    // Line start after the flush
    for (int p = 0; p < 2; p++) begin
      note($sformatf("transmit %s: first word %0d tx_clk cycles after the release", port_name(p), first_word[p]));
      if (first_word[p] < 0 || first_word[p] > FIRST_WORD_MAX) begin
        fail($sformatf("transmit %s: first word %0d tx_clk cycles after the release, at most %0d expected",
                       port_name(p), first_word[p], FIRST_WORD_MAX));
      end
    end

    // SEQ and boundary phase against line-rate steps
    for (int d = 0; d < 2; d++) begin
      if (index_after[d] < 0) begin
        fail($sformatf("direction %s: no new codeword seen after the flush", port_name(d)));
        continue;
      end
      codewords = (launch_after[d] - launch_before[d]) / tx_codeword_time;
      steps     = int'($floor(codewords + 0.5));
      advanced  = int'((index_after[d] - index_before[d]) % 32);
      drift     = launch_after[d] - launch_before[d] - real'(steps) * tx_codeword_time;
      note($sformatf("direction %s: %0.3f codeword times over the flush, SEQ advanced by %0d, boundary moved %0.1f ns",
                     port_name(d), codewords, advanced, drift));
      if (advanced != steps % 32) begin
        fail($sformatf("direction %s: SEQ advanced by %0d over the flush, %0d expected from line-rate steps",
                       port_name(d), advanced, steps % 32));
      end
      if (drift > PHASE_KEPT || drift < -PHASE_KEPT) begin
        fail($sformatf("direction %s: codeword boundary moved by %0.1f ns over the flush", port_name(d), drift));
      end
      if (lock_falls[d] != falls[d]) begin
        fail($sformatf("port %s lost lock during the transmit reset", port_name(d)));
      end
    end

    // Codeword buffers kept up while the words were discarded
    config_read(REG_FAULTS, faults);
    note($sformatf("FAULTS after a %0.0f ns transmit reset: %h", LONG_FLUSH, faults));
    if (faults[31:16] != 16'd0) begin
      fail($sformatf("codewords dropped as OVERFLOW during the transmit reset: %0d on A, %0d on B",
                     faults[23:16], faults[31:24]));
    end
  endtask

  task automatic test_tx_flush();
    errors_default[0] = CORRECTABLE;
    errors_default[1] = CORRECTABLE;
    bring_up(2, 2);
    long_transmit_reset();
    wait_codewords(0, 4);
  endtask

  // ==========================================================================
  // gate_edges: block 0 at the forwarding delay's lower bound, and replay
  // requests to a transmitter whose direction is in receive reset
  // ==========================================================================

  // Rows 2 to 6 of the latency table, and row 1 with row 7
  localparam logic [31:0] FORWARD_DELAY_LOWEST = 32'd458;
  localparam realtime     LATENCY_ROWS_1_7     = 10.84 + 59.78;

  // Every codeword carries 17 errors, so block 0 reaches the transmitter at
  // the end of rows 2 to 6. Dense packets cross every codeword boundary, so
  // a block 0 that misses its position shows as an underrun. Start blocks
  // held for their packet's gap wait longer, so the bound is on block 0.
  task automatic lowest_delay();
    int          mark [2];
    realtime     bound;
    logic [31:0] faults;
    traffic[0] = TRAFFIC_DENSE;
    traffic[1] = TRAFFIC_DENSE;
    config_write(REG_FORWARD_DELAY, FORWARD_DELAY_LOWEST);
    config_write(REG_FAULTS, 32'hFFFF_FFFF);
    wait_codewords(0, 2);
    mark[0]          = errors_sent[0];
    mark[1]          = errors_sent[1];
    latency_max[0]   = 0.0;
    latency_max[1]   = 0.0;
    latency_first[0] = 0.0;
    latency_first[1] = 0.0;
    latency_on       = 1'b1;
    wait_codewords(0, 16);
    latency_on = 1'b0;
    bound = real'(FORWARD_DELAY_LOWEST) * core_cycle + LATENCY_ROWS_1_7;
    for (int d = 0; d < 2; d++) begin
      note($sformatf("direction %s: block 0 latency up to %0.1f ns (any block %0.1f ns) with FORWARD_DELAY at %0d cycles, %0.2f ns derived",
                     port_name(d), latency_first[d], latency_max[d], FORWARD_DELAY_LOWEST, bound));
      if (latency_first[d] == 0.0) begin
        fail($sformatf("direction %s: no block 0 measured", port_name(d)));
      end
      if (latency_first[d] > bound) begin
        fail($sformatf("direction %s: block 0 latency %0.1f ns over the %0.2f ns derived with FORWARD_DELAY at its lower bound",
                       port_name(d), latency_first[d], bound));
      end
      if (errors_sent[d] != mark[d]) begin
        fail($sformatf("direction %s: %0d error blocks sent with FORWARD_DELAY at its lower bound",
                       port_name(d), errors_sent[d] - mark[d]));
      end
    end
    config_read(REG_FAULTS, faults);
    if (faults != 32'd0) begin
      fail($sformatf("FAULTS reads %h with FORWARD_DELAY at its lower bound", faults));
    end
    config_write(REG_FORWARD_DELAY, FORWARD_DELAY_RESET);
    traffic[0] = TRAFFIC_RANDOM;
    traffic[1] = TRAFFIC_RANDOM;
  endtask

  // Port `port` held in reset while the far end on the other port asks the
  // transmitter that carries the held direction for a replay
  task automatic replay_under_reset(int port);
    int requester;
    int seen;
    int asked;
    int other;
    requester = 1 - port;
    other     = lock_falls[requester];
    wait_mid_codeword(port);
    open_window(port, 1'b0);
    forbid[port] = 1'b1;
    forbid_unsent(port);
    #0.7;
    set_rx_reset(port, 1'b0);

    // The request is aimed by its arrival, and one that would land near a
    // codeword edge goes out empty, so up to three are sent.
    seen  = replays_seen[port];
    asked = expect_accepted[port];
    for (int attempt = 0; attempt < 3 && expect_accepted[port] == asked; attempt++) begin
      aimed_request(requester, -1);
    end
    if (expect_accepted[port] == asked) begin
      fail($sformatf("no replay request could be aimed at transmit %s", port_name(requester)));
    end else if (replays_seen[port] != seen + 1) begin
      fail($sformatf("transmit %s sent %0d replays while port %s was in reset, one was requested",
                     port_name(requester), replays_seen[port] - seen, port_name(port)));
    end
    if (lock_falls[requester] != other) begin
      fail($sformatf("port %s lost lock during the receive reset of port %s", port_name(requester), port_name(port)));
    end
    acquire(port, 2);
  endtask

  task automatic test_gate_edges();
    logic [31:0] faults;
    errors_default[0] = CORRECTABLE;
    errors_default[1] = CORRECTABLE;
    bring_up(2, 2);
    lowest_delay();

    // Each requesting port is released so that its requests land mid-codeword
    align_requests(1);
    replay_under_reset(0);
    align_requests(0);
    replay_under_reset(1);
    check_register(REG_REPLAYED, {16'(expect_accepted[0]), 16'(expect_accepted[1])}, "REPLAYED");

    // Each receive reset may close an open packet as an underrun, never an overflow
    config_read(REG_FAULTS, faults);
    if (faults[31:16] != 16'd0) begin
      fail($sformatf("FAULTS reads %h: codewords dropped as OVERFLOW", faults));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  realtime watchdog_ns;

  initial begin
    clear_board();
    build_tables();
    rst_n               = 1'b0;
    rxa_rst_n           = 1'b0;
    rxb_rst_n           = 1'b0;
    tx_rst_n            = 1'b0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = '0;
    status_watch        = 1'b0;
    quiet_line          = 1'b0;
    lock_previous[0]    = 1'b0;
    lock_previous[1]    = 1'b0;
    for (int kind = 0; kind < 4; kind++) begin
      lead_memory[kind][0] = 5;
      lead_memory[kind][1] = 5;
    end
    for (int i = 0; i < 3; i++) begin
      line_period[i]  = LINE_PERIOD;
      line_running[i] = 1'b1;
      line_due[i]     = 0.0;
    end
    clear_counts();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    watchdog_ns = 200000.0;
    configure_run();
    for (int p = 0; p < 2; p++) begin
      rx_period[p] = line_period[p];
    end
    tx_codeword_time = codeword_time(2);
    core_cycle       = core_period;
    clocks_ready     = 1'b1;
    run_test();
    finish_bench();
  end

  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish in %0.0f ns", watchdog_ns));
    finish_bench();
  end

endmodule
