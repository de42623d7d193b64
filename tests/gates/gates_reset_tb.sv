// ============================================================================
// gates_reset_tb.sv: receive and transmit resets alone under traffic
// ============================================================================

// Decodes a transmit line and sorts its blocks against what the far end of
// its direction sent. A word of zeros ends the framing, since the line is
// held at zero while its FIFO is flushed.
module line_check #(
  parameter int DIRECTION = 0
) (
  input logic        clk,
  input logic [31:0] data
);

  import bench_line_pkg::*;
  import bench_board_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING = 8192;

  logic [31:0] ring [RING];
  longint      words_seen = 0;
  longint      position   = 0;
  bit          framed     = 1'b0;
  bit          known [block_t];
  int          added      = 0;

  int codewords     = 0;
  int not_codewords = 0;
  int idle_blocks   = 0;
  int error_blocks  = 0;
  int data_blocks   = 0;
  int unknown       = 0;

  function automatic codeword_t line_bits(longint start);
    logic [3647:0] wide;
    for (int i = 0; i < 114; i++) begin
      wide[32 * i +: 32] = ring[((start >> 5) + i) % RING];
    end
    wide = wide >> start[4:0];
    return wide[CODEWORD_BITS-1:0];
  endfunction

  function automatic void learn();
    while (added < sent_count[DIRECTION]) begin
      for (int j = 0; j < BLOCKS; j++) begin
        known[sent_block[DIRECTION][added][j]] = 1'b1;
      end
      added++;
    end
  endfunction

  function automatic void sort_blocks(codeword_t word);
    block_t block;
    learn();
    for (int j = 0; j < BLOCKS; j++) begin
      block = word[65 * j +: 65];
      if (block == IDLE_BLOCK) begin
        idle_blocks++;
      end else if (block == ERROR_BLOCK) begin
        error_blocks++;
      end else if (known.exists(block)) begin
        data_blocks++;
      end else begin
        unknown++;
        fail($sformatf("direction %0d: block %h on the line was never sent", DIRECTION, block));
      end
    end
  endfunction

  function automatic void hunt();
    codeword_t word;
    while (!framed && position + CODEWORD_BITS <= 32 * words_seen) begin
      word = line_bits(position) ^ scramble_mask;
      if (symbol_sum(word) == 0 && is_codeword(word)) begin
        framed = 1'b1;
      end else begin
        position++;
      end
    end
  endfunction

  always @(negedge clk) begin
    codeword_t word;
    ring[words_seen % RING] = data;
    words_seen++;
    if (data == 0) begin
      framed   = 1'b0;
      position = 32 * words_seen;
    end else begin
      hunt();
      while (framed && position + CODEWORD_BITS <= 32 * words_seen) begin
        word = line_bits(position) ^ scramble_mask;
        if (is_codeword(word)) begin
          codewords++;
          sort_blocks(word);
          position += CODEWORD_BITS;
        end else begin
          not_codewords++;
          fail($sformatf("direction %0d: a framed line codeword does not decode", DIRECTION));
          framed = 1'b0;
          position++;
          hunt();
        end
      end
    end
  end

endmodule

module gates_reset_tb;

  import bench_line_pkg::*;
  import bench_board_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ATTEMPTS = 24;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each line clock starts at its own phase against core_clk, whose period
  // of 1 ns makes the pinned phase below a time in ns.
  logic core_clk = 1'b0;
  logic rxa_clk  = 1'b0;
  logic rxb_clk  = 1'b0;
  logic tx_clk   = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 scan_clk = ~scan_clk;

  initial begin
    #1.3;
    forever #1.422 rxa_clk = ~rxa_clk;
  end

  initial begin
    #2.1;
    forever #1.422 rxb_clk = ~rxb_clk;
  end

  initial begin
    #0.7;
    forever #1.422 tx_clk = ~tx_clk;
  end

  // ==========================================================================
  // Device, far ends and line checks
  // ==========================================================================

  logic        rst_n     = 1'b0;
  logic        rxa_rst_n = 1'b0;
  logic        rxb_rst_n = 1'b0;
  logic        tx_rst_n  = 1'b0;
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
  line_check #(.DIRECTION(1)) u_line_a (
    .clk  (tx_clk),
    .data (txa_data)
  );

  line_check #(.DIRECTION(0)) u_line_b (
    .clk  (tx_clk),
    .data (txb_data)
  );

  // ==========================================================================
  // Lock watch
  // ==========================================================================

  int lock_falls [2] = '{0, 0};
  bit lock_seen  [2] = '{1'b0, 1'b0};

  always @(negedge core_clk) begin
    if (lock_seen[0] && !status_lock_a) lock_falls[0]++;
    if (lock_seen[1] && !status_lock_b) lock_falls[1]++;
    lock_seen[0] = status_lock_a;
    lock_seen[1] = status_lock_b;
  end

  function automatic bit locked(int port);
    return port == 0 ? status_lock_a : status_lock_b;
  endfunction

  task automatic set_reset(int kind, logic value);
    case (kind)
      1:       rxa_rst_n = value;
      2:       rxb_rst_n = value;
      default: tx_rst_n  = value;
    endcase
  endtask

  // ==========================================================================
  // Receive restart
  // ==========================================================================

  // As in the top-level testbench, the far end restarts its stream with a
  // lead-in of random words as the port's reset ends, on a receive edge at a
  // fixed phase of the core cycle. Lead-in lengths around five are tried
  // until the port locks at its first boundary.
  localparam real PIN_EARLIEST = 0.3;
  localparam real PIN_WIDTH    = 0.1;

  realtime core_rise;

  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  task automatic rx_edge(int port);
    if (port == 0) begin
      @(posedge rxa_clk);
    end else begin
      @(posedge rxb_clk);
    end
  endtask

  task automatic acquire(int port, string what);
    int      leads [6] = '{5, 4, 6, 3, 7, 8};
    int      lead;
    real     phase;
    realtime deadline;
    for (int attempt = 0; attempt < 12; attempt++) begin
      lead = leads[attempt % 6];
      set_reset(port + 1, 1'b0);
      #30.0;
      do begin
        rx_edge(port);
        phase = $realtime - core_rise;
      end while (phase < PIN_EARLIEST || phase >= PIN_EARLIEST + PIN_WIDTH);
      rx_edge(port);
      restart_words[port]   = lead;
      restart_request[port] = 1'b1;
      #0.25;
      set_reset(port + 1, 1'b1);
      wait (!restart_request[port]);
      deadline = $realtime + 1500.0;
      while (!locked(port) && $realtime < deadline) begin
        @(posedge core_clk);
      end
      if (locked(port)) begin
        note($sformatf("port %s locked with %0d words of lead-in %s", port ? "B" : "A", lead, what));
        return;
      end
    end
    fail($sformatf("port %s: no lock %s", port ? "B" : "A", what));
  endtask

  task automatic wait_framed(realtime limit, string what);
    realtime deadline;
    deadline = $realtime + limit;
    while (!(u_line_a.framed && u_line_b.framed) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!(u_line_a.framed && u_line_b.framed)) begin
      fail($sformatf("transmit lines not framed %0.0f ns %s", limit, what));
    end
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  int attempts [4] = '{0, 0, 0, 0};

  // Pulses one reset until a memory access and a leaf gate opening fall in
  // the first cycle after its release, and checks that the other port keeps
  // its lock throughout.
  task automatic pulse_until_seen(int kind);
    int other_falls [2];
    other_falls = lock_falls;
    while (gate_check_pkg::reset_first[kind] == 0 && attempts[kind] < ATTEMPTS) begin
      attempts[kind]++;
      #(real'($urandom_range(30000, 300000)) / 1000.0);
      set_reset(kind, 1'b0);
      #(real'($urandom_range(20000, 60000)) / 1000.0);
      set_reset(kind, 1'b1);
      #30.0;
    end
    note($sformatf("%s: %0d pulses until a first cycle with a memory access and a leaf gate opening",
                   gate_check_pkg::reset_names[kind], attempts[kind]));
    for (int p = 0; p < 2; p++) begin
      if ((kind == 3 || p != kind - 1) && lock_falls[p] != other_falls[p]) begin
        fail($sformatf("port %s lost lock during the %s pulses", p ? "B" : "A", gate_check_pkg::reset_names[kind]));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int data_before [2];

  initial begin
    clear_board();
    build_tables();
    #50.0;
    tx_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    #100.0;
    fork
      acquire(0, "after the first reset");
      acquire(1, "after the first reset");
    join
    wait_framed(10000.0, "after the first reset");
    #3000.0;

    pulse_until_seen(1);
    acquire(0, "after the rxa_rst_n pulses");
    pulse_until_seen(2);
    acquire(1, "after the rxb_rst_n pulses");
    pulse_until_seen(3);
    wait_framed(10000.0, "after the tx_rst_n pulses");

    // Traffic after the last pulse
    data_before[0] = u_line_b.data_blocks;
    data_before[1] = u_line_a.data_blocks;
    #5000.0;

    for (int d = 0; d < 2; d++) begin
      int carried;
      carried = d == 0 ? u_line_b.data_blocks : u_line_a.data_blocks;
      if (carried - data_before[d] < 100) begin
        fail($sformatf("direction %s: %0d data blocks on the line after the pulses", d ? "B" : "A",
                       carried - data_before[d]));
      end
    end
    for (int kind = 1; kind < 4; kind++) begin
      if (gate_check_pkg::reset_first[kind] == 0) begin
        fail($sformatf("%s: no memory access and leaf gate opening in the first cycle after %0d pulses",
                       gate_check_pkg::reset_names[kind], attempts[kind]));
      end
    end
    $display("gates_reset: transmit A: %0d codewords, %0d data, %0d idle and %0d error blocks, %0d not decoded, %0d unknown",
             u_line_a.codewords, u_line_a.data_blocks, u_line_a.idle_blocks, u_line_a.error_blocks,
             u_line_a.not_codewords, u_line_a.unknown);
    $display("gates_reset: transmit B: %0d codewords, %0d data, %0d idle and %0d error blocks, %0d not decoded, %0d unknown",
             u_line_b.codewords, u_line_b.data_blocks, u_line_b.idle_blocks, u_line_b.error_blocks,
             u_line_b.not_codewords, u_line_b.unknown);
    $display("gates_reset: codewords sent %0d/%0d, lock losses %0d/%0d", sent_count[0], sent_count[1],
             lock_falls[0], lock_falls[1]);
    if (error_count == 0) begin
      $display("gates_reset: PASS");
    end else begin
      $display("gates_reset: FAIL, %0d errors", error_count);
    end
    $finish;
  end

  initial begin
    #200000.0;
    fail("watchdog: the run did not finish in 200 us");
    $display("gates_reset: FAIL, watchdog");
    $finish;
  end

endmodule
