{
  "top": "quire_irc",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/irc_clock_gate.sv",
    "rtl/irc_sync.sv",
    "rtl/irc_reset_sync.sv",
    "rtl/irc_sram_64x28.sv",
    "rtl/irc_sram_256x64.sv",
    "rtl/irc_sram_256x128.sv",
    "rtl/irc_input.sv",
    "rtl/irc_luma.sv",
    "rtl/irc_zone_stats.sv",
    "rtl/irc_curve.sv",
    "rtl/irc_heat_lut.sv",
    "rtl/irc_map_scan.sv",
    "rtl/irc_map_diffuse.sv",
    "rtl/irc_map_history.sv",
    "rtl/irc_map_seq.sv",
    "rtl/irc_gain_interp.sv",
    "rtl/irc_gain_apply.sv",
    "rtl/irc_dither.sv",
    "rtl/irc_output.sv",
    "rtl/irc_apb_regs.sv",
    "rtl/irc_cfg_xfer.sv",
    "rtl/quire_irc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "quire_irc_tb",
    "files": ["tb/irc_model_pkg.sv", "tb/quire_irc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=history",
      "+test=extremes",
      "+test=geometry",
      "+test=workload",
      "+test=reset_handshake",
      "+test=reset_apb",
      "+test=registers",
      "+test=reset_pixel",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/irc_model_pkg.sv",
  "macros": ["fakeram7_64x28", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
