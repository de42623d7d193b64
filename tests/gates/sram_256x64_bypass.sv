// ============================================================================
// sram_256x64_bypass.sv: memory wrapper without its clock gate
// ============================================================================

// Used only by the bypass run in place of the design's wrapper: every edge
// of the region's clock reaches the memory, as before the leaf gates.
module sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_clk;

  assign memory_clk = clk;

  fakeram_256x64 u_memory (
    .clk     (memory_clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
