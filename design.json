{
  "top": "nardoo_chip",
  "files": [
    "rtl/nardoo_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_anchor.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_reset.sv",
    "rtl/gray_fifo.sv",
    "rtl/pixel_rx.sv",
    "rtl/frame_ctrl.sv",
    "rtl/bg_store.sv",
    "rtl/shifter.sv",
    "rtl/diff_stage.sv",
    "rtl/motion_solve.sv",
    "rtl/motion_est.sv",
    "rtl/event_fifo.sv",
    "rtl/event_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/config_regs.sv",
    "rtl/tap_ctrl.sv",
    "rtl/mbist.sv",
    "rtl/nardoo_core.sv",
    "rtl/nardoo_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.36, "target_ns": 11.36},
    {"port": "pix_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tap_tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "tap_trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nardoo_tb",
    "files": ["tb/nardoo_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=edges",
      "+test=load",
      "+test=mbist",
      "+test=tap",
      "+test=link",
      "+test=spi",
      "+test=resets",
      "+test=regions",
      "+test=alpha",
      "+test=border"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nardoo_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/nardoo_flow.sdc"]},
  "goal": {"figure": "bench_frame_rate_hz", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "A new architecture for the N-point FFT (split memory scheme, section III)"
  ]}
}
