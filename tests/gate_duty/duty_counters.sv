// ============================================================================
// duty_counters.sv: per-instance gate and memory duty counters
// ============================================================================

// Both counters sample on the bench's core clock, whatever clock the instance
// itself runs on, so a gate or memory on another clock is seen at core rate.

module gate_enable_counter (
  input logic enable,
  input logic test_enable
);

  longint window_cycles = 0;
  longint enabled       = 0;
  longint closed        = 0;

  always @(posedge gate_duty_tb.u_bench.core_clk) begin
    if (bench_board_pkg::latency_on) begin
      window_cycles <= window_cycles + 1;
      enabled       <= enabled + longint'(enable === 1'b1);
      closed        <= closed + longint'(enable === 1'b0 && test_enable === 1'b0);
    end
  end

  final begin
    $display("GATE %m window_cycles %0d enable_pct %0.2f closed_pct %0.2f", window_cycles,
             window_cycles > 0 ? 100.0 * real'(enabled) / real'(window_cycles) : 0.0,
             window_cycles > 0 ? 100.0 * real'(closed) / real'(window_cycles) : 0.0);
  end

endmodule

module memory_select_counter (
  input logic select,
  input logic write
);

  longint window_cycles = 0;
  longint writes        = 0;
  longint reads         = 0;

  always @(posedge gate_duty_tb.u_bench.core_clk) begin
    if (bench_board_pkg::latency_on) begin
      window_cycles <= window_cycles + 1;
      writes        <= writes + longint'(select === 1'b1 && write === 1'b1);
      reads         <= reads + longint'(select === 1'b1 && write !== 1'b1);
    end
  end

  final begin
    $display("MEMORY %m window_cycles %0d select_pct %0.2f write_pct %0.2f read_pct %0.2f", window_cycles,
             window_cycles > 0 ? 100.0 * real'(writes + reads) / real'(window_cycles) : 0.0,
             window_cycles > 0 ? 100.0 * real'(writes) / real'(window_cycles) : 0.0,
             window_cycles > 0 ? 100.0 * real'(reads) / real'(window_cycles) : 0.0);
  end

endmodule
