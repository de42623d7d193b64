{
  "top": "repeater_pcs",
  "files": [
    "rtl/gf_pkg.sv",
    "rtl/solver_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bit_sync.sv",
    "rtl/block_crossing.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/codeword_buffer.sv",
    "rtl/config_counter.sv",
    "rtl/correction_chien.sv",
    "rtl/correction_packer.sv",
    "rtl/correction_root_scan.sv",
    "rtl/correction_unit.sv",
    "rtl/crc6.sv",
    "rtl/cycle_counter.sv",
    "rtl/key_solver.sv",
    "rtl/oam_config.sv",
    "rtl/oam_parser.sv",
    "rtl/receive_path.sv",
    "rtl/receive_unit.sv",
    "rtl/region_gate.sv",
    "rtl/register_slice.sv",
    "rtl/repeater_pcs.sv",
    "rtl/reset_sync.sv",
    "rtl/retransmit_buffer.sv",
    "rtl/solver_discrepancy.sv",
    "rtl/solver_inverse.sv",
    "rtl/solver_update.sv",
    "rtl/sram_256x64.sv",
    "rtl/syndrome_unit.sv",
    "rtl/transmit_block_queue.sv",
    "rtl/transmit_block_select.sv",
    "rtl/transmit_encoder.sv",
    "rtl/transmit_gearbox.sv",
    "rtl/transmit_path.sv",
    "rtl/transmit_replay_control.sv",
    "rtl/transmit_scrambler.sv",
    "rtl/transmit_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxa_clk",
      "period_ns": 2.844,
      "target_ns": 2.844
    },
    {
      "port": "rxb_clk",
      "period_ns": 2.844,
      "target_ns": 2.844
    },
    {
      "port": "tx_clk",
      "period_ns": 2.844,
      "target_ns": 2.844
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "repeater_pcs_tb",
    "files": [
      "tb/bench_line_pkg.sv",
      "tb/bench_board_pkg.sv",
      "tb/far_end.sv",
      "tb/line_monitor.sv",
      "tb/repeater_pcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=uncorrectable",
      "+test=lock",
      "+test=replay",
      "+test=replay_window",
      "+test=resets",
      "+test=clock_stop",
      "+test=config",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=tx_flush",
      "+test=gate_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
