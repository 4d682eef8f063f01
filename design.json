{
  "top": "bse",
  "files": [
    "rtl/bse_clock_gate.sv",
    "rtl/bse_regfile.sv",
    "rtl/bse_table_ram.sv",
    "rtl/bse_ltable.sv",
    "rtl/bse_merge.sv",
    "rtl/bse_divider.sv",
    "rtl/bse_lane.sv",
    "rtl/bse_sum.sv",
    "rtl/bse_key_compare.sv",
    "rtl/bse_heap_level.sv",
    "rtl/bse_heap.sv",
    "rtl/bse_cmd.sv",
    "rtl/bse_result.sv",
    "rtl/bse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bse_tb",
    "files": [
      "tb/bse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_term",
      "+test=idle",
      "+test=ties",
      "+test=k_limits",
      "+test=empty_streams",
      "+test=backpressure",
      "+test=errors",
      "+test=resets",
      "+test=review",
      "+test=bursts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bse_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/bse.sdc"
    ]
  },
  "goal": {
    "figure": "bench_docs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
