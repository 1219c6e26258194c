{
  "top": "nr3d",
  "files": [
    "build/lowpower/src/rtl/nr3d_pkg.sv",
    "build/lowpower/src/rtl/clock_gate.sv",
    "build/lowpower/src/rtl/sync_2ff.sv",
    "build/lowpower/src/rtl/reset_sync.sv",
    "build/lowpower/src/rtl/sram_1024x32.sv",
    "build/lowpower/src/rtl/axis_skid.sv",
    "build/lowpower/src/rtl/cfg_regs.sv",
    "build/lowpower/src/rtl/param_sync.sv",
    "build/lowpower/src/rtl/status_sync.sv",
    "build/lowpower/src/rtl/config_unit.sv",
    "build/lowpower/src/rtl/bist_port.sv",
    "build/lowpower/src/rtl/stream_ctrl.sv",
    "build/lowpower/src/rtl/line_buffer.sv",
    "build/lowpower/src/rtl/prev_buffer.sv",
    "build/lowpower/src/rtl/window.sv",
    "build/lowpower/src/rtl/prev_window.sv",
    "build/lowpower/src/rtl/tap_unit.sv",
    "build/lowpower/src/rtl/sum_tree.sv",
    "build/lowpower/src/rtl/divider.sv",
    "build/lowpower/src/rtl/sharpen.sv",
    "build/lowpower/src/rtl/motion.sv",
    "build/lowpower/src/rtl/blend.sv",
    "build/lowpower/src/rtl/filter_pipeline.sv",
    "build/lowpower/src/rtl/nr3d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 9.26,
      "target_ns": 9.26
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nr3d_tb",
    "files": [
      "build/lowpower/src/tb/nr3d_tb.sv"
    ],
    "inc": [
      "build/lowpower/src/tests/cases"
    ],
    "data": [
      "build/lowpower/src/tests/cases/cases.hex",
      "build/lowpower/src/tests/cases/pixels.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=blanking",
      "+test=single",
      "+test=params +seed=2",
      "+test=errors +seed=3",
      "+test=stream +seed=4",
      "+test=registers",
      "+test=resets +seed=5 +verilator+rand+reset+2",
      "+test=bist +seed=6",
      "+test=backtoback",
      "+test=bypass +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lowpower/src/model/nr3d_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nr3d_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
