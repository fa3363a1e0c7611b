{
  "top": "stroke_gen",
  "files": [
    "build/blank/src/rtl/synchronizer.sv",
    "build/blank/src/rtl/clock_gate.sv",
    "build/blank/src/rtl/sram_512x32.sv",
    "build/blank/src/rtl/reg_port.sv",
    "build/blank/src/rtl/reg_bridge.sv",
    "build/blank/src/rtl/config_regs.sv",
    "build/blank/src/rtl/frame_ctrl.sv",
    "build/blank/src/rtl/list_fetch.sv",
    "build/blank/src/rtl/arc_offsets.sv",
    "build/blank/src/rtl/transform.sv",
    "build/blank/src/rtl/setup_divider.sv",
    "build/blank/src/rtl/setup_multiplier.sv",
    "build/blank/src/rtl/chord_setup.sv",
    "build/blank/src/rtl/intensity.sv",
    "build/blank/src/rtl/step_engine.sv",
    "build/blank/src/rtl/dac_output.sv",
    "build/blank/src/rtl/stroke_gen.sv"
  ],
  "inc": [
    "build/blank/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_stroke_gen",
    "files": [
      "build/blank/src/model/stroke_model.sv",
      "build/blank/src/tb/tb_stroke_if.sv",
      "build/blank/src/tb/tb_stroke_pkg.sv",
      "build/blank/src/tb/tb_stroke_gen.sv"
    ],
    "inc": [
      "build/blank/src/rtl",
      "build/blank/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review,blank_list",
      "+test=regport,blank_commit",
      "+test=errors",
      "+test=corners",
      "+test=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_core +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_cfg,blank_resets +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_both +seed=19 +verilator+rand+reset+2 +verilator+seed+19",
      "+test=reset_both +seed=24 +verilator+rand+reset+2 +verilator+seed+24"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/blank/src/model/stroke_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/blank.mk",
    "sdc": [
      "constraints/stroke_gen_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
