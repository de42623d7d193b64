// ============================================================================
// supply_pause_tb.sv: cycles between block 49 and the next block 0 at each
// crossing input, under the top testbench
// ============================================================================

module supply_pause_tb;

  timeunit 1ns;
  timeprecision 1ps;

  repeater_pcs_tb u_bench ();

  // A block 49 taken more than 514 cycles after its stamp, later than
  // FORWARD_DELAY and DELETE_MARGIN at their reset values and a start
  // block's hold of 32 cycles allow, belongs to a backlog
  localparam int BACKLOG_AGE = 514;

  int core_cycle = 0;
  int last_49 [2] = '{-1, -1};
  bit backlog_49 [2];

  // Count, lowest and highest gap for each crossing, of all gaps and of
  // those in a backlog
  int count [2][2] = '{'{0, 0}, '{0, 0}};
  int low   [2][2] = '{'{-1, -1}, '{-1, -1}};
  int high  [2][2] = '{'{-1, -1}, '{-1, -1}};

  always @(posedge u_bench.core_clk) begin
    core_cycle++;
  end

  function automatic void note(input int side, input int kind, input int gap);
    count[side][kind]++;
    if (low[side][kind] < 0 || gap < low[side][kind]) begin
      low[side][kind] = gap;
    end
    if (gap > high[side][kind]) begin
      high[side][kind] = gap;
    end
  endfunction

  task automatic take(input int side, input logic valid, input logic ready, input logic [82:0] payload);
    if (valid && ready) begin
      if (payload[82:77] == 6'd49) begin
        last_49[side]    = core_cycle;
        backlog_49[side] = int'(12'(u_bench.dut.cycle - payload[76:65])) > BACKLOG_AGE;
      end else if (payload[82:77] == 6'd0 && last_49[side] >= 0) begin
        note(side, 0, core_cycle - last_49[side]);
        if (backlog_49[side]) begin
          note(side, 1, core_cycle - last_49[side]);
        end
        last_49[side] = -1;
      end
    end
  endtask

  always @(negedge u_bench.core_clk) begin
    take(0, u_bench.dut.u_cross_east.in_valid, u_bench.dut.u_cross_east.in_ready,
         u_bench.dut.u_cross_east.in_payload);
    take(1, u_bench.dut.u_cross_west.in_valid, u_bench.dut.u_cross_west.in_ready,
         u_bench.dut.u_cross_west.in_payload);
  end

  final begin
    string sides [2] = '{"east", "west"};
    string kinds [2] = '{"all", "backlog"};
    for (int side = 0; side < 2; side++) begin
      for (int kind = 0; kind < 2; kind++) begin
        $display("PAUSE %s %s %0d gaps, %0d to %0d cycles", sides[side], kinds[kind], count[side][kind],
                 low[side][kind], high[side][kind]);
      end
    end
  end

endmodule
