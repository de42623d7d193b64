// ============================================================================
// lockstep_top.sv: the RTL and the final netlist side by side under one bench
// ============================================================================
//
// The top bench instantiates repeater_pcs. Here that name holds two copies
// of the block on the same inputs: the RTL (its top renamed repeater_pcs_rtl)
// and the final netlist (its top renamed repeater_pcs_net). The bench sees
// the RTL's outputs. Every 100 ps the functional outputs of the two copies
// are compared, once all four resets have been released for the first time;
// a difference that still stands 1 ps later is a mismatch. scan_out is not
// compared: the RTL drives it low, and in the netlist it is the chains' end.

`timescale 1ns / 1ps

module repeater_pcs (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rxa_clk,
  input  logic        rxa_rst_n,
  input  logic [31:0] rxa_data,
  input  logic        rxb_clk,
  input  logic        rxb_rst_n,
  input  logic [31:0] rxb_data,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [31:0] txa_data,
  output logic [31:0] txb_data,
  output logic        status_lock_a,
  output logic        status_lock_b,
  output logic        status_uncorrect_a,
  output logic        status_uncorrect_b,
  output logic        status_config_error,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [31:0] net_txa_data;
  logic [31:0] net_txb_data;
  logic        net_status_lock_a;
  logic        net_status_lock_b;
  logic        net_status_uncorrect_a;
  logic        net_status_uncorrect_b;
  logic        net_status_config_error;
  logic [15:0] net_scan_out;

  repeater_pcs_rtl u_rtl (.*);

  repeater_pcs_net u_net (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .rxa_clk             (rxa_clk),
    .rxa_rst_n           (rxa_rst_n),
    .rxa_data            (rxa_data),
    .rxb_clk             (rxb_clk),
    .rxb_rst_n           (rxb_rst_n),
    .rxb_data            (rxb_data),
    .tx_clk              (tx_clk),
    .tx_rst_n            (tx_rst_n),
    .txa_data            (net_txa_data),
    .txb_data            (net_txb_data),
    .status_lock_a       (net_status_lock_a),
    .status_lock_b       (net_status_lock_b),
    .status_uncorrect_a  (net_status_uncorrect_a),
    .status_uncorrect_b  (net_status_uncorrect_b),
    .status_config_error (net_status_config_error),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (net_scan_out)
  );

  logic [68:0] rtl_outputs;
  logic [68:0] net_outputs;

  assign rtl_outputs = {txa_data, txb_data, status_lock_a, status_lock_b, status_uncorrect_a,
                        status_uncorrect_b, status_config_error};
  assign net_outputs = {net_txa_data, net_txb_data, net_status_lock_a, net_status_lock_b,
                        net_status_uncorrect_a, net_status_uncorrect_b, net_status_config_error};

  // Output bits by name, for the report
  function automatic string differing(input logic [68:0] a, input logic [68:0] b);
    string names;
    names = "";
    if (a[68:37] !== b[68:37]) names = {names, " txa_data"};
    if (a[36:5] !== b[36:5]) names = {names, " txb_data"};
    if (a[4] !== b[4]) names = {names, " status_lock_a"};
    if (a[3] !== b[3]) names = {names, " status_lock_b"};
    if (a[2] !== b[2]) names = {names, " status_uncorrect_a"};
    if (a[1] !== b[1]) names = {names, " status_uncorrect_b"};
    if (a[0] !== b[0]) names = {names, " status_config_error"};
    return names;
  endfunction

  longint unsigned samples    = 0;
  longint unsigned mismatches = 0;
  logic            released   = 1'b0;

  always begin
    #0.1;
    if (rst_n === 1'b1 && rxa_rst_n === 1'b1 && rxb_rst_n === 1'b1 && tx_rst_n === 1'b1) begin
      released = 1'b1;
    end
    if (released) begin
      samples++;
      if (rtl_outputs !== net_outputs) begin
        #0.001;
        if (rtl_outputs !== net_outputs) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("LOCKSTEP MISMATCH at %0.3f ns:%s (RTL %h, netlist %h)", $realtime,
                     differing(rtl_outputs, net_outputs), rtl_outputs, net_outputs);
          end
        end
      end
    end
  end

  final begin
    $display("LOCKSTEP samples %0d mismatches %0d", samples, mismatches);
  end

endmodule
