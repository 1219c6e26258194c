{
  "top": "nr3d",
  "files": [
    "build/wide/src/rtl/nr3d_pkg.sv",
    "build/wide/src/rtl/clock_gate.sv",
    "build/wide/src/rtl/sync_2ff.sv",
    "build/wide/src/rtl/reset_sync.sv",
    "build/wide/src/rtl/sram_1024x64.sv",
    "build/wide/src/rtl/axis_skid.sv",
    "build/wide/src/rtl/cfg_regs.sv",
    "build/wide/src/rtl/param_sync.sv",
    "build/wide/src/rtl/status_sync.sv",
    "build/wide/src/rtl/config_unit.sv",
    "build/wide/src/rtl/bist_port.sv",
    "build/wide/src/rtl/stream_ctrl.sv",
    "build/wide/src/rtl/line_buffer.sv",
    "build/wide/src/rtl/prev_buffer.sv",
    "build/wide/src/rtl/window.sv",
    "build/wide/src/rtl/prev_window.sv",
    "build/wide/src/rtl/tap_unit.sv",
    "build/wide/src/rtl/sum_tree.sv",
    "build/wide/src/rtl/divider.sv",
    "build/wide/src/rtl/sharpen.sv",
    "build/wide/src/rtl/motion.sv",
    "build/wide/src/rtl/blend.sv",
    "build/wide/src/rtl/filter_pipeline.sv",
    "build/wide/src/rtl/nr3d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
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
      "build/wide/src/tb/nr3d_tb.sv"
    ],
    "inc": [
      "tests/cases/wide"
    ],
    "data": [
      "tests/cases/wide/cases.hex",
      "tests/cases/wide/pixels.hex"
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
  "model": "build/wide/src/model/nr3d_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nr3d_wide_func.sdc"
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
