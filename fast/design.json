{
  "top": "nr3d",
  "files": [
    "build/fast/src/rtl/nr3d_pkg.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/sync_2ff.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/sram_1024x32.sv",
    "build/fast/src/rtl/axis_skid.sv",
    "build/fast/src/rtl/cfg_regs.sv",
    "build/fast/src/rtl/param_sync.sv",
    "build/fast/src/rtl/status_sync.sv",
    "build/fast/src/rtl/config_unit.sv",
    "build/fast/src/rtl/bist_port.sv",
    "build/fast/src/rtl/stream_ctrl.sv",
    "build/fast/src/rtl/line_buffer.sv",
    "build/fast/src/rtl/prev_buffer.sv",
    "build/fast/src/rtl/window.sv",
    "build/fast/src/rtl/prev_window.sv",
    "build/fast/src/rtl/tap_unit.sv",
    "build/fast/src/rtl/sum_tree.sv",
    "build/fast/src/rtl/divider.sv",
    "build/fast/src/rtl/sharpen.sv",
    "build/fast/src/rtl/motion.sv",
    "build/fast/src/rtl/blend.sv",
    "build/fast/src/rtl/filter_pipeline.sv",
    "build/fast/src/rtl/nr3d.sv"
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
      "build/fast/src/tb/nr3d_tb.sv"
    ],
    "inc": [
      "build/fast/src/tests/cases"
    ],
    "data": [
      "build/fast/src/tests/cases/cases.hex",
      "build/fast/src/tests/cases/pixels.hex"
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
  "model": "build/fast/src/model/nr3d_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nr3d_fast_func.sdc"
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
