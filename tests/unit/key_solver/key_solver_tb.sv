// ============================================================================
// key_solver_tb.sv: self-checking bench for the shared solver
// ============================================================================

`timescale 1ns/1ps

module key_solver_tb;

  localparam int MAX_CASES    = 4096;
  localparam int SOLVE_CYCLES = 83;
  localparam int WAKE_LIMIT   = 3;

  // ==========================================================================
  // Clock, reset and regional gate
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // The gate enable is registered on the free clock and latched while the
  // clock is low, as in the solver's regional gate.
  logic active;
  logic gate_enable = 1'b0;
  logic gate_open   = 1'b0;
  logic gclk;

  always @(posedge clk) begin
    gate_enable <= active | ~rst_n;
  end

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign gclk = clk & gate_open;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         syn_valid    [2];
  logic         syn_ready    [2];
  logic [339:0] syn_data     [2];
  logic [2:0]   syn_slot     [2];
  logic         res_valid    [2];
  logic         res_ready    [2];
  logic [2:0]   res_slot     [2];
  logic [179:0] res_lambda   [2];
  logic [169:0] res_omega    [2];
  logic [5:0]   res_degree   [2];
  logic         res_overflow [2];

  key_solver u_solver (
    .clk            (gclk),
    .rst_n          (rst_n),
    .syn_valid_a    (syn_valid[0]),
    .syn_ready_a    (syn_ready[0]),
    .syn_data_a     (syn_data[0]),
    .syn_slot_a     (syn_slot[0]),
    .syn_valid_b    (syn_valid[1]),
    .syn_ready_b    (syn_ready[1]),
    .syn_data_b     (syn_data[1]),
    .syn_slot_b     (syn_slot[1]),
    .res_valid_a    (res_valid[0]),
    .res_ready_a    (res_ready[0]),
    .res_slot_a     (res_slot[0]),
    .res_lambda_a   (res_lambda[0]),
    .res_omega_a    (res_omega[0]),
    .res_degree_a   (res_degree[0]),
    .res_overflow_a (res_overflow[0]),
    .res_valid_b    (res_valid[1]),
    .res_ready_b    (res_ready[1]),
    .res_slot_b     (res_slot[1]),
    .res_lambda_b   (res_lambda[1]),
    .res_omega_b    (res_omega[1]),
    .res_degree_b   (res_degree[1]),
    .res_overflow_b (res_overflow[1]),
    .active         (active)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // Record: slot, overflow, degree, omega, lambda, syndromes (LSB last)
  logic [699:0] vectors_a [MAX_CASES];
  logic [699:0] vectors_b [MAX_CASES];
  int           cases;
  int           results_file;
  string        directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIRECTORY");
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "no +cases=N");
    end
    $readmemh({directory, "/cases_a.memh"}, vectors_a, 0, cases - 1);
    $readmemh({directory, "/cases_b.memh"}, vectors_b, 0, cases - 1);
    results_file = $fopen({directory, "/results.txt"}, "w");
  end

  // ==========================================================================
  // Checks shared by both directions
  // ==========================================================================

  int cycle;
  int ticks;
  int errors;
  int in_flight [2];
  int ready_parity [2];
  int done [2];
  int max_wait;
  int overlap;

  always @(posedge gclk) begin
    ticks <= ticks + 1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Active must be exactly: a solve running, a result waiting, or syn_valid
  always @(posedge clk) begin
    logic expected;
    if (rst_n) begin
      if (in_flight[0] != 0 && in_flight[1] != 0) begin
        overlap++;
      end
      expected = syn_valid[0] | syn_valid[1] | res_valid[0] | res_valid[1]
               | (in_flight[0] != 0) | (in_flight[1] != 0);
      if (active !== expected) begin
        $display("ERROR cycle %0d: active %b, expected %b", cycle, active, expected);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Per-direction driver and monitor
  // ==========================================================================

  for (genvar d = 0; d < 2; d++) begin : g_direction

    int           sent;
    int           taken;
    int           gap;
    int           hold;
    int           waited;
    int           handshake_cycle;
    logic         seen_valid;
    logic [699:0] offered;
    logic [699:0] expected;

    function automatic logic [699:0] vector(input int index);
      return (d == 0) ? vectors_a[index] : vectors_b[index];
    endfunction

    function automatic int pick_gap();
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 3) begin
        return 0;
      end else if (choice < 8) begin
        return $urandom_range(1, 40);
      end
      return $urandom_range(100, 260);
    endfunction

    function automatic int pick_hold();
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 6) begin
        return 0;
      end else if (choice < 9) begin
        return $urandom_range(1, 12);
      end
      return $urandom_range(60, 200);
    endfunction

    task automatic check_result(input string when);
      logic [699:0] got;
      got = {res_slot[d], res_overflow[d], res_degree[d], res_omega[d], res_lambda[d], 340'd0};
      if (got[699:340] !== expected[699:340]) begin
        $display("ERROR direction %0d case %0d at %s: slot %0d/%0d overflow %b/%b degree %0d/%0d",
                 d, taken, when, res_slot[d], expected[699:697], res_overflow[d], expected[696],
                 res_degree[d], expected[695:690]);
        if (res_lambda[d] !== expected[519:340]) begin
          $display("  lambda %h\n  expect %h", res_lambda[d], expected[519:340]);
        end
        if (res_omega[d] !== expected[689:520]) begin
          $display("  omega  %h\n  expect %h", res_omega[d], expected[689:520]);
        end
        errors++;
      end
    endtask

    initial begin
      syn_valid[d] = 1'b0;
      res_ready[d] = 1'b0;
      sent         = 0;
      taken        = 0;
      gap          = 4 * d;
      hold         = 0;
      waited       = 0;
      seen_valid   = 1'b0;
      in_flight[d] = 0;
      ready_parity[d] = -1;
      done[d]      = 0;
    end

    // Syndrome side
    always @(posedge clk) begin
      if (rst_n) begin
        if (syn_valid[d] && syn_ready[d]) begin
          if (!gate_open) begin
            $display("ERROR direction %0d: syn_ready on a gated edge, cycle %0d", d, cycle);
            errors++;
          end
          if (in_flight[d] != 0 || res_valid[d]) begin
            $display("ERROR direction %0d: syn_ready while busy, cycle %0d", d, cycle);
            errors++;
          end
          if (ready_parity[d] < 0) begin
            ready_parity[d] = ticks % 2;
          end else if (ready_parity[d] != ticks % 2) begin
            $display("ERROR direction %0d: load in the wrong slot phase, cycle %0d", d, cycle);
            errors++;
          end
          if (waited > WAKE_LIMIT) begin
            $display("ERROR direction %0d: free solver waited %0d cycles, cycle %0d", d, waited, cycle);
            errors++;
          end
          if (waited > max_wait) begin
            max_wait = waited;
          end
          handshake_cycle = cycle;
          in_flight[d]   <= 1;
          syn_valid[d]   <= 1'b0;
          sent            = sent + 1;
          gap             = pick_gap();
          waited          = 0;
        end else if (syn_valid[d] && in_flight[d] == 0 && !res_valid[d]) begin
          waited = waited + 1;
        end else if (sent < cases) begin
          if (gap == 0) begin
            offered       = vector(sent);
            syn_valid[d] <= 1'b1;
            syn_data[d]  <= offered[339:0];
            syn_slot[d]  <= offered[699:697];
          end else begin
            gap = gap - 1;
          end
        end
      end
    end

    // Result side
    always @(posedge clk) begin
      if (rst_n) begin
        if (res_valid[d] && !seen_valid) begin
          expected = vector(taken);
          if (cycle - handshake_cycle != SOLVE_CYCLES + 1) begin
            $display("ERROR direction %0d case %0d: result after %0d cycles", d, taken,
                     cycle - handshake_cycle - 1);
            errors++;
          end
          in_flight[d] <= 0;
          seen_valid   = 1'b1;
          hold         = pick_hold();
          check_result("valid");
          res_ready[d] <= (hold == 0);
        end else if (res_valid[d] && res_ready[d]) begin
          if (!gate_open) begin
            $display("ERROR direction %0d: result taken on a gated edge", d);
            errors++;
          end
          check_result("take");
          $fdisplay(results_file, "%0d %0d %h %h %0d %0d", d, taken, res_lambda[d], res_omega[d],
                    res_degree[d], res_overflow[d]);
          taken        = taken + 1;
          seen_valid   = 1'b0;
          res_ready[d] <= 1'b0;
          if (taken == cases) begin
            done[d] = 1;
          end
        end else if (res_valid[d]) begin
          if (hold <= 1) begin
            res_ready[d] <= 1'b1;
          end
          hold = hold - 1;
        end else if (res_ready[d]) begin
          $display("ERROR direction %0d: result withdrawn before it was taken", d);
          errors++;
        end
      end
    end

  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors   = 0;
    max_wait = 0;
    overlap  = 0;
    cycle    = 0;
    ticks    = 0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      wait (done[0] != 0 && done[1] != 0);
      begin
        repeat (400 * MAX_CASES) @(posedge clk);
        $display("ERROR timeout: %0d and %0d results taken", g_direction[0].taken,
                 g_direction[1].taken);
        errors++;
      end
    join_any
    repeat (4) @(posedge clk);
    if (active !== 1'b0) begin
      $display("ERROR active still high when idle");
      errors++;
    end
    if (overlap == 0) begin
      $display("ERROR the two directions never solved at the same time");
      errors++;
    end
    $fclose(results_file);
    $display("solver: %0d cases per direction, %0d cycles, %0d gated ticks, %0d cycles with both solving, longest wait %0d",
             cases, cycle, ticks, overlap, max_wait);
    if (errors == 0) begin
      $display("PASS key_solver");
    end else begin
      $display("FAIL key_solver: %0d errors", errors);
    end
    $finish;
  end

endmodule
