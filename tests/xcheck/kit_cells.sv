// ============================================================================
// kit_cells.sv: four-state models of the kit cells in the clock wrappers
// ============================================================================

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Latch transparent while CLK is low, as the Liberty cell's
// latch_posedge_precontrol
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  // An unknown enable passes no edge. Icarus takes a change from 0 to X as a
  // rising edge, which would reset a region that reset never opened.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
