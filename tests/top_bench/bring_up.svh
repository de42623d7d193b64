// ============================================================================
// bring_up.svh: top-level bench device, lock-in and register reads
// ============================================================================

// Included in the body of a top-level bench module, after its clocks and
// with the bench packages imported. The module adds its own far ends and
// supplies check() and verdict() for the failures found here.

  // ==========================================================================
  // Device and line monitors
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

  // Side processes of the bring-up, one for each port and one for each reset
  // release. The mutant check's Verilator build fails on a fork inside a
  // task, so the steps that run side by side are handed to these processes
  // as counted requests.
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
      verdict($sformatf("no frame lock after reset (port A %0d, port B %0d)", ok[0], ok[1]));
    end
    note($sformatf("locked with %0d and %0d words of lead-in", lead[0], lead[1]));
    start_jobs(JOB_SETTLE, restart_first[0] + 2, restart_first[1] + 2);
    wait_jobs();
  endtask

  // ==========================================================================
  // Message channel
  // ==========================================================================

  localparam logic [3:0] KIND_READ = 4'h5;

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
  task automatic config_read(logic [3:0] address, output logic [31:0] value, output bit answered);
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
    value    = '0;
    answered = responses.size() != 0;
    if (!answered) begin
      check(1'b0, $sformatf("no status message answers the read of register %h", address));
      return;
    end
    response = responses.pop_front();
    if (response.address != address) begin
      fail($sformatf("status message for register %h answers a read of %h", response.address, address));
    end
    value = response.data;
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
      verdict($sformatf("port %s: no frame lock after its receive reset", port_name(port)));
    end
    settle(port, restart_first[port] + 2);
  endtask
