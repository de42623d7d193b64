// ============================================================================
// due_margin_tb.sv: block 0 arrival at each crossing against its stamp
// ============================================================================

module due_margin_tb;

  timeunit 1ns;
  timeprecision 1ps;

  repeater_pcs_tb u_bench ();

  // Cycles from the arrival stamp to block 0 entering each crossing, over
  // the bench's latency window
  int worst [2] = '{-1, -1};
  int count [2] = '{0, 0};

  function automatic int since(logic [11:0] now, logic [82:0] payload);
    return int'(12'(now - payload[76:65]));
  endfunction

  task automatic take(input int side, input logic valid, input logic ready, input logic [82:0] payload);
    if (valid && ready && payload[82:77] == 6'd0) begin
      count[side]++;
      if (since(u_bench.dut.cycle, payload) > worst[side]) begin
        worst[side] = since(u_bench.dut.cycle, payload);
      end
    end
  endtask

  always @(negedge u_bench.core_clk) begin
    if (bench_board_pkg::latency_on) begin
      take(0, u_bench.dut.u_cross_east.in_valid, u_bench.dut.u_cross_east.in_ready,
           u_bench.dut.u_cross_east.in_payload);
      take(1, u_bench.dut.u_cross_west.in_valid, u_bench.dut.u_cross_west.in_ready,
           u_bench.dut.u_cross_west.in_payload);
    end
  end

  final begin
    $display("DUE east %0d block 0s, worst %0d cycles from stamp to crossing input", count[0], worst[0]);
    $display("DUE west %0d block 0s, worst %0d cycles from stamp to crossing input", count[1], worst[1]);
  end

endmodule
