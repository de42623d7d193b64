// ============================================================================
// receive_gap.sv: proof that a receive unit about to emit a pair holds its
// region's gate request
// ============================================================================
//
// The mutant of rtl/codeword_buffer.sv line 56 leaves overflow_pulse out of
// the reset, so a reset edge of the receive region loads pair_valid &&
// pair_first && !slot_open instead of 0. Once the region has passed one
// reset edge, pair_valid is 0 and stays 0 until the reset ends. The region's
// gate opens for every reset edge after the first, and a core reset spans at
// least two edges, so the mutant can only differ if the first reset edge was
// held back while pair_valid was 1. This harness proves the fact that rules
// that out: a pair is emitted only while the receive unit's gap counter
// runs, and so only while the unit's active output is 1.
//
// The FIFO's outputs are free, and the gated clock, the free clock and
// rx_clk tick in any order (multiclock). The registers without a reset start
// at any value.

module async_fifo #(
  parameter int WIDTH                = 32,
  parameter bit DISCARD_WHEN_FLUSHED = 1'b0
) (
  input  logic             wr_clk,
  input  logic             store_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic [3:0]       wr_level,
  output logic             wr_flushing,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop,
  output logic             rd_flushing
);
  (* anyseq *) logic             free_ready;
  (* anyseq *) logic [3:0]       free_level;
  (* anyseq *) logic             free_wr_flushing;
  (* anyseq *) logic             free_valid;
  (* anyseq *) logic [WIDTH-1:0] free_data;
  (* anyseq *) logic             free_rd_flushing;
  assign wr_ready    = free_ready;
  assign wr_level    = free_level;
  assign wr_flushing = free_wr_flushing;
  assign rd_valid    = free_valid;
  assign rd_data     = free_data;
  assign rd_flushing = free_rd_flushing;
endmodule

module receive_gap (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic        free_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        verdict_valid,
  input  logic        verdict_good,
  input  logic        write_kept,
  input  logic [3:0]  loss_count,
  input  logic [11:0] cycle
);

  logic        pair_valid;
  logic [19:0] pair_data;
  logic        pair_first;
  logic        pair_last;
  logic [11:0] pair_stamp;
  logic        pair_forward;
  logic        pair_abort;
  logic        locked;
  logic        lock_loss_pulse;
  logic        active;

  receive_unit u_receive (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .free_clk        (free_clk),
    .clk             (clk),
    .rst_n           (rst_n),
    .verdict_valid   (verdict_valid),
    .verdict_good    (verdict_good),
    .write_kept      (write_kept),
    .loss_count      (loss_count),
    .cycle           (cycle),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_stamp      (pair_stamp),
    .pair_forward    (pair_forward),
    .pair_abort      (pair_abort),
    .locked          (locked),
    .lock_loss_pulse (lock_loss_pulse),
    .active          (active)
  );

  // The first edge of the gated clock is a reset edge
  logic init = 1'b1;

  always @(posedge clk) begin
    init <= 1'b0;
  end

  always @* begin
    if (init) begin
      assume (!rst_n);
    end
  end

  always @* begin
    if (!init) begin
`ifndef LIVENESS
      // Once the gap has expired the gearbox and the word register are empty
      assert (u_receive.gap != 5'd16 || (u_receive.buffer_level == 6'd0 && !u_receive.held_valid));
      // so a pair about to be emitted keeps the gate request up
      assert (!u_receive.pair_ready || active);
`else
      // Reachable; the check fails if bounded model checking cannot reach it
      assert (!(u_receive.pair_ready && u_receive.pair_index == 8'd3));
`endif
    end
  end

endmodule
