// ============================================================================
// port_timing_tb.sv: transmit decision, commit and idle timing probe
// ============================================================================

module port_timing_unit #(
  parameter string NAME = "A"
) (
  input logic        core_clk,
  input logic        tx_clk,
  input logic        rst_n,
  input logic        tx_rst_n,
  input logic        gate_open,
  input logic        settled,

  // Positions and message buffer
  input logic        chosen,
  input logic [5:0]  decided,
  input logic        taken,
  input logic [4:0]  fill_after,
  input logic [64:0] next_block,
  input logic        message_step,
  input logic [19:0] message_low,
  input logic        step,
  input logic [7:0]  pair_index,
  input logic        last_step,
  input logic        load_oam,
  input logic        commit,
  input logic        fetch_start,

  // Gearbox, FIFO and line
  input logic        word_pushed,
  input logic [31:0] word_data,
  input logic        push,
  input logic [2:0]  write_slot,
  input logic        read_pop,
  input logic [2:0]  read_slot,
  input logic        read_flushing,
  input logic [31:0] tx_data,

  // Position rules
  input logic        send_idle,
  input logic        delete_head,
  input logic        head_valid,
  input logic        head_due,
  input logic        head_idle,
  input logic        hold,
  input logic [5:0]  head_index,
  input logic [11:0] head_stamp,
  input logic [11:0] cycle,
  input logic [11:0] forward_delay,
  input logic [7:0]  delete_margin,
  input logic        debt_open,
  input logic        inserted_pulse,
  input logic        deleted_pulse
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GAP_REACH = 3;

  // A sent head more than half a gap past FORWARD_DELAY has been aged by
  // the transmitted OAM and parity gap (350 bits, 31 cycles).
  localparam logic [11:0] RAISED_AGE = 12'd16;

  // Causes of an inserted idle, in the order of the position rules
  localparam int CAUSE_EMPTY = 0;
  localparam int CAUSE_EARLY = 1;
  localparam int CAUSE_HOLD  = 2;
  localparam int CAUSE_ALONE = 3;

  typedef struct {
    realtime     at;
    int          position;
    bit          running;
    int          starts;
    longint      first_bit;
    bit          replay;
    logic [19:0] low;
    int          offset;
  } record_t;

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Every input changes only on a rising edge of its own clock, so it is
  // sampled on the falling edge and used for the rising edge after it.
  typedef struct {
    bit          valid;
    logic        rst_n;
    logic        gate_open;
    logic        settled;
    logic        chosen;
    logic [5:0]  decided;
    logic        taken;
    logic [4:0]  fill_after;
    logic [19:0] block_low;
    logic        message_step;
    logic [19:0] message_low;
    logic        step;
    logic [7:0]  pair_index;
    logic        last_step;
    logic        load_oam;
    logic        commit;
    logic        fetch_start;
    logic        word_pushed;
    logic [31:0] word_data;
    logic        push;
    logic [2:0]  write_slot;
    logic        send_idle;
    logic        delete_head;
    logic        head_valid;
    logic        head_due;
    logic        head_idle;
    logic        hold;
    logic [5:0]  head_index;
    logic [11:0] age;
    logic        raised;
    logic        registers_reset;
    logic        debt_open;
    logic        inserted_pulse;
    logic        deleted_pulse;
  } core_sample_t;

  typedef struct {
    bit         valid;
    logic       read_pop;
    logic [2:0] read_slot;
    logic       read_closed;
  } line_sample_t;

  core_sample_t core;
  line_sample_t line;

  initial begin
    core.valid = 1'b0;
    line.valid = 1'b0;
  end

  always @(negedge core_clk) begin
    core.valid           = 1'b1;
    core.rst_n           = rst_n;
    core.gate_open       = gate_open;
    core.settled         = settled;
    core.chosen          = chosen;
    core.decided         = decided;
    core.taken           = taken;
    core.fill_after      = fill_after;
    core.block_low       = next_block[19:0];
    core.message_step    = message_step;
    core.message_low     = message_low;
    core.step            = step;
    core.pair_index      = pair_index;
    core.last_step       = last_step;
    core.load_oam        = load_oam;
    core.commit          = commit;
    core.fetch_start     = fetch_start;
    core.word_pushed     = word_pushed;
    core.word_data       = word_data;
    core.push            = push;
    core.write_slot      = write_slot;
    core.send_idle       = send_idle;
    core.delete_head     = delete_head;
    core.head_valid      = head_valid;
    core.head_due        = head_due;
    core.head_idle       = head_idle;
    core.hold            = hold;
    core.head_index      = head_index;
    core.age             = cycle - head_stamp;
    core.raised          = head_valid && core.age >= forward_delay + RAISED_AGE;
    core.registers_reset = forward_delay == 12'd476 && delete_margin == 8'd6;
    core.debt_open       = debt_open;
    core.inserted_pulse  = inserted_pulse;
    core.deleted_pulse   = deleted_pulse;
  end

  always @(negedge tx_clk) begin
    line.valid       = 1'b1;
    line.read_pop    = read_pop;
    line.read_slot   = read_slot;
    line.read_closed = read_flushing || !tx_rst_n;
  end

  // ==========================================================================
  // Stream positions
  // ==========================================================================

  // Pair k of the gearbox stream holds stream bits 20k to 20k+19 and word w
  // holds bits 32w to 32w+31, both counted from the core reset. Each FIFO
  // slot is mirrored with the stream word it holds, so that a word shown at
  // tx_data is known by its stream index.
  longint      pairs;
  longint      words;
  int          epoch;
  longint      slot_word  [8];
  int          slot_epoch [8];
  logic [31:0] slot_data  [8];

  bit          line_running;
  int          line_starts;
  bit          data_check;
  logic [31:0] data_expected;

  record_t decisions   [$];
  record_t waiting     [$];
  record_t blocks      [$];
  record_t commits     [$];
  record_t commits_out [$];

  initial begin
    pairs         = 0;
    words         = 0;
    epoch         = 0;
    line_running  = 1'b0;
    line_starts   = 0;
    data_check    = 1'b0;
    for (int i = 0; i < 8; i++) begin
      slot_epoch[i] = -1;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int      lead_count        = 0;
  int      lead_startup      = 0;
  int      lead_lost         = 0;
  int      lead_restarted    = 0;
  realtime lead_min          = 1.0e9;
  realtime lead_max          = -1.0e9;
  int      lead_min_position = -1;
  int      lead_max_position = -1;
  realtime first_min         = 1.0e9;
  realtime first_max         = -1.0e9;
  int      bit_mismatches    = 0;
  int      word_mismatches   = 0;

  int      commit_count [2]  = '{0, 0};
  realtime commit_min   [2]  = '{1.0e9, 1.0e9};
  realtime commit_max   [2]  = '{-1.0e9, -1.0e9};
  int      commit_skipped    = 0;

  int      codewords         = 0;
  int      inserted          = 0;
  int      deleted           = 0;
  int      inserted_pulses   = 0;
  int      deleted_pulses    = 0;
  int      registers_off     = 0;
  int      inserted_near     = 0;
  int      inserted_raised   = 0;
  int      inserted_debt     = 0;
  int      deleted_near      = 0;
  int      deleted_raised    = 0;
  int      deleted_debt      = 0;
  int      causes        [4] = '{0, 0, 0, 0};
  int      sent_count    [2] = '{0, 0};
  longint  sent_age      [2] = '{0, 0};
  int      last_index        = 0;
  bit      events_on;

  // Assembled codewords without and with payload
  int      assembled     [2] = '{0, 0};
  int      assembled_ins [2] = '{0, 0};
  int      assembled_del [2] = '{0, 0};
  int      open_ins          = 0;
  int      open_del          = 0;
  bit      open_payload      = 1'b0;
  bit      open_settled      = 1'b0;

  initial events_on = $test$plusargs("port_events");

  function automatic bit near_gap(int position, int index);
    return position < GAP_REACH || position >= 50 - GAP_REACH ||
           index < GAP_REACH || index >= 50 - GAP_REACH;
  endfunction

  // ==========================================================================
  // Core clock edges
  // ==========================================================================

  record_t item;
  int      index;
  int      cause;

  always @(posedge core_clk) begin
    if (!core.valid) begin
      item = '{default: 0};
    end else if (!core.rst_n) begin
      decisions.delete();
      waiting.delete();
      blocks.delete();
      commits.delete();
      commits_out.delete();
      pairs        = 0;
      words        = 0;
      epoch        = epoch + 1;
      open_ins     = 0;
      open_del     = 0;
      open_payload = 1'b0;
      open_settled = 1'b0;
    end else begin

      // Steps first, because a block or commit of this edge leaves on a later one
      if (core.step) begin
        if (core.message_step) begin
          while (waiting.size() > 0) begin
            item           = waiting.pop_front();
            item.first_bit = 20 * pairs + item.offset;
            if ((((core.message_low >> item.offset) ^ item.low) & (20'hFFFFF >> item.offset)) != 0) begin
              bit_mismatches = bit_mismatches + 1;
            end
            blocks.push_back(item);
          end
        end
        if (core.pair_index == 8'd0) begin
          while (commits.size() > 0) begin
            item           = commits.pop_front();
            item.first_bit = 20 * pairs;
            commits_out.push_back(item);
          end
        end
        pairs = pairs + 1;
      end

      // Blocks taken, positions decided and codewords committed
      if (core.gate_open && core.taken && decisions.size() > 0) begin
        item        = decisions.pop_front();
        item.offset = 5 * int'(core.fill_after[1:0]);
        item.low    = core.block_low;
        waiting.push_back(item);
      end
      if (core.gate_open && core.chosen) begin
        item          = '{default: 0};
        item.at       = $realtime;
        item.position = int'(core.decided);
        item.running  = line_running;
        item.starts   = line_starts;
        decisions.push_back(item);
      end
      if (core.commit) begin
        item         = '{default: 0};
        item.at      = $realtime;
        item.running = line_running;
        item.starts  = line_starts;
        item.replay  = core.fetch_start;
        commits.push_back(item);
      end

      // Words into the FIFO, kept or discarded by a flush
      if (core.word_pushed) begin
        if (core.push) begin
          slot_word[core.write_slot]  = words;
          slot_epoch[core.write_slot] = epoch;
          slot_data[core.write_slot]  = core.word_data;
        end
        words = words + 1;
      end

      // Idle events while the carried direction is settled
      index = core.head_valid ? int'(core.head_index) : last_index;
      if (core.settled) begin
        if (!core.registers_reset) begin
          registers_off = registers_off + 1;
        end
        if (core.gate_open && core.last_step) begin
          codewords = codewords + 1;
        end
        inserted_pulses = inserted_pulses + core.inserted_pulse;
        deleted_pulses  = deleted_pulses + core.deleted_pulse;
        if (core.gate_open && core.send_idle) begin
          cause = !core.head_valid ? CAUSE_EMPTY : !core.head_due ? CAUSE_EARLY : core.hold ? CAUSE_HOLD : CAUSE_ALONE;
          causes[cause]   = causes[cause] + 1;
          inserted        = inserted + 1;
          inserted_near   = inserted_near + near_gap(int'(core.decided), index);
          inserted_raised = inserted_raised + core.raised;
          inserted_debt   = inserted_debt + core.debt_open;
          if (events_on) begin
            $display("EVENT %s %0.1f inserted position %0d index %0d cause %0d age %0d", NAME, $realtime,
                     core.decided, index, cause, core.age);
          end
        end
        if (core.gate_open && core.delete_head) begin
          deleted        = deleted + 1;
          deleted_near   = deleted_near + near_gap(int'(core.decided), index);
          deleted_raised = deleted_raised + core.raised;
          deleted_debt   = deleted_debt + core.debt_open;
          if (events_on) begin
            $display("EVENT %s %0.1f deleted position %0d index %0d age %0d", NAME, $realtime,
                     core.decided, index, core.age);
          end
        end
        if (core.gate_open && core.chosen && !core.send_idle && core.head_valid && !core.debt_open) begin
          sent_count[core.raised] = sent_count[core.raised] + 1;
          sent_age[core.raised]   = sent_age[core.raised] + longint'(core.age);
        end
      end
      if (core.gate_open && core.head_valid && (core.delete_head || (core.chosen && !core.send_idle))) begin
        last_index = int'(core.head_index);
      end

      // Events per assembled codeword, closed by its OAM field
      if (core.gate_open) begin
        open_settled = open_settled && core.settled;
        open_ins     = open_ins + (core.settled && core.send_idle);
        open_del     = open_del + (core.settled && core.delete_head);
        if (core.chosen && !core.send_idle && !(core.head_valid && core.head_idle)) begin
          open_payload = 1'b1;
        end
        if (core.load_oam) begin
          if (open_settled) begin
            assembled[open_payload]     = assembled[open_payload] + 1;
            assembled_ins[open_payload] = assembled_ins[open_payload] + open_ins;
            assembled_del[open_payload] = assembled_del[open_payload] + open_del;
          end
          open_ins     = 0;
          open_del     = 0;
          open_payload = 1'b0;
          open_settled = core.settled;
        end
      end
    end
  end

  // ==========================================================================
  // Transmit clock edges
  // ==========================================================================

  longint  shown;
  realtime lead;

  always @(negedge tx_clk) begin
    if (data_check && tx_rst_n && tx_data !== data_expected) begin
      word_mismatches = word_mismatches + 1;
    end
    data_check = 1'b0;
  end

  // tx_rst_n is asserted without a clock, so it is read again on the edge
  // to avoid taking a pop that its reset has stopped.
  always @(posedge tx_clk) begin
    if (!line.valid) begin
      shown = 0;
    end else if (line.read_closed || !tx_rst_n) begin
      line_running = 1'b0;
    end else if (line.read_pop) begin
      if (!line_running) begin
        line_running = 1'b1;
        line_starts  = line_starts + 1;
      end
      data_check    = 1'b1;
      data_expected = slot_data[line.read_slot];
      if (slot_epoch[line.read_slot] == epoch) begin
        shown = slot_word[line.read_slot];

        // First bits of blocks
        while (blocks.size() > 0 && (blocks[0].first_bit >> 5) <= shown) begin
          item = blocks.pop_front();
          lead = $realtime - item.at;
          if (!item.running) begin
            lead_startup = lead_startup + 1;
          end else if ((item.first_bit >> 5) < shown) begin
            lead_lost = lead_lost + 1;
          end else if (item.starts != line_starts) begin
            lead_restarted = lead_restarted + 1;
          end else begin
            lead_count = lead_count + 1;
            if (lead < lead_min) begin
              lead_min          = lead;
              lead_min_position = item.position;
            end
            if (lead > lead_max) begin
              lead_max          = lead;
              lead_max_position = item.position;
            end
            if (item.position == 0 && lead < first_min) begin
              first_min = lead;
            end
            if (item.position == 0 && lead > first_max) begin
              first_max = lead;
            end
          end
        end

        // First bits of committed codewords
        while (commits_out.size() > 0 && (commits_out[0].first_bit >> 5) <= shown) begin
          item = commits_out.pop_front();
          lead = $realtime - item.at;
          if (!item.running || (item.first_bit >> 5) < shown || item.starts != line_starts) begin
            commit_skipped = commit_skipped + 1;
          end else begin
            commit_count[item.replay] = commit_count[item.replay] + 1;
            if (lead < commit_min[item.replay]) begin
              commit_min[item.replay] = lead;
            end
            if (lead > commit_max[item.replay]) begin
              commit_max[item.replay] = lead;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic realtime least(realtime value);
    return value > 1.0e8 ? 0.0 : value;
  endfunction

  function automatic realtime most(realtime value);
    return value < -1.0e8 ? 0.0 : value;
  endfunction

  function automatic real mean(longint sum, int count);
    return count > 0 ? real'(sum) / count : 0.0;
  endfunction

  final begin
    $display("PORTS lead %s decided %0d min %0.3f max %0.3f position0 %0.3f %0.3f startup %0d lost %0d restarted %0d at %0d %0d mismatches %0d %0d",
             NAME, lead_count, least(lead_min), most(lead_max), least(first_min), most(first_max),
             lead_startup, lead_lost, lead_restarted, lead_min_position, lead_max_position,
             bit_mismatches, word_mismatches);
    $display("PORTS commit %s new %0d min %0.3f max %0.3f replayed %0d min %0.3f max %0.3f skipped %0d",
             NAME, commit_count[0], least(commit_min[0]), most(commit_max[0]),
             commit_count[1], least(commit_min[1]), most(commit_max[1]), commit_skipped);
    $display("PORTS idle %s codewords %0d inserted %0d deleted %0d pulses %0d %0d registers_off %0d",
             NAME, codewords, inserted, deleted, inserted_pulses, deleted_pulses, registers_off);
    $display("PORTS causes %s inserted near %0d raised %0d debt %0d missing %0d early %0d hold %0d alone %0d deleted near %0d raised %0d debt %0d",
             NAME, inserted_near, inserted_raised, inserted_debt, causes[CAUSE_EMPTY], causes[CAUSE_EARLY],
             causes[CAUSE_HOLD], causes[CAUSE_ALONE], deleted_near, deleted_raised, deleted_debt);
    $display("PORTS traffic %s payload %0d inserted %0d deleted %0d idle %0d inserted %0d deleted %0d",
             NAME, assembled[1], assembled_ins[1], assembled_del[1], assembled[0], assembled_ins[0], assembled_del[0]);
    $display("PORTS age %s low %0d %0.1f raised %0d %0.1f", NAME,
             sent_count[0], mean(sent_age[0], sent_count[0]), sent_count[1], mean(sent_age[1], sent_count[1]));
  end

endmodule

module port_timing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  repeater_pcs_tb u_bench ();

`define PORT_TIMING_UNIT(path, name, direction)                                 \
  port_timing_unit #(.NAME(`"name`")) u_``name (                                 \
    .core_clk       (u_bench.core_clk),                                          \
    .tx_clk         (u_bench.tx_clk),                                            \
    .rst_n          (path.rst_n),                                                \
    .tx_rst_n       (path.tx_rst_n),                                             \
    .gate_open      (path.gate_open),                                            \
    .settled        (!bench_board_pkg::window[direction]),                       \
    .chosen         (path.block_chosen),                                         \
    .decided        (path.decided),                                              \
    .taken          (path.block_taken),                                          \
    .fill_after     (path.fill_after),                                           \
    .next_block     (path.next_block),                                           \
    .message_step   (path.message_step),                                         \
    .message_low    (path.message_bits[19:0]),                                   \
    .step           (path.step),                                                 \
    .pair_index     (path.pair_index),                                           \
    .last_step      (path.last_step),                                            \
    .load_oam       (path.load_oam),                                             \
    .commit         (path.commit),                                               \
    .fetch_start    (path.fetch_start),                                          \
    .word_pushed    (path.word_pushed),                                          \
    .word_data      (path.word_data),                                            \
    .push           (path.u_fifo.push),                                          \
    .write_slot     (path.u_fifo.write_count[2:0]),                              \
    .read_pop       (path.read_pop),                                             \
    .read_slot      (path.u_fifo.read_count[2:0]),                               \
    .read_flushing  (path.read_flushing),                                        \
    .tx_data        (path.tx_data),                                              \
    .send_idle      (path.u_select.send_idle),                                   \
    .delete_head    (path.u_select.delete_head),                                 \
    .head_valid     (path.head_valid),                                           \
    .head_due       (path.head_due),                                             \
    .head_idle      (path.head_idle),                                            \
    .hold           (path.u_select.hold),                                        \
    .head_index     (path.head_index),                                           \
    .head_stamp     (path.u_queue.head.limits.stamp),                            \
    .cycle          (path.cycle),                                                \
    .forward_delay  (path.forward_delay),                                        \
    .delete_margin  (path.delete_margin),                                        \
    .debt_open      (path.u_replay.debt != 8'd0),                                \
    .inserted_pulse (path.idle_inserted_pulse),                                  \
    .deleted_pulse  (path.idle_deleted_pulse)                                    \
  );

  // Transmit A carries direction B, and transmit B direction A
  `PORT_TIMING_UNIT(u_bench.dut.u_tx_path_a.u_transmit, A, 1)
  `PORT_TIMING_UNIT(u_bench.dut.u_tx_path_b.u_transmit, B, 0)

  final begin
    $display("PORTS clocks %0.6f %0.6f %0.6f core %0.6f", u_bench.line_period[0], u_bench.line_period[1],
             u_bench.line_period[2], u_bench.core_period);
  end

endmodule
