{
  "top": "quire_irc",
  "files": [
    "build/eco/src/rtl/irc_pkg.sv",
    "build/eco/src/rtl/irc_clock_gate.sv",
    "build/eco/src/rtl/irc_sync.sv",
    "build/eco/src/rtl/irc_reset_sync.sv",
    "build/eco/src/rtl/irc_sram_64x28.sv",
    "build/eco/src/rtl/irc_sram_256x64.sv",
    "build/eco/src/rtl/irc_sram_256x128.sv",
    "build/eco/src/rtl/irc_input.sv",
    "build/eco/src/rtl/irc_luma.sv",
    "build/eco/src/rtl/irc_zone_stats.sv",
    "build/eco/src/rtl/irc_curve.sv",
    "build/eco/src/rtl/irc_heat_lut.sv",
    "build/eco/src/rtl/irc_map_scan.sv",
    "build/eco/src/rtl/irc_map_diffuse.sv",
    "build/eco/src/rtl/irc_map_history.sv",
    "build/eco/src/rtl/irc_map_seq.sv",
    "build/eco/src/rtl/irc_gain_interp.sv",
    "build/eco/src/rtl/irc_gain_apply.sv",
    "build/eco/src/rtl/irc_dither.sv",
    "build/eco/src/rtl/irc_output.sv",
    "build/eco/src/rtl/irc_apb_regs.sv",
    "build/eco/src/rtl/irc_cfg_xfer.sv",
    "build/eco/src/rtl/quire_irc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quire_irc_tb",
    "files": [
      "build/eco/src/tb/irc_model_pkg.sv",
      "build/fast/bench/tb/quire_irc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=history +period_ns=0.833",
      "+test=extremes +period_ns=0.833",
      "+test=geometry +period_ns=0.833",
      "+test=workload +period_ns=0.833",
      "+test=black_level +period_ns=0.833",
      "+test=reset_handshake +period_ns=0.833",
      "+test=black_frames +period_ns=0.833",
      "+test=reset_apb +period_ns=0.833",
      "+test=registers +period_ns=0.833",
      "+test=reset_pixel +period_ns=0.833",
      "+test=reset_both +seed=1 +period_ns=0.833",
      "+test=black_off +period_ns=0.833"
    ]
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/tb/irc_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/func_fast.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
