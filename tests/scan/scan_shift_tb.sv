// ============================================================================
// scan_shift_tb.sv: shift words through the chains and record scan_out
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode throughout, with the functional clocks stopped and the
  // resets released
  repeater_pcs dut (
    .core_clk            (1'b0),
    .rst_n               (1'b1),
    .rxa_clk             (1'b0),
    .rxa_rst_n           (1'b1),
    .rxa_data            (32'd0),
    .rxb_clk             (1'b0),
    .rxb_rst_n           (1'b1),
    .rxb_data            (32'd0),
    .tx_clk              (1'b0),
    .tx_rst_n            (1'b1),
    .txa_data            (),
    .txb_data            (),
    .status_lock_a       (),
    .status_lock_b       (),
    .status_uncorrect_a  (),
    .status_uncorrect_b  (),
    .status_config_error (),
    .scan_clk            (scan_clk),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // One word of the pattern file per cycle, bit n for chain n. scan_out is
  // recorded in binary before each rising edge and once after the last.
  string             pattern_file;
  string             sample_file;
  int                pattern;
  int                samples;
  int                cycles;
  logic [CHAINS-1:0] word;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "scan_shift_tb: +pattern=FILE and +samples=FILE are required");
    end
    pattern = $fopen(pattern_file, "r");
    samples = $fopen(sample_file, "w");
    if (pattern == 0 || samples == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", pattern_file, sample_file);
    end

    #10;
    cycles = 0;
    while ($fscanf(pattern, "%h\n", word) == 1) begin
      scan_in = word;
      #4;
      $fwrite(samples, "%b\n", scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      cycles++;
    end
    #4;
    $fwrite(samples, "%b\n", scan_out);
    $fwrite(samples, "end %0d\n", cycles);

    $fclose(pattern);
    $fclose(samples);
    $finish;
  end

endmodule
