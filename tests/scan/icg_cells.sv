// ============================================================================
// icg_cells.sv: clock gate models for the scan shift simulation
// ============================================================================

// The Liberty cells describe the gate with a statetable, which read_liberty
// leaves out. The latch is transparent while CLK is low, as the cell's
// latch_posedge_precontrol.
`define SCAN_ICG_MODEL(name)                  \
  module name (                               \
    input  logic CLK,                         \
    input  logic ENA,                         \
    input  logic SE,                          \
    output logic GCLK                         \
  );                                          \
    logic enable_latched;                     \
    always_latch begin                        \
      if (!CLK) begin                         \
        enable_latched = ENA | SE;            \
      end                                     \
    end                                       \
    assign GCLK = CLK & enable_latched;       \
  endmodule

// ============================================================================
// Every size and threshold voltage of the kit
// ============================================================================

`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx5_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`SCAN_ICG_MODEL(ICGx8DC_ASAP7_75t_R)

`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx5_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`SCAN_ICG_MODEL(ICGx8DC_ASAP7_75t_L)

`SCAN_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)

`undef SCAN_ICG_MODEL
