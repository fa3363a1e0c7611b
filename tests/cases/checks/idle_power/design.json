{
  "top": "stroke_gen",
  "files": ["tests/cases/checks/idle_power/free_running.v"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 8.70, "target_ns": 8.70}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "tb_free_running",
    "files": ["tests/cases/checks/idle_power/tb_free_running.sv"],
    "inc": [],
    "plusargs": ["+test=workload"]
  }
}
