{
  "top": "stroke_gen",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/frame_ctrl.sv",
    "rtl/list_fetch.sv",
    "rtl/arc_offsets.sv",
    "rtl/transform.sv",
    "rtl/setup_divider.sv",
    "rtl/setup_multiplier.sv",
    "rtl/chord_setup.sv",
    "rtl/intensity.sv",
    "rtl/step_engine.sv",
    "rtl/dac_output.sv",
    "rtl/stroke_gen.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "clk_cfg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_stroke_gen",
    "files": [
      "model/stroke_model.sv",
      "tb/tb_stroke_if.sv",
      "tb/tb_stroke_pkg.sv",
      "tb/tb_stroke_gen.sv"
    ],
    "inc": ["rtl", "tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=regport",
      "+test=errors",
      "+test=corners",
      "+test=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_core +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_cfg +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_both +seed=19 +verilator+rand+reset+2 +verilator+seed+19",
      "+test=reset_both +seed=24 +verilator+rand+reset+2 +verilator+seed+24"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stroke_model.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/stroke_gen_func.sdc"]},
  "goal": {"figure": "bench_steps_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
