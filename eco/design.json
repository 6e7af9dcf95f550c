{
  "top": "crm",
  "files": [
    "build/eco/src/rtl/crm_sync.sv",
    "build/eco/src/rtl/crm_reset_sync.sv",
    "build/eco/src/rtl/crm_clock_gate.sv",
    "build/eco/src/rtl/crm_sram_256x128.sv",
    "build/eco/src/rtl/crm_sram_128x64.sv",
    "build/eco/src/rtl/crm_input_stage.sv",
    "build/eco/src/rtl/crm_lane_control.sv",
    "build/eco/src/rtl/crm_table_port.sv",
    "build/eco/src/rtl/crm_ring_station.sv",
    "build/eco/src/rtl/crm_gradient.sv",
    "build/eco/src/rtl/crm_score.sv",
    "build/eco/src/rtl/crm_candidate.sv",
    "build/eco/src/rtl/crm_set_choice.sv",
    "build/eco/src/rtl/crm_dither.sv",
    "build/eco/src/rtl/crm_pattern.sv",
    "build/eco/src/rtl/crm_lane.sv",
    "build/eco/src/rtl/crm.sv"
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
    "files": ["build/eco/src/model/crm_model.sv", "build/eco/src/tb/crm_bench.sv", "build/eco/src/tb/crm_tb.sv"],
    "inc": ["build/eco/src/tb"],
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
  "model": "build/eco/src/model/crm_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "build/eco/src/flow/config.mk", "sdc": ["build/eco/src/constraints/crm_func.sdc"]},
  "goal": {"figure": "bench_peak_mpixels_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
