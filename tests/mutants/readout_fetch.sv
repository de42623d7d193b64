// ============================================================================
// readout_fetch.sv: proof that the correction unit never wants a word fetch
// while the codeword buffer's staging register is full and no read is held
// ============================================================================
//
// The mutant of rtl/correction_unit.sv line 234 drops '!read_valid' from
//
//   fetch_make = fetch_more && (!read_valid || read_ready)
//
// which changes fetch_make only in a cycle with fetch_more, !read_valid and
// !read_ready. This harness proves that no such cycle is reachable, so the
// mutant's every signal equals the design's. The codeword buffer and the
// correction unit are wired as in receive_path. Every other input is free in
// every cycle, and so are the outputs of the root scan, the Chien search,
// the packer and the memories, which stand here as the stubs below: the
// proof covers every behaviour of theirs, not only the real one. The
// registers without a reset start at any value.

module correction_root_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [179:0] start_lambda,
  input  logic [5:0]   start_degree,
  input  logic         start_overflow,
  output logic         busy,
  output logic         done,
  output logic         good
);
  (* anyseq *) logic free_busy;
  (* anyseq *) logic free_done;
  (* anyseq *) logic free_good;
  assign busy = free_busy;
  assign done = free_done;
  assign good = free_good;
endmodule

module correction_chien (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [179:0] load_lambda,
  input  logic [169:0] load_omega,
  input  logic         step,
  input  logic [19:0]  step_pair,
  input  logic         step_last,
  output logic         out_valid,
  output logic [19:0]  out_pair,
  output logic         out_last
);
  (* anyseq *) logic        free_valid;
  (* anyseq *) logic [19:0] free_pair;
  (* anyseq *) logic        free_last;
  assign out_valid = free_valid;
  assign out_pair  = free_pair;
  assign out_last  = free_last;
endmodule

module correction_packer #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic        issue_last,
  output logic        credit,
  input  logic        pair_valid,
  input  logic [19:0] pair_data,
  input  logic        pair_last,
  output logic        block_available,
  output logic [64:0] block_head,
  input  logic        block_pop,
  output logic [9:0]  oam_data
);
  (* anyseq *) logic        free_credit;
  (* anyseq *) logic        free_available;
  (* anyseq *) logic [64:0] free_head;
  (* anyseq *) logic [9:0]  free_oam;
  assign credit          = free_credit;
  assign block_available = free_available;
  assign block_head      = free_head;
  assign oam_data        = free_oam;
endmodule

module sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
  (* anyseq *) logic [63:0] free_data;
  assign read_data = free_data;
endmodule

// Every register behind a leaf gate of the two units loads only in a cycle in
// which the gate's enable is high (specification section 18.3, and the
// lockstep benches in tests/gates), so the stub passes the clock as it is.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

module readout_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_valid,
  input  logic [19:0]  pair_data,
  input  logic         pair_first,
  input  logic         pair_last,
  input  logic [11:0]  pair_stamp,
  input  logic         pair_forward,
  input  logic         pair_abort,
  input  logic         res_valid,
  input  logic [2:0]   res_slot,
  input  logic [179:0] res_lambda,
  input  logic [169:0] res_omega,
  input  logic [5:0]   res_degree,
  input  logic         res_overflow,
  input  logic         block_ready
);

  logic [2:0]  write_slot;
  logic        write_kept;
  logic        overflow_pulse;
  logic [7:0]  slot_full;
  logic [7:0]  slot_forward;
  logic [95:0] slot_stamp;
  logic        free_valid;
  logic [2:0]  free_slot;
  logic        read_valid;
  logic        read_ready;
  logic [2:0]  read_slot;
  logic [5:0]  read_word;
  logic        read_data_valid;
  logic [59:0] read_data;
  logic        buffer_active;
  logic        res_ready;
  logic        verdict_valid;
  logic        verdict_good;
  logic        block_valid;
  logic [64:0] block_data;
  logic [11:0] block_stamp;
  logic [5:0]  block_index;
  logic        oam_valid;
  logic [9:0]  oam_data;
  logic        oam_abort;
  logic [1:0]  corrected_pulse;
  logic        uncorrect_pulse;
  logic        correction_active;

  codeword_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_stamp      (pair_stamp),
    .pair_forward    (pair_forward),
    .pair_abort      (pair_abort),
    .write_slot      (write_slot),
    .write_kept      (write_kept),
    .overflow_pulse  (overflow_pulse),
    .slot_full       (slot_full),
    .slot_forward    (slot_forward),
    .slot_stamp      (slot_stamp),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_slot       (read_slot),
    .read_word       (read_word),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .active          (buffer_active)
  );

  correction_unit u_correction (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_slot        (res_slot),
    .res_lambda      (res_lambda),
    .res_omega       (res_omega),
    .res_degree      (res_degree),
    .res_overflow    (res_overflow),
    .verdict_valid   (verdict_valid),
    .verdict_good    (verdict_good),
    .block_valid     (block_valid),
    .block_ready     (block_ready),
    .block_data      (block_data),
    .block_stamp     (block_stamp),
    .block_index     (block_index),
    .oam_valid       (oam_valid),
    .oam_data        (oam_data),
    .oam_abort       (oam_abort),
    .corrected_pulse (corrected_pulse),
    .uncorrect_pulse (uncorrect_pulse),
    .slot_full       (slot_full),
    .slot_forward    (slot_forward),
    .slot_stamp      (slot_stamp),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_slot       (read_slot),
    .read_word       (read_word),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .active          (correction_active)
  );

  // The first edge is a reset edge; rst_n is free after it
  logic init = 1'b1;

  always @(posedge clk) begin
    init <= 1'b0;
  end

  always @* begin
    if (init) begin
      assume (!rst_n);
    end
  end

  // Read-out state, read through the hierarchy
  logic [1:0] reserved;
  logic [1:0] queued;
  logic [7:0] steps;
  logic [1:0] position;
  logic [5:0] fetched;
  logic       busy;
  logic       fetch_more;
  logic       staged;
  logic       issued;
  logic       writing;
  logic [1:0] pairs;

  assign reserved   = u_correction.words_reserved;
  assign queued     = u_correction.word_count;
  assign steps      = u_correction.step_count;
  assign position   = u_correction.step_position;
  assign fetched    = u_correction.fetch_word;
  assign busy       = u_correction.engine_busy;
  assign fetch_more = u_correction.fetch_more;
  assign staged     = u_buffer.staged_valid;
  assign issued     = u_buffer.issued_valid;
  assign writing    = u_buffer.write_request;
  assign pairs      = u_buffer.pair_count;

  always @(posedge clk) begin
    if (!init && rst_n) begin
`ifndef LIVENESS
      // The property: the mutant's fetch_make equals the design's
      assert (!(fetch_more && !read_valid && !read_ready));

      // Helpers that make it inductive. Every reserved word is requested,
      // staged, issued, on its way back or queued.
      assert (3'(reserved) == 3'(queued) + 3'(read_valid) + 3'(staged) + 3'(issued) + 3'(read_data_valid));
      // Memory writes are at least three cycles apart.
      assert (!writing || pairs == 2'd0);
      assert (!staged || !writing);
      assert (pairs != 2'd3);
      // The read-out's counters agree: a word is popped every third step,
      // and 55 words cover the 163 steps.
      if (busy) begin
        assert (steps <= 8'd162);
        assert (fetched <= 6'd55);
        assert (32'(position) == 32'(steps) % 3);
        assert (32'(fetched) == 32'(steps) / 3 + 32'(reserved));
      end else begin
        assert (reserved == 2'd0);
      end
`else
      // Each of these is reachable; the check fails if bounded model
      // checking cannot reach it, which would make the proof vacuous.
`ifdef REACH_STAGED
      assert (!(!read_valid && !read_ready));
`endif
`ifdef REACH_STEPS
      assert (!(busy && steps == 8'd9 && fetched == 6'd6));
`endif
`endif
    end
  end

endmodule
