{
  "top": "hussar_aar",
  "files": ["rtl/common/*.v", "rtl/partition/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hussar_aar_tb",
    "files": ["tb/aar_model_pkg.sv", "tb/hussar_aar_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pixel_distance,tie_breaks",
      "+test=collisions",
      "+test=helper_lanes",
      "+test=backpressure",
      "+test=ring_config",
      "+test=bist",
      "+test=bist +macro_fault=entry[2].pair[1]",
      "+test=bist +macro_fault=entry[1].pair[0] +macro_fault_kind=coupling",
      "+test=resets",
      "+test=test_mode",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hussar_aar_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128", "aar_partition"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/hussar_aar/func.sdc"]},
  "goal": {"figure": "bench_turnaround_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
