// ============================================================================
// gate_duty_tb.sv: transmit gate enable duty under the top testbench
// ============================================================================

module gate_duty_tb;

  timeunit 1ns;
  timeprecision 1ps;

  repeater_pcs_tb u_bench ();

  // ==========================================================================
  // Enable duty over the measured window
  // ==========================================================================

  // The window is the one in which the bench measures latency, so in the
  // workload run it is the sustained traffic between bring-up and drain.
  longint window_cycles = 0;
  longint open_txa      = 0;
  longint open_txb      = 0;
  longint open_rxa      = 0;
  longint open_solver   = 0;

  always @(posedge u_bench.core_clk) begin
    if (bench_board_pkg::latency_on) begin
      window_cycles <= window_cycles + 1;
      open_txa      <= open_txa + longint'(u_bench.dut.u_gate_txa.enabled);
      open_txb      <= open_txb + longint'(u_bench.dut.u_gate_txb.enabled);
      open_rxa      <= open_rxa + longint'(u_bench.dut.u_gate_rxa.enabled);
      open_solver   <= open_solver + longint'(u_bench.dut.u_gate_solver.enabled);
    end
  end

  function automatic real share(longint part);
    return 100.0 * real'(part) / real'(window_cycles);
  endfunction

  final begin
    $display("DUTY window_cycles %0d", window_cycles);
    if (window_cycles > 0) begin
      $display("DUTY txa_enable_pct %0.2f", share(open_txa));
      $display("DUTY txb_enable_pct %0.2f", share(open_txb));
      $display("DUTY rxa_enable_pct %0.2f", share(open_rxa));
      $display("DUTY solver_enable_pct %0.2f", share(open_solver));
    end
  end

endmodule
