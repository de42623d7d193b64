// ============================================================================
// retransmit_buffer.sv: last 24 sent codewords, sequence window and replay reads
// ============================================================================

module retransmit_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Window
  input  logic        commit_new,
  output logic [4:0]  newest_seq,
  input  logic [4:0]  lookup_distance,
  output logic        lookup_hit,
  output logic [4:0]  lookup_slot,

  // Encoded pairs of each new codeword
  input  logic        store_valid,
  input  logic        store_first,
  input  logic [19:0] store_data,

  // Replay reads
  input  logic        fetch_start,
  input  logic [4:0]  fetch_slot,
  output logic        fetch_valid,
  output logic [19:0] fetch_data,
  input  logic        fetch_take
);

  localparam int MEMORIES = 6;
  localparam int SLOTS    = 24;
  localparam int WORDS    = 60;

  // Slot s lives in memory s mod 6, at rows of 64 words numbered s div 6,
  // so that consecutive codewords use different memories.
  function automatic logic [4:0] slot_place(input logic [4:0] slot);
    logic [2:0] memory;
    logic [1:0] row;
    memory = 3'(slot % 5'd6);
    row    = 2'(slot / 5'd6);
    return {row, memory};
  endfunction

  // ==========================================================================
  // Sequence window
  // ==========================================================================

  // The window holds the newest committed codeword and up to 23 before it.
  // The codeword in progress is committed at reset, as SEQ 0 in slot 0. A
  // lookup names a codeword by its distance back from the newest.
  //
  // A new codeword is committed four pair steps before its first pair, and
  // the codeword whose slot it takes leaves the window then. A replay
  // accepted before that point is served ahead of the new codeword, so a
  // slot is never read after it has been rewritten.
  logic [4:0] newest_slot;
  logic [4:0] filled;
  logic [5:0] back;

  assign back        = {1'b0, newest_slot} - {1'b0, lookup_distance};
  assign lookup_hit  = lookup_distance < filled;
  assign lookup_slot = back[5] ? 5'(back + 6'(SLOTS)) : back[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_seq  <= '0;
      newest_slot <= '0;
      filled      <= 5'd1;
    end else if (commit_new) begin
      newest_seq  <= newest_seq + 5'd1;
      newest_slot <= (newest_slot == 5'(SLOTS - 1)) ? 5'd0 : newest_slot + 5'd1;
      filled      <= (filled == 5'(SLOTS)) ? filled : filled + 5'd1;
    end
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  // Three pairs make one word of six symbols, earliest in bits [9:0]
  logic [4:0]  write_place;
  logic [1:0]  pair_count;
  logic [39:0] gathered;
  logic [5:0]  write_word;
  logic        write_pending;
  logic [4:0]  write_target;
  logic [5:0]  write_address;
  logic [59:0] write_value;

  logic [4:0] store_place;
  logic [1:0] store_pair;
  logic [5:0] store_word;

  assign store_place = store_first ? slot_place(newest_slot) : write_place;
  assign store_pair  = store_first ? 2'd0 : pair_count;
  assign store_word  = store_first ? 6'd0 : write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_place   <= '0;
      pair_count    <= '0;
      gathered      <= '0;
      write_word    <= '0;
      write_pending <= 1'b0;
      write_target  <= '0;
      write_address <= '0;
      write_value   <= '0;
    end else begin
      write_pending <= store_valid && store_pair == 2'd2;
      if (store_valid) begin
        write_place <= store_place;
        if (store_pair == 2'd2) begin
          pair_count    <= 2'd0;
          write_word    <= store_word + 6'd1;
          write_target  <= store_place;
          write_address <= store_word;
          write_value   <= {store_data, gathered};
        end else begin
          pair_count    <= store_pair + 2'd1;
          write_word    <= store_word;
        end
        if (store_pair == 2'd0) begin
          gathered[19:0] <= store_data;
        end
        if (store_pair == 2'd1) begin
          gathered[39:20] <= store_data;
        end
      end
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  // Reads go ahead only in cycles without a write, so each memory sees at
  // most one access per cycle. Writes come at most once in three cycles.
  logic [4:0] read_place;
  logic [5:0] read_word;
  logic       read_more;
  logic       read_issue;
  logic       read_returning;
  logic [2:0] returning_memory;

  // Word stage: the word being sent and the one behind it
  logic        current_valid;
  logic [59:0] current_word;
  logic [1:0]  current_pair;
  logic        spare_valid;
  logic [59:0] spare_word;
  logic [1:0]  occupied;

  assign read_more  = read_word != 6'(WORDS);
  assign occupied   = 2'(current_valid) + 2'(spare_valid) + 2'(read_returning);
  assign read_issue = read_more && !write_pending && occupied < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_place       <= '0;
      read_word        <= 6'(WORDS);
      read_returning   <= 1'b0;
      returning_memory <= '0;
    end else begin
      read_returning   <= read_issue;
      returning_memory <= read_place[2:0];
      if (fetch_start) begin
        read_place <= slot_place(fetch_slot);
        read_word  <= '0;
      end else if (read_issue) begin
        read_word  <= read_word + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [7:0]  address;
  logic [63:0] read_data [MEMORIES];
  logic [59:0] returned;

  assign address  = write_pending ? {write_target[4:3], write_address} : {read_place[4:3], read_word};
  assign returned = read_data[returning_memory][59:0];

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    logic select;

    assign select = (write_pending && write_target[2:0] == 3'(m)) || (read_issue && read_place[2:0] == 3'(m));

    sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .select      (select),
      .write       (write_pending),
      .address     (address),
      .write_data  ({4'd0, write_value}),
      .read_data   (read_data[m])
    );
  end

  // ==========================================================================
  // Pairs out
  // ==========================================================================

  logic last_pair;

  assign last_pair   = fetch_take && current_pair == 2'd2;
  assign fetch_valid = current_valid;

  always_comb begin
    case (current_pair)
      2'd0:    fetch_data = current_word[19:0];
      2'd1:    fetch_data = current_word[39:20];
      default: fetch_data = current_word[59:40];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_word  <= '0;
      current_pair  <= '0;
      spare_valid   <= 1'b0;
      spare_word    <= '0;
    end else begin
      if (fetch_take) begin
        current_pair <= last_pair ? 2'd0 : current_pair + 2'd1;
      end
      if (!current_valid || last_pair) begin
        if (spare_valid) begin
          current_valid <= 1'b1;
          current_word  <= spare_word;
          spare_valid   <= read_returning;
          spare_word    <= returned;
        end else begin
          current_valid <= read_returning;
          current_word  <= returned;
        end
      end else if (read_returning) begin
        spare_valid <= 1'b1;
        spare_word  <= returned;
      end
    end
  end

endmodule
