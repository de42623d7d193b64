// ============================================================================
// gate_duty_tb.sv: clock gate and memory duty under the top bench
// ============================================================================

module gate_duty_tb;

  timeunit 1ns;
  timeprecision 1ps;

  repeater_pcs_tb u_bench ();

  // ==========================================================================
  // Counters on every clock gate and memory
  // ==========================================================================

  bind clock_gate  gate_enable_counter   u_duty (.enable(enable), .test_enable(test_enable));
  bind sram_256x64 memory_select_counter u_duty (.select(select), .write(write));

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

  // Block offers shown to each transmit unit, by the edge that takes them.
  // An offer shown in a cycle whose edge the gate passes is taken on that
  // edge, one held back waits one more, and none may wait longer.
  longint taken_first  [2] = '{0, 0};
  longint taken_second [2] = '{0, 0};
  longint taken_later  [2] = '{0, 0};
  int     waited       [2] = '{0, 0};

  function automatic void count_offer(int unit, logic shown, logic taken);
    if (!bench_board_pkg::latency_on || !shown) begin
      waited[unit] = 0;
    end else if (taken) begin
      case (waited[unit])
        0:       taken_first[unit]  = taken_first[unit] + 1;
        1:       taken_second[unit] = taken_second[unit] + 1;
        default: taken_later[unit]  = taken_later[unit] + 1;
      endcase
      waited[unit] = 0;
    end else begin
      waited[unit] = waited[unit] + 1;
    end
  endfunction

  always @(posedge u_bench.core_clk) begin
    count_offer(0, u_bench.dut.u_tx_path_a.block_valid && u_bench.dut.u_tx_path_a.block_room,
                u_bench.dut.u_tx_path_a.block_ready);
    count_offer(1, u_bench.dut.u_tx_path_b.block_valid && u_bench.dut.u_tx_path_b.block_room,
                u_bench.dut.u_tx_path_b.block_ready);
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
    $display("OFFERS txa first %0d second %0d later %0d", taken_first[0], taken_second[0], taken_later[0]);
    $display("OFFERS txb first %0d second %0d later %0d", taken_first[1], taken_second[1], taken_later[1]);
  end

endmodule
