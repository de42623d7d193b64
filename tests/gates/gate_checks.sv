// ============================================================================
// gate_checks.sv: clock gate and memory access checks for bind
// ============================================================================

package gate_check_pkg;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  // Core cycle of the latest core_clk edge, counted by gate_core_monitor.
  // Every check reads it on a falling edge, after the count has moved.
  longint core_cycle   = 0;
  int     errors       = 0;
  int     clock_errors = 0;
  int     data_errors  = 0;

  localparam int LEAF_LIMIT = 64;

  int     leaf_count = 0;
  bit     leaf_closed [LEAF_LIMIT];

  // Latest core cycle of each kind of traffic, for the reset checks
  longint last_pair_cycle     = -1000;
  longint last_pair_a         = -1000;
  longint last_pair_b         = -1000;
  longint last_transmit_write = -1000;
  longint last_leaf_cycle     = -1000;
  longint last_memory_cycle   = -1000;

  // Word that each memory returned at its latest read, by instance path
  logic [63:0] read_word  [string];
  bit          read_known [string];

  // ==========================================================================
  // Counts
  // ==========================================================================

  localparam int RESETS = 4;

  string reset_names [RESETS] = '{"rst_n", "rxa_rst_n", "rxb_rst_n", "tx_rst_n"};

  longint gate_edges_checked   = 0;
  longint memory_edges_checked = 0;
  longint memory_reads         = 0;
  longint memory_writes        = 0;
  longint takes                = 0;
  longint takes_unwritten      = 0;
  int     stopped_access       = 0;
  int     stopped_take         = 0;
  int     idle_replay          = 0;
  int     longest_gap          = 0;
  int     longest_replay_gap   = 0;
  int     reset_alone  [RESETS] = '{default: 0};
  int     reset_first  [RESETS] = '{default: 0};
  int     reset_seen   [RESETS] = '{default: 0};
  int     release_seen [RESETS] = '{default: 0};

  // Errors, the first ten of each kind shown
  function automatic void error(string text);
    errors++;
    $display("GATES ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void clock_error(string text);
    clock_errors++;
    if (clock_errors <= 10) begin
      error(text);
    end else begin
      errors++;
    end
  endfunction

  function automatic void data_error(string text);
    data_errors++;
    if (data_errors <= 10) begin
      error(text);
    end else begin
      errors++;
    end
  endfunction

  // Path of the instance that holds a bound check
  function automatic string parent_path(string path);
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  function automatic string last_name(string path);
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(i + 1, path.len() - 1);
      end
    end
    return path;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int leaf_register();
    if (leaf_count == LEAF_LIMIT) begin
      error("more leaf gates than the check can hold");
      return -1;
    end
    leaf_count++;
    return leaf_count - 1;
  endfunction

  function automatic int leaves_closed();
    int count;
    count = 0;
    for (int i = 0; i < leaf_count; i++) begin
      count += int'(leaf_closed[i]);
    end
    return count;
  endfunction

  function automatic void report();
    $display("GATES COUNT gate_edges_checked %0d", gate_edges_checked);
    $display("GATES COUNT memory_edges_checked %0d", memory_edges_checked);
    $display("GATES COUNT memory_reads %0d", memory_reads);
    $display("GATES COUNT memory_writes %0d", memory_writes);
    $display("GATES COUNT takes %0d", takes);
    $display("GATES COUNT takes_unwritten %0d", takes_unwritten);
    $display("GATES COUNT leaf_gates %0d", leaf_count);
    $display("GATES COUNT longest_memory_gap %0d", longest_gap);
    $display("GATES COUNT longest_replay_gap %0d", longest_replay_gap);
    $display("GATES COUNT clock_errors %0d", clock_errors);
    $display("GATES COUNT data_errors %0d", data_errors);
    $display("GATES EVENT a_stopped_access %0d", stopped_access);
    $display("GATES EVENT b_stopped_take %0d", stopped_take);
    $display("GATES EVENT c_idle_replay %0d", idle_replay);
    for (int r = 0; r < RESETS; r++) begin
      $display("GATES EVENT d_alone_%s %0d", reset_names[r], reset_alone[r]);
    end
    for (int r = 0; r < RESETS; r++) begin
      $display("GATES EVENT e_first_%s %0d", reset_names[r], reset_first[r]);
    end
    for (int r = 0; r < RESETS; r++) begin
      $display("GATES COUNT asserted_%s %0d released_%s %0d", reset_names[r], reset_seen[r],
               reset_names[r], release_seen[r]);
    end
    if (errors == 0) begin
      $display("GATES CHECK PASS");
    end else begin
      $display("GATES CHECK FAIL (%0d errors)", errors);
    end
  endfunction

endpackage

// ============================================================================
// Core cycle count and the report
// ============================================================================

module gate_core_monitor (
  input logic core_clk
);

  import gate_check_pkg::*;

  always @(posedge core_clk) begin
    core_cycle++;
  end

  final begin
    report();
  end

endmodule

// ============================================================================
// Clock gate: gated_clk rises exactly on clk edges with the enable high
// ============================================================================

module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  import gate_check_pkg::*;

  string   name;
  bit      pair_gate;
  bit      direction_a;
  bit      direction_b;
  bit      logic_leaf;
  bit      leaf;
  int      leaf_id = -1;
  logic    open_low;
  logic    expect_edge = 1'b0;
  int      rises = 0;
  realtime clk_rise_time;
  realtime gated_rise_time;

  initial begin
    name        = parent_path($sformatf("%m"));
    pair_gate   = last_name(name) == "u_pair_gate";
    direction_a = contains(name, "u_rx_path_a");
    direction_b = contains(name, "u_rx_path_b");
    logic_leaf  = pair_gate || last_name(name) == "u_result_gate";
    leaf        = logic_leaf || last_name(name) == "u_clock_gate";
    if (leaf) begin
      leaf_id = leaf_register();
    end
  end

  // Enable as the gate's latch holds it, open while clk is low
  always @(clk or enable or test_enable) begin
    if (!clk) begin
      open_low = enable | test_enable;
    end
    if (leaf_id >= 0) begin
      leaf_closed[leaf_id] = !(enable | test_enable);
    end
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    expect_edge   = open_low === 1'b1;
  end

  always @(posedge gated_clk) begin
    gated_rise_time = $realtime;
    rises++;
    if (!clk) begin
      clock_error($sformatf("%s: gated clock rose while its clock was low", name));
    end
  end

  always @(negedge clk) begin
    gate_edges_checked++;
    if (rises != int'(expect_edge)) begin
      clock_error($sformatf("%s: %0d gated edges at a clock edge with the enable %b", name, rises, expect_edge));
    end else if (rises == 1 && gated_rise_time != clk_rise_time) begin
      clock_error($sformatf("%s: gated edge at %0.3f ns, clock edge at %0.3f ns", name, gated_rise_time, clk_rise_time));
    end
    if (rises > 0 && pair_gate) begin
      last_pair_cycle = core_cycle;
      if (direction_a) begin
        last_pair_a = core_cycle;
      end
      if (direction_b) begin
        last_pair_b = core_cycle;
      end
    end
    if (rises > 0 && logic_leaf) begin
      last_leaf_cycle = core_cycle;
    end
    rises = 0;
  end

endmodule

// ============================================================================
// Memory wrapper: clock edges, accesses and read data
// ============================================================================

module memory_gate_check (
  input logic        clk,
  input logic        test_enable,
  input logic        select,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] write_data,
  input logic [63:0] read_data,
  input logic        memory_clk
);

  import gate_check_pkg::*;

  string   name;
  bit      retransmit;

  // Access as presented while clk is low
  logic        open_low;
  logic        select_low;
  logic        write_low;
  logic [7:0]  address_low;
  logic [63:0] data_low;

  // Access at the latest clk edge
  logic        expect_edge = 1'b0;
  logic        edge_select;
  logic        edge_write;
  logic [7:0]  edge_address;
  logic [63:0] edge_data;

  int          rises = 0;
  realtime     clk_rise_time;
  realtime     memory_rise_time = -1.0;
  longint      last_access = -1;
  logic [63:0] shadow  [256];
  bit          written [256];
  longint      gap;

  initial begin
    name       = parent_path($sformatf("%m"));
    retransmit = contains(name, "u_retransmit");
    read_known[name] = 1'b0;
  end

  always @(clk or select or test_enable or write or address or write_data) begin
    if (!clk) begin
      open_low    = select | test_enable;
      select_low  = select;
      write_low   = write;
      address_low = address;
      data_low    = write_data;
    end
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    expect_edge   = open_low === 1'b1;
    edge_select   = select_low;
    edge_write    = write_low;
    edge_address  = address_low;
    edge_data     = data_low;
  end

  always @(posedge memory_clk) begin
    memory_rise_time = $realtime;
    rises++;
  end

  // The kit's read port moves only on an edge of its own clock
  always @(read_data) begin
    if ($realtime > 0 && $realtime != memory_rise_time) begin
      data_error($sformatf("%s: read data changed between memory clock edges", name));
    end
  end

  always @(negedge clk) begin
    memory_edges_checked++;
    if (rises != int'(expect_edge)) begin
      clock_error($sformatf("%s: %0d memory clock edges at a core edge with select %b", name, rises, expect_edge));
    end else if (rises == 1 && memory_rise_time != clk_rise_time) begin
      clock_error($sformatf("%s: memory edge at %0.3f ns, core edge at %0.3f ns", name, memory_rise_time, clk_rise_time));
    end

    if (rises > 0 && edge_select) begin
      gap = last_access < 0 ? -1 : core_cycle - last_access - 1;
      if (gap > longest_gap) begin
        longest_gap = int'(gap);
      end
      if (gap >= 100) begin
        stopped_access++;
      end
      if (retransmit && !edge_write) begin
        if (gap > longest_replay_gap) begin
          longest_replay_gap = int'(gap);
        end
        if (gap >= 1280) begin
          idle_replay++;
        end
      end
      last_access       = core_cycle;
      last_memory_cycle = core_cycle;

      if (edge_write) begin
        memory_writes++;
        if (retransmit) begin
          last_transmit_write = core_cycle;
        end
        shadow[edge_address]  = edge_data;
        written[edge_address] = 1'b1;
      end else begin
        memory_reads++;
        read_word[name]  = shadow[edge_address];
        read_known[name] = written[edge_address];
        if (written[edge_address] && read_data !== shadow[edge_address]) begin
          data_error($sformatf("%s: read of word %0d gave %h, %h was written", name, edge_address, read_data,
                          shadow[edge_address]));
        end
      end
    end
    rises = 0;
  end

endmodule

// ============================================================================
// Read data taken by the buffers on the edge after the read
// ============================================================================

// Shared by both buffers: the word on the memory output in the take cycle,
// whether that memory's clock was stopped in it, and the check on the edge.
// BLOCK names the generate block of the buffer's memories.
module take_check #(
  parameter string BLOCK = "g_bank"
) (
  input logic        clk,
  input logic        take,
  input logic [2:0]  memory,
  input logic        memory_selected,
  input logic [63:0] word
);

  import gate_check_pkg::*;

  string       buffer;
  bit          pending = 1'b0;
  logic [63:0] taken_word;
  bit          stopped;
  string       path;

  initial begin
    buffer = parent_path(parent_path($sformatf("%m")));
  end

  always @(negedge clk) begin
    pending    = take;
    taken_word = word;
    stopped    = !memory_selected;
    path       = $sformatf("%s.%s[%0d].u_sram", buffer, BLOCK, memory);
  end

  always @(posedge clk) begin
    if (pending) begin
      takes++;
      if (stopped) begin
        stopped_take++;
      end
      if (taken_word[63:60] == 4'hF) begin
        data_error($sformatf("%s: the word taken is the unknown word of an idle edge", path));
      end else if (!read_known.exists(path)) begin
        data_error($sformatf("%s: data taken from a memory with no read", path));
      end else if (!read_known[path]) begin
        takes_unwritten++;
      end else if (taken_word !== read_word[path]) begin
        data_error($sformatf("%s: took %h, the read returned %h", path, taken_word, read_word[path]));
      end
      pending = 1'b0;
    end
  end

endmodule

module codeword_take_check (
  input logic        clk,
  input logic        issued_valid,
  input logic        issued_bank,
  input logic        write_request,
  input logic        write_bank,
  input logic        read_issue,
  input logic [2:0]  pending_slot,
  input logic [63:0] memory_read_data [2]
);

  logic selected;

  assign selected = (write_request && write_bank == issued_bank)
                  || (read_issue && pending_slot[0] == issued_bank);

  take_check #(.BLOCK("g_bank")) u_take (
    .clk             (clk),
    .take            (issued_valid),
    .memory          ({2'd0, issued_bank}),
    .memory_selected (selected),
    .word            (memory_read_data[issued_bank])
  );

endmodule

module replay_take_check (
  input logic        clk,
  input logic        read_returning,
  input logic [2:0]  returning_memory,
  input logic        write_pending,
  input logic [4:0]  write_target,
  input logic        read_issue,
  input logic [4:0]  read_place,
  input logic [63:0] read_data [6]
);

  logic selected;

  assign selected = (write_pending && write_target[2:0] == returning_memory)
                  || (read_issue && read_place[2:0] == returning_memory);

  take_check #(.BLOCK("g_memory")) u_take (
    .clk             (clk),
    .take            (read_returning),
    .memory          (returning_memory),
    .memory_selected (selected),
    .word            (read_data[returning_memory])
  );

endmodule

// ============================================================================
// Resets: alone in mid-traffic, and the first cycle after each
// ============================================================================

// reset_n is the port, released_n the synchronized reset of its domain.
// Traffic is a pair through a pair gate within the last 16 core cycles, of
// the receive path that the reset stops for rxa_rst_n and rxb_rst_n, and a
// retransmit memory write in that time for tx_rst_n.
module gate_reset_check #(
  parameter int KIND = 0
) (
  input logic core_clk,
  input logic reset_n,
  input logic others_n,
  input logic released_n
);

  import gate_check_pkg::*;

  localparam int TRAFFIC_WINDOW = 16;

  bit     candidate = 1'b0;
  longint first_edge;
  longint traffic;

  always @(negedge reset_n) begin
    reset_seen[KIND]++;
    case (KIND)
      1:       traffic = last_pair_a;
      2:       traffic = last_pair_b;
      3:       traffic = last_transmit_write;
      default: traffic = last_pair_cycle;
    endcase
    candidate = others_n === 1'b1 && core_cycle - traffic <= TRAFFIC_WINDOW && leaves_closed() > 0;
    $display("GATES NOTE %0.1f ns: %s asserted, others %s, traffic %0d cycles ago, %0d of %0d leaf gates closed",
             $realtime, reset_names[KIND], others_n ? "released" : "asserted", core_cycle - traffic,
             leaves_closed(), leaf_count);
  end

  always @(negedge others_n) begin
    candidate = 1'b0;
  end

  always @(posedge reset_n) begin
    if (candidate) begin
      reset_alone[KIND]++;
    end
    candidate = 1'b0;
  end

  // The first core edge after the release ends the first cycle
  always @(posedge released_n) begin
    release_seen[KIND]++;
    @(posedge core_clk);
    @(negedge core_clk);
    first_edge = core_cycle;
    @(posedge core_clk);
    $display("GATES NOTE %0.1f ns: first cycle after %s, memory access %0d, leaf gate open %0d", $realtime,
             reset_names[KIND], last_memory_cycle == first_edge, last_leaf_cycle == first_edge);
    if (last_memory_cycle == first_edge && last_leaf_cycle == first_edge) begin
      reset_first[KIND]++;
    end
  end

endmodule
