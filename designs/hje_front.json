{
  "top": "hje_front",
  "files": [
    "rtl/hje_pkg.sv",
    "rtl/common/*.sv",
    "rtl/mem/*.sv",
    "rtl/front/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "hje_tb",
    "files": [
      "rtl/bank/*.sv",
      "rtl/top/*.sv",
      "tb/hje_fault_pkg.sv",
      "tb/hje_ref_pkg.sv",
      "tb/hje_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_front",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=joins",
      "+test=order",
      "+test=passes",
      "+test=hazards",
      "+test=overflow",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=bist",
      "+test=bist_fault +seed=15 +second_seed=30",
      "+test=held_rows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hje_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/front/config.mk",
    "sdc": [
      "flow/sdc/hje_front.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tuples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Meet the Walkers: Accelerating Index Traversals for In-Memory Databases",
      "Accelerating Database Operators Using a Network Processor"
    ]
  }
}
