// ============================================================================
// top_binds.sv: core cycle count and reset checks in the top level
// ============================================================================

bind repeater_pcs gate_core_monitor u_gate_core (
  .core_clk (core_root)
);

bind repeater_pcs gate_reset_check #(.KIND(0)) u_gate_reset_core (
  .core_clk   (core_root),
  .reset_n    (rst_n),
  .others_n   (rxa_rst_n & rxb_rst_n & tx_rst_n),
  .released_n (core_rst_n)
);

bind repeater_pcs gate_reset_check #(.KIND(1)) u_gate_reset_rxa (
  .core_clk   (core_root),
  .reset_n    (rxa_rst_n),
  .others_n   (rst_n & rxb_rst_n & tx_rst_n),
  .released_n (rxa_domain_rst_n)
);

bind repeater_pcs gate_reset_check #(.KIND(2)) u_gate_reset_rxb (
  .core_clk   (core_root),
  .reset_n    (rxb_rst_n),
  .others_n   (rst_n & rxa_rst_n & tx_rst_n),
  .released_n (rxb_domain_rst_n)
);

bind repeater_pcs gate_reset_check #(.KIND(3)) u_gate_reset_tx (
  .core_clk   (core_root),
  .reset_n    (tx_rst_n),
  .others_n   (rst_n & rxa_rst_n & rxb_rst_n),
  .released_n (tx_domain_rst_n)
);
