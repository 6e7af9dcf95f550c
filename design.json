{
  "top": "crm",
  "files": [
    "rtl/crm_sync.sv",
    "rtl/crm_reset_sync.sv",
    "rtl/crm_clock_gate.sv",
    "rtl/crm_sram_256x128.sv",
    "rtl/crm_sram_128x64.sv",
    "rtl/crm_input_stage.sv",
    "rtl/crm_lane_control.sv",
    "rtl/crm_table_port.sv",
    "rtl/crm_ring_station.sv",
    "rtl/crm_gradient.sv",
    "rtl/crm_score.sv",
    "rtl/crm_candidate.sv",
    "rtl/crm_set_choice.sv",
    "rtl/crm_dither.sv",
    "rtl/crm_pattern.sv",
    "rtl/crm_lane.sv",
    "rtl/crm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "crm_tb",
    "files": ["model/crm_model.sv", "tb/crm_bench.sv", "tb/crm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=ring_errors",
      "+test=edges",
      "+test=ramp",
      "+test=enable",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/crm_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/crm_func.sdc"]},
  "goal": {"figure": "bench_peak_mpixels_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
