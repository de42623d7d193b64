// ============================================================================
// clock_mux.sv: functional or test clock, built from kit cells
// ============================================================================

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The cells are instantiated by name so that synthesis keeps one AND-OR
  // stage on each clock path. select is static, so no glitch-free switching
  // is needed.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
