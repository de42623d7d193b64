// ============================================================================
// fakeram_256x64.sv: kit memory read behaviour, writes replace words
// ============================================================================

// The read port is the kit's behavioural model: on an edge with ce_in low
// rd_out turns unknown, on a write edge it shows the old word at addr_in,
// on a read edge the addressed word, and between edges it holds. Unlike the
// kit's model a write replaces the stored word instead of ORing into it.
//
// A two-state simulator has no X, so there an unknown word carries 4'hF in
// bits [63:60], which no write stores (the wrappers write them as zero),
// and pseudo-random bits below. A design that uses it sees wrong symbols,
// and the checks can tell it apart. Words never written carry 4'hE there.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  localparam int WORD_DEPTH = 256;

  reg [63:0] mem [0:WORD_DEPTH-1];

  // Unknown words
  // The sequence is the same in every instance, so two copies of a unit
  // that see the same edges read the same words.
  logic [59:0] unknown_state = 60'h5A5_F00D_1234_5678;

  function automatic logic [63:0] unknown_word(input logic [3:0] tag, input logic [59:0] bits);
`ifdef VERILATOR
    return {tag, bits};
`else
    return 'x;
`endif
  endfunction

  initial begin
    for (int j = 0; j < WORD_DEPTH; j++) begin
      mem[j] = unknown_word(4'hE, 60'(j) * 60'h9E37_79B9_7F4A_7C1);
    end
    rd_out = unknown_word(4'hF, unknown_state);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int j = 0; j < WORD_DEPTH; j++) begin
          mem[j] <= unknown_word(4'hE, '0);
        end
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x64", we_in, addr_in);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      unknown_state = {unknown_state[58:0], unknown_state[59] ^ unknown_state[58]};
      rd_out <= unknown_word(4'hF, unknown_state);
    end
  end

endmodule
