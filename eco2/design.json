{
  "top": "nr3d",
  "files": [
    "build/eco2/src/rtl/nr3d_pkg.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sram_1024x32.sv",
    "build/eco2/src/rtl/axis_skid.sv",
    "build/eco2/src/rtl/cfg_regs.sv",
    "build/eco2/src/rtl/param_sync.sv",
    "build/eco2/src/rtl/status_sync.sv",
    "build/eco2/src/rtl/config_unit.sv",
    "build/eco2/src/rtl/bist_port.sv",
    "build/eco2/src/rtl/stream_ctrl.sv",
    "build/eco2/src/rtl/line_buffer.sv",
    "build/eco2/src/rtl/prev_buffer.sv",
    "build/eco2/src/rtl/window.sv",
    "build/eco2/src/rtl/prev_window.sv",
    "build/eco2/src/rtl/tap_unit.sv",
    "build/eco2/src/rtl/sum_tree.sv",
    "build/eco2/src/rtl/divider.sv",
    "build/eco2/src/rtl/sharpen.sv",
    "build/eco2/src/rtl/motion.sv",
    "build/eco2/src/rtl/blend.sv",
    "build/eco2/src/rtl/filter_pipeline.sv",
    "build/eco2/src/rtl/nr3d.sv"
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
      "build/eco2/src/tb/nr3d_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tests/cases"
    ],
    "data": [
      "build/eco2/src/tests/cases/cases.hex",
      "build/eco2/src/tests/cases/pixels.hex"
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
  "model": "build/eco2/src/model/nr3d_model.py",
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
