// ============================================================================
// sram_256x64.sv: wrapper for the 256 x 64 single-port memory
// ============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The memory sees an edge only when it is accessed, and the kit's model
  // holds rd_out between edges.
  logic memory_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  fakeram_256x64 u_memory (
    .clk     (memory_clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
