// ============================================================================
// bench_board_pkg.sv: testbench scoreboard shared by far ends and monitors
// ============================================================================

package bench_board_pkg;

  import bench_line_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CODEWORDS = 4096;
  localparam int WORD_RING     = 65536;
  localparam int ERROR_LIMIT   = 40;

  // Direction d is received on port d (0 = A, 1 = B) and carried by the
  // transmitter of the other port, so transmit A carries direction 1.

  typedef enum int {
    TRAFFIC_RANDOM,
    TRAFFIC_DENSE,
    TRAFFIC_IDLE
  } traffic_t;

  typedef enum int {
    CASE_NONE,
    CASE_WORKLOAD_A,
    CASE_WORKLOAD_B,
    CASE_UNCORRECTABLE,
    CASE_LOCK_OFFSET,
    CASE_CONFIG,
    CASE_REPLAY
  } vector_case_t;

  typedef struct packed {
    logic [4:0]  character;
    logic        aimed;
    logic [7:0]  offset;
  } message_t;

  typedef struct packed {
    logic [4:0]  seq;
    logic [31:0] not_before;
    logic [31:0] not_after;
  } replay_expect_t;

  typedef struct packed {
    logic [3:0]  address;
    logic [31:0] data;
  } response_t;

  // ==========================================================================
  // Failures
  // ==========================================================================

  int error_count;
  int error_limit;

  function automatic void fail(string text);
    error_count = error_count + 1;
    if (error_count <= error_limit) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE  at %0.1f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Far-end records, one set per direction
  // ==========================================================================

  block_t     sent_block     [2][MAX_CODEWORDS][BLOCKS];
  bit         sent_good      [2][MAX_CODEWORDS];
  int         sent_errors    [2][MAX_CODEWORDS];
  longint     sent_first_bit [2][MAX_CODEWORDS];
  bit         sent_forbidden [2][MAX_CODEWORDS];
  bit         sent_forwarded [2][MAX_CODEWORDS];
  int         sent_degree    [2][MAX_CODEWORDS];
  int         sent_count     [2];

  realtime    capture_time   [2][WORD_RING];
  longint     words_driven   [2];
  realtime    rx_period      [2];

  // ==========================================================================
  // Far-end controls
  // ==========================================================================

  traffic_t     traffic          [2];
  vector_case_t vector_case      [2];
  bit           vector_loop      [2];
  int           vector_played    [2];
  int           vector_length    [2];
  int           errors_default   [2];
  int           errors_planned_a [$];
  int           errors_planned_b [$];
  message_t     messages_a       [$];
  message_t     messages_b       [$];
  int           message_codeword [2];
  bit           restart_request  [2];
  int           restart_words    [2];
  int           restart_first    [2];
  int           insert_bits      [2];
  bit           forbid           [2];
  realtime      verdict_delay    [2];

  // Codewords not yet driven are lost
  function automatic void forbid_unsent(int port);
    for (int c = sent_count[port] - 1; c >= 0; c--) begin
      if (sent_first_bit[port][c] + CODEWORD_BITS <= 32 * words_driven[port]) begin
        break;
      end
      sent_forbidden[port][c] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Block checker state, per direction
  // ==========================================================================

  bit      synced           [2];
  int      expect_codeword  [2];
  int      expect_block     [2];
  int      search_floor     [2];
  bit      window           [2];
  bit      window_line      [2];
  int      spare_errors     [2];
  int      first_forwarded  [2];
  int      last_entered     [2];
  longint  delivered        [2];
  int      forwarded_failed [2];
  int      failed_unsent    [2];
  longint  corrected        [2];
  int      codewords_forwarded [2];
  realtime latency_max      [2];
  realtime latency_first    [2];
  bit      latency_on;

  // ==========================================================================
  // Transmit-side state, indexed by the direction carried
  // ==========================================================================

  bit             framed          [2];
  bit             hunt_request    [2];
  bit             seq_rebase      [2];
  bit             seq_restart     [2];
  bit             line_window     [2];
  longint         new_codewords   [2];
  longint         last_new_index  [2];
  realtime        last_new_launch [2];
  realtime        tx_codeword_time;
  int             seq_base        [2];
  longint         reset_index     [2];
  int             min_gap         [2];
  replay_expect_t replay_expected [2][$];
  int             replays_seen    [2];
  int             outstanding     [2];
  int             expect_ignored  [2];
  int             expect_refused  [2];
  int             expect_accepted [2];
  int             errors_sent     [2];
  response_t      responses       [$];
  int             responses_seen;

  // Writing of a transmitted codeword starts about this long before its
  // first word leaves the pin (encoder, gearbox and transmit FIFO).
  localparam realtime TRANSMIT_LEAD = 20.0;

  // The OAM symbol leaves the codeword buffer in pair 162 of the repair
  // pass, which starts with the verdict, so a message character reaches
  // the parser this many core cycles after the verdict.
  localparam int OAM_READOUT_CYCLES = 163;

  realtime core_cycle;

  // ==========================================================================
  // Start of a run
  // ==========================================================================

  // Every variable is set here, because gate-level runs start from random values.
  function automatic void clear_board();
    error_count      = 0;
    if (!$value$plusargs("errors=%d", error_limit)) begin
      error_limit = ERROR_LIMIT;
    end
    latency_on       = 1'b0;
    tx_codeword_time = 320.0;
    core_cycle       = 1.0;
    errors_planned_a.delete();
    errors_planned_b.delete();
    messages_a.delete();
    messages_b.delete();
    responses.delete();
    responses_seen = 0;
    for (int d = 0; d < 2; d++) begin
      sent_count[d]       = 0;
      words_driven[d]     = 0;
      rx_period[d]        = 2.844;
      traffic[d]          = TRAFFIC_RANDOM;
      vector_case[d]      = CASE_NONE;
      vector_loop[d]      = 1'b0;
      vector_played[d]    = 0;
      vector_length[d]    = 0;
      errors_default[d]   = 0;
      message_codeword[d] = -1;
      restart_request[d]  = 1'b0;
      restart_words[d]    = 0;
      restart_first[d]    = 0;
      insert_bits[d]      = 0;
      forbid[d]           = 1'b0;
      verdict_delay[d]    = 150.0;
      synced[d]           = 1'b0;
      expect_codeword[d]  = 0;
      expect_block[d]     = 0;
      search_floor[d]     = 0;
      window[d]           = 1'b1;
      window_line[d]      = 1'b1;
      spare_errors[d]     = 1;
      first_forwarded[d]  = -1;
      last_entered[d]     = -1;
      delivered[d]        = 0;
      forwarded_failed[d] = 0;
      failed_unsent[d]    = 0;
      corrected[d]        = 0;
      codewords_forwarded[d] = 0;
      latency_max[d]      = 0.0;
      latency_first[d]    = 0.0;
      framed[d]           = 1'b0;
      hunt_request[d]     = 1'b0;
      seq_rebase[d]       = 1'b0;
      seq_restart[d]      = 1'b1;
      line_window[d]      = 1'b1;
      new_codewords[d]    = 0;
      last_new_index[d]   = 0;
      last_new_launch[d]  = 0.0;
      min_gap[d]          = 1000;
      replay_expected[d].delete();
      replays_seen[d]     = 0;
      outstanding[d]      = 0;
      expect_ignored[d]   = 0;
      expect_refused[d]   = 0;
      expect_accepted[d]  = 0;
      errors_sent[d]      = 0;
      seq_base[d]         = 0;
      reset_index[d]      = 0;
    end
  endfunction

  // ==========================================================================
  // Expected block stream
  // ==========================================================================

  function automatic block_t expected_block(int d, int c, int j);
    if (!sent_good[d][c]) begin
      return ERROR_BLOCK;
    end
    return sent_block[d][c][j];
  endfunction

  // Next block to show
  function automatic bit next_shown(int d, inout int c, inout int j);
    while (c < sent_count[d]) begin
      if (!is_idle(expected_block(d, c, j))) begin
        return 1'b1;
      end
      j = j + 1;
      if (j == BLOCKS) begin
        j = 0;
        c = c + 1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void enter_codeword(int d, int c, bit contiguous);
    int first;
    first = contiguous ? last_entered[d] + 1 : c;
    for (int k = first; k <= c; k++) begin
      if (sent_forbidden[d][k]) begin
        fail($sformatf("direction %s: codeword %0d, sent while its port was in reset, was forwarded", d ? "B" : "A", k));
      end
      codewords_forwarded[d] = codewords_forwarded[d] + 1;
      sent_forwarded[d][k]   = 1'b1;
      if (sent_good[d][k]) begin
        corrected[d] = corrected[d] + sent_errors[d][k];
      end else begin
        forwarded_failed[d] = forwarded_failed[d] + 1;
      end
    end
    last_entered[d] = c;
    if (first_forwarded[d] < 0 && c >= search_floor[d]) begin
      first_forwarded[d] = c;
    end
  endfunction

  function automatic void accept(int d, int c, int j, realtime launch);
    longint  first_bit;
    realtime latency;
    if (c != last_entered[d]) begin
      enter_codeword(d, c, synced[d]);
    end
    synced[d]          = 1'b1;
    delivered[d]       = delivered[d] + 1;
    expect_codeword[d] = (j == BLOCKS - 1) ? c + 1 : c;
    expect_block[d]    = (j == BLOCKS - 1) ? 0 : j + 1;

    // Latency of the block's first bit
    first_bit = sent_first_bit[d][c] + 65 * j;
    latency   = launch - capture_time[d][(first_bit >> 5) & (WORD_RING - 1)];
    if (latency_on && latency > latency_max[d]) begin
      latency_max[d] = latency;
    end
    if (latency_on && j == 0 && latency > latency_first[d]) begin
      latency_first[d] = latency;
    end
  endfunction

  // Resumed stream: a codeword's first block, or any block after lost line words
  function automatic bit resync(int d, block_t block, realtime launch);
    int c;
    int j;
    int first;
    first = (search_floor[d] > expect_codeword[d]) ? search_floor[d] : expect_codeword[d];
    for (c = first; c < sent_count[d]; c++) begin
      for (j = 0; j < BLOCKS; j++) begin
        if (expected_block(d, c, j) == block) begin
          accept(d, c, j, launch);
          return 1'b1;
        end
        if (!window_line[d] && !is_idle(expected_block(d, c, j))) begin
          break;
        end
      end
    end
    return 1'b0;
  endfunction

  // One non-idle block of a new codeword on the transmitter carrying d. An
  // error block that the far end did not send is taken as inserted, so the
  // checker keeps its place; only a lost lock or reset explains one.
  function automatic void deliver(int d, block_t block, realtime launch, bit packet_open);
    int    c;
    int    j;
    bit    due;
    string name;
    name = d ? "B" : "A";
    if (synced[d]) begin
      c   = expect_codeword[d];
      j   = expect_block[d];
      due = next_shown(d, c, j);
      if (due && expected_block(d, c, j) == block) begin
        accept(d, c, j, launch);
        return;
      end
      if (is_error(block)) begin
        if (window[d] && spare_errors[d] > 0) begin
          spare_errors[d] = spare_errors[d] - 1;
        end else if (!window_line[d]) begin
          fail($sformatf("direction %s: error block that the far end did not send, ahead of codeword %0d block %0d",
                         name, c, j));
        end
        return;
      end
      if (!window[d]) begin
        if (due) begin
          fail($sformatf("direction %s: block %h sent where codeword %0d block %0d (%h) was due",
                         name, block, c, j, expected_block(d, c, j)));
        end else begin
          fail($sformatf("direction %s: block %h sent after the last codeword", name, block));
        end
      end else if (!window_line[d] && packet_open) begin
        fail($sformatf("direction %s: open packet not closed with an error block (got %h)", name, block));
      end
      synced[d] = 1'b0;
    end

    if (resync(d, block, launch)) begin
      return;
    end
    if (is_error(block) && window[d] && spare_errors[d] > 0) begin
      spare_errors[d] = spare_errors[d] - 1;
      return;
    end
    if (is_error(block)) begin
      fail($sformatf("direction %s: error block that no failed codeword or lost lock explains", name));
    end else begin
      fail($sformatf("direction %s: block %h matches nothing the far end sent", name, block));
    end
  endfunction

  // ==========================================================================
  // Disturbance windows
  // ==========================================================================

  function automatic void open_window(int d, bit line);
    window[d]       = 1'b1;
    window_line[d]  = window_line[d] | line;
    spare_errors[d] = spare_errors[d] + 1;
  endfunction

  function automatic void close_window(int d);
    window[d]       = 1'b0;
    window_line[d]  = 1'b0;
    spare_errors[d] = 0;
  endfunction

  // New attempt to lock, from the first codeword that may be forwarded. A
  // resumed stream is found by the first block of a codeword, and a
  // terminate block without data looks the same in every codeword, so an
  // earlier floor could take a codeword that was never forwarded.
  function automatic void new_epoch(int d, int first_codeword);
    search_floor[d]    = first_codeword;
    first_forwarded[d] = -1;
  endfunction

  // ==========================================================================
  // Replay aiming, from the transmit timing seen so far
  // ==========================================================================

  function automatic bit aim_replay(int port, realtime arrival, int offset,
                                    output logic [4:0] seq, output string outcome);
    int      d;
    longint  newest;
    longint  target;
    real     position;
    real     fraction;
    replay_expect_t entry;
    d        = 1 - port;
    position = (arrival - (last_new_launch[d] - TRANSMIT_LEAD)) / tx_codeword_time;
    newest   = last_new_index[d] + longint'($floor(position));
    fraction = position - $floor(position);
    target   = newest + offset;
    seq      = 5'(target + seq_base[d]);
    if (fraction < 0.2 || fraction > 0.8) begin
      note($sformatf("replay request would land %0.2f into a codeword, too near an edge, and is not sent", fraction));
      return 1'b0;
    end
    // A target ahead of the SEQ 0 committed at the last core reset was never
    // sent, so it lies outside the window even at an offset of -23 or less.
    if (offset > 0 || offset < -23 || target < reset_index[d]) begin
      outcome        = "ignored";
      expect_ignored[d] = expect_ignored[d] + 1;
    end else if (outstanding[d] >= 5) begin
      outcome        = "refused";
      expect_refused[d] = expect_refused[d] + 1;
    end else begin
      outcome          = "accepted";
      entry.seq        = seq;
      entry.not_before = 32'(newest);
      entry.not_after  = 32'(newest + 1 + outstanding[d]);
      replay_expected[d].push_back(entry);
      outstanding[d]     = outstanding[d] + 1;
      expect_accepted[d] = expect_accepted[d] + 1;
    end
    return 1'b1;
  endfunction


endpackage
