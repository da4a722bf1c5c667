{
  "top": "aar_partition",
  "files": ["rtl/common/*.v", "rtl/partition/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hussar_aar_tb",
    "files": ["rtl/top/*.v", "tb/aar_model_pkg.sv", "tb/hussar_aar_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=pixel_distance",
      "+test=collisions",
      "+test=tie_breaks",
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
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/aar_partition/func.sdc"]},
  "goal": {"figure": "utilisation_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
