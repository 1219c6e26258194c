{
  "top": "nr3d",
  "files": [
    "rtl/nr3d_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x32.sv",
    "rtl/axis_skid.sv",
    "rtl/cfg_regs.sv",
    "rtl/param_sync.sv",
    "rtl/status_sync.sv",
    "rtl/config_unit.sv",
    "rtl/bist_port.sv",
    "rtl/stream_ctrl.sv",
    "rtl/line_buffer.sv",
    "rtl/prev_buffer.sv",
    "rtl/window.sv",
    "rtl/prev_window.sv",
    "rtl/tap_unit.sv",
    "rtl/sum_tree.sv",
    "rtl/divider.sv",
    "rtl/sharpen.sv",
    "rtl/motion.sv",
    "rtl/blend.sv",
    "rtl/filter_pipeline.sv",
    "rtl/nr3d.sv"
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
      "tb/nr3d_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases/cases.hex",
      "tests/cases/pixels.hex"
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
      "+test=backtoback"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nr3d_model.py",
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
