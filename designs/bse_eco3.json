{
  "top": "bse",
  "files": [
    "build/eco3/src/rtl/bse_clock_gate.sv",
    "build/eco3/src/rtl/bse_regfile.sv",
    "build/eco3/src/rtl/bse_table_ram.sv",
    "build/eco3/src/rtl/bse_ltable.sv",
    "build/eco3/src/rtl/bse_merge.sv",
    "build/eco3/src/rtl/bse_divider.sv",
    "build/eco3/src/rtl/bse_lane.sv",
    "build/eco3/src/rtl/bse_sum.sv",
    "build/eco3/src/rtl/bse_key_compare.sv",
    "build/eco3/src/rtl/bse_heap_level.sv",
    "build/eco3/src/rtl/bse_heap.sv",
    "build/eco3/src/rtl/bse_cmd.sv",
    "build/eco3/src/rtl/bse_result.sv",
    "build/eco3/src/rtl/bse.sv"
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
      "build/eco3/src/tb/bse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      {
        "name": "test=workload",
        "plusargs": "+test=workload +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=two_term",
        "plusargs": "+test=two_term +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=idle",
        "plusargs": "+test=idle +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=ties",
        "plusargs": "+test=ties +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=k_limits",
        "plusargs": "+test=k_limits +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=empty_streams",
        "plusargs": "+test=empty_streams +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=backpressure",
        "plusargs": "+test=backpressure +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=errors",
        "plusargs": "+test=errors +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=resets",
        "plusargs": "+test=resets +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=review",
        "plusargs": "+test=review +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=bursts",
        "plusargs": "+test=bursts +cases=build/eco3/src/tests/cases"
      },
      {
        "name": "test=k_zero",
        "plusargs": "+test=k_zero +cases=build/eco3/src/tests/cases"
      }
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/bse_model.py",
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
