// ============================================================================
// correction_unit.sv: codeword verdicts, symbol repair and block release
// ============================================================================

module correction_unit
  import gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Solver results
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [2:0]   res_slot,
  input  logic [179:0] res_lambda,
  input  logic [169:0] res_omega,
  input  logic [5:0]   res_degree,
  input  logic         res_overflow,

  // Verdicts to the receive unit
  output logic         verdict_valid,
  output logic         verdict_good,

  // Block stream
  output logic         block_valid,
  input  logic         block_ready,
  output logic [64:0]  block_data,
  output logic [11:0]  block_stamp,
  output logic [5:0]   block_index,

  // OAM and counters
  output logic         oam_valid,
  output logic [9:0]   oam_data,
  output logic         oam_abort,
  output logic [1:0]   corrected_pulse,
  output logic         uncorrect_pulse,

  // Codeword buffer
  input  logic [7:0]   slot_full,
  input  logic [7:0]   slot_forward,
  input  logic [95:0]  slot_stamp,
  output logic         free_valid,
  output logic [2:0]   free_slot,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [2:0]   read_slot,
  output logic [5:0]   read_word,
  input  logic         read_data_valid,
  input  logic [59:0]  read_data,

  output logic         active
);

  localparam int LAST_STEP   = MESSAGE_LENGTH / 2 - 1;
  localparam int LAST_WORD   = LAST_STEP / 3;
  localparam int LAST_BLOCK  = 49;
  localparam int WORD_DEPTH  = 3;
  localparam int STAMP_STEP  = 185;

  localparam logic [64:0] ERROR_BLOCK = {{8{7'h1e}}, 8'h1e, 1'b1};

  // ==========================================================================
  // Result intake
  // ==========================================================================

  logic         result_take;
  logic         scan_busy;
  logic [2:0]   scan_slot;
  logic [4:0]   scan_errors;
  logic [179:0] slot_lambda [8];
  logic [169:0] slot_omega  [8];
  logic [4:0]   slot_errors [8];
  logic [7:0]   slot_result;
  logic [7:0]   slot_decided;
  logic [7:0]   slot_good;

  // res_ready rises only in the cycle after res_valid is seen, so the
  // transfer edge always falls inside a cycle that active has opened.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= res_valid && !res_ready && !scan_busy;
    end
  end

  assign result_take = res_valid && res_ready;

  // Slot copies, clocked only in the cycles in which a result can be taken
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_ready),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (result_take) begin
      slot_lambda[res_slot] <= res_lambda;
      slot_omega[res_slot]  <= res_omega;
      scan_slot             <= res_slot;
      scan_errors           <= res_degree[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      slot_good[scan_slot]   <= verdict_good;
      slot_errors[scan_slot] <= scan_errors;
    end
  end

  // ==========================================================================
  // Root scan
  // ==========================================================================

  correction_root_scan u_root_scan (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (result_take),
    .start_lambda   (res_lambda),
    .start_degree   (res_degree),
    .start_overflow (res_overflow),
    .busy           (scan_busy),
    .done           (verdict_valid),
    .good           (verdict_good)
  );

  // ==========================================================================
  // Read-out engine
  // ==========================================================================

  logic [3:0]   engine_pointer;
  logic [3:0]   release_pointer;
  logic [2:0]   engine_slot;
  logic         engine_busy;
  logic         engine_loaded;
  logic         engine_room;
  logic         engine_found;
  logic         engine_start;
  logic         engine_skip;
  logic         chien_load;
  logic         step_issue;
  logic         step_last;
  logic [7:0]   step_count;
  logic [1:0]   step_position;
  logic         packer_credit;
  logic [7:0]   load_select;
  logic [179:0] load_lambda;
  logic [169:0] load_omega;

  // The engine may run at most eight slots ahead of the release. At eight
  // ahead its slot is still the one being released, and slot_full is stale.
  assign engine_slot  = engine_pointer[2:0];
  assign engine_room  = engine_pointer - release_pointer != 4'd8;
  assign engine_found = !engine_busy && engine_room && slot_full[engine_slot];
  assign engine_start = engine_found && slot_forward[engine_slot];
  assign engine_skip  = engine_found && !slot_forward[engine_slot];
  assign chien_load   = engine_busy && !engine_loaded && slot_result[engine_slot];
  assign step_last    = step_count == 8'(LAST_STEP);

  // Read-out state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_pointer <= '0;
      engine_busy    <= 1'b0;
      engine_loaded  <= 1'b0;
    end else begin
      if (engine_skip || (step_issue && step_last)) begin
        engine_pointer <= engine_pointer + 4'd1;
      end
      if (engine_start) begin
        engine_busy <= 1'b1;
      end else if (step_issue && step_last) begin
        engine_busy <= 1'b0;
      end
      if (chien_load) begin
        engine_loaded <= 1'b1;
      end else if (step_issue && step_last) begin
        engine_loaded <= 1'b0;
      end
    end
  end

  // The locator copy is selected one-hot from a register set at the start,
  // because a binary slot select fans out to every bit of eight copies.
  always_ff @(posedge clk) begin
    if (engine_start) begin
      load_select <= 8'd1 << engine_slot;
    end
  end

  always_comb begin
    load_lambda = '0;
    load_omega  = '0;
    for (int s = 0; s < 8; s++) begin
      if (load_select[s]) begin
        load_lambda = load_lambda | slot_lambda[s];
        load_omega  = load_omega | slot_omega[s];
      end
    end
  end

  // Step counters
  always_ff @(posedge clk) begin
    if (engine_start) begin
      step_count    <= '0;
      step_position <= '0;
    end else if (step_issue) begin
      step_count    <= step_count + 8'd1;
      step_position <= step_position == 2'd2 ? 2'd0 : step_position + 2'd1;
    end
  end

  // ==========================================================================
  // Word fetch
  // ==========================================================================

  logic [5:0]  fetch_word;
  logic [1:0]  words_reserved;
  logic        fetch_more;
  logic        fetch_make;
  logic        word_pop;
  logic [59:0] word_entry [WORD_DEPTH];
  logic [1:0]  word_write_index;
  logic [1:0]  word_read_index;
  logic [1:0]  word_count;
  logic [59:0] word_head;

  assign fetch_more = engine_busy && fetch_word <= 6'(LAST_WORD) && words_reserved != 2'(WORD_DEPTH);
  assign fetch_make = fetch_more && (!read_valid || read_ready);
  assign word_pop   = step_issue && (step_position == 2'd2 || step_last);

  // Word requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      read_word      <= '0;
      words_reserved <= '0;
    end else begin
      if (fetch_make) begin
        read_valid <= 1'b1;
        read_word  <= fetch_word;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
      words_reserved <= words_reserved + fetch_make - word_pop;
    end
  end

  // Next word to request
  always_ff @(posedge clk) begin
    if (engine_start) begin
      fetch_word <= '0;
    end else if (fetch_make) begin
      fetch_word <= fetch_word + 6'd1;
    end
  end

  // The engine leaves its slot only after its last word is taken
  assign read_slot = engine_slot;

  // Word queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write_index <= '0;
      word_read_index  <= '0;
      word_count       <= '0;
    end else begin
      if (read_data_valid) begin
        word_write_index <= word_write_index == 2'(WORD_DEPTH - 1) ? 2'd0 : word_write_index + 2'd1;
      end
      if (word_pop) begin
        word_read_index <= word_read_index == 2'(WORD_DEPTH - 1) ? 2'd0 : word_read_index + 2'd1;
      end
      word_count <= word_count + read_data_valid - word_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      word_entry[word_write_index] <= read_data;
    end
  end

  assign word_head  = word_entry[word_read_index];
  assign step_issue = engine_loaded && word_count != '0 && packer_credit;

  // ==========================================================================
  // Repair pipeline
  // ==========================================================================

  logic        repaired_valid;
  logic [19:0] repaired_pair;
  logic        repaired_last;

  correction_chien u_chien (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (chien_load),
    .load_lambda (load_lambda),
    .load_omega  (load_omega),
    .step        (step_issue),
    .step_pair   (word_head[20*step_position +: 20]),
    .step_last   (step_last),
    .out_valid   (repaired_valid),
    .out_pair    (repaired_pair),
    .out_last    (repaired_last)
  );

  logic        block_available;
  logic [64:0] block_head;
  logic        block_pop;
  logic [9:0]  packer_oam;

  correction_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue           (step_issue),
    .issue_last      (step_last),
    .credit          (packer_credit),
    .pair_valid      (repaired_valid),
    .pair_data       (repaired_pair),
    .pair_last       (repaired_last),
    .block_available (block_available),
    .block_head      (block_head),
    .block_pop       (block_pop),
    .oam_data        (packer_oam)
  );

  // ==========================================================================
  // Release
  // ==========================================================================

  logic [2:0]  release_slot;
  logic        release_decided;
  logic        release_good;
  logic [4:0]  release_errors;
  logic        release_drop;
  logic        release_finish;
  logic        output_open;
  logic [5:0]  block_count;
  logic [2:0]  stamp_slot;
  logic [11:0] release_stamp;
  logic [16:0] stamp_now;
  logic [16:0] stamp_running;
  logic [4:0]  corrections_left;

  // A verdict is used in the cycle it appears, ahead of its slot copy
  assign release_slot    = release_pointer[2:0];
  assign release_decided = slot_decided[release_slot] || (verdict_valid && scan_slot == release_slot);
  assign release_good    = slot_decided[release_slot] ? slot_good[release_slot] : verdict_good;
  assign release_errors  = slot_decided[release_slot] ? slot_errors[release_slot] : scan_errors;
  assign output_open     = !block_valid || block_ready;

  // A failed codeword still runs through the repair pipeline, and each of
  // its blocks is swapped for the error block on the way out. A slot that is
  // not forwarded is freed on its verdict alone, because the read-out skips
  // it within a cycle of its commit, long before any verdict.
  assign block_pop      = slot_result[release_slot] && slot_forward[release_slot] && release_decided
                        && block_available && output_open;
  assign release_drop   = slot_result[release_slot] && !slot_forward[release_slot] && release_decided;
  assign release_finish = release_drop || (block_pop && block_count == 6'(LAST_BLOCK));

  assign free_valid = release_finish;
  assign free_slot  = release_slot;

  // Release position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pointer <= '0;
      block_count     <= '0;
    end else begin
      if (release_finish) begin
        release_pointer <= release_pointer + 4'd1;
      end
      if (block_pop && block_count == 6'(LAST_BLOCK)) begin
        block_count <= '0;
      end else if (block_pop) begin
        block_count <= block_count + 6'd1;
      end
    end
  end

  // Block stamps advance by 185/32 cycles. The slot stamp is copied a cycle
  // ahead, following the pointer, to keep its multiplexer off the adder.
  assign stamp_slot = release_finish ? release_slot + 3'd1 : release_slot;
  assign stamp_now  = block_count == '0 ? {release_stamp, 5'd0} : stamp_running;

  always_ff @(posedge clk) begin
    release_stamp <= slot_stamp[12*stamp_slot +: 12];
    if (block_pop) begin
      stamp_running <= stamp_now + 17'(STAMP_STEP);
    end
  end

  // Slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_result  <= '0;
      slot_decided <= '0;
    end else begin
      if (verdict_valid) begin
        slot_decided[scan_slot] <= 1'b1;
      end
      if (release_finish) begin
        slot_result[release_slot]  <= 1'b0;
        slot_decided[release_slot] <= 1'b0;
      end
      if (result_take) begin
        slot_result[res_slot] <= 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else if (output_open) begin
      block_valid <= block_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (block_pop) begin
      block_data  <= release_good ? block_head : ERROR_BLOCK;
      block_stamp <= stamp_now[16:5];
      block_index <= block_count;
    end
  end

  // ==========================================================================
  // OAM and counter pulses
  // ==========================================================================

  // A good codeword counts all L located symbols, parity included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oam_valid        <= 1'b0;
      oam_abort        <= 1'b0;
      uncorrect_pulse  <= 1'b0;
      corrected_pulse  <= '0;
      corrections_left <= '0;
    end else begin
      oam_valid       <= block_pop && block_count == 6'(LAST_BLOCK) && release_good;
      oam_abort       <= block_pop && block_count == 6'(LAST_BLOCK) && !release_good;
      uncorrect_pulse <= block_pop && block_count == 6'(LAST_BLOCK) && !release_good;
      if (block_pop && block_count == '0 && release_good) begin
        corrections_left <= release_errors;
        corrected_pulse  <= '0;
      end else if (corrections_left >= 5'd2) begin
        corrections_left <= corrections_left - 5'd2;
        corrected_pulse  <= 2'd2;
      end else begin
        corrections_left <= '0;
        corrected_pulse  <= corrections_left[1:0];
      end
    end
  end

  // OAM field
  always_ff @(posedge clk) begin
    if (block_pop && block_count == 6'(LAST_BLOCK)) begin
      oam_data <= packer_oam;
    end
  end

  // ==========================================================================
  // Clock gate request
  // ==========================================================================

  assign active = res_valid || scan_busy || verdict_valid || slot_result != '0
                || engine_found || (engine_busy && (fetch_more || engine_loaded)) || read_valid
                || block_valid || oam_valid || oam_abort || corrected_pulse != '0
                || corrections_left != '0;

endmodule
