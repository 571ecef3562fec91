{
  "top": "mvref",
  "files": [
    "rtl/mvref_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/apb_regs.sv",
    "rtl/link_in.sv",
    "rtl/ctx.sv",
    "rtl/scan.sv",
    "rtl/tscale.sv",
    "rtl/stack.sv",
    "rtl/distinct_list.sv",
    "rtl/extra_search.sv",
    "rtl/sort_bank.sv",
    "rtl/sort.sv",
    "rtl/cost_lane.sv",
    "rtl/link_out.sv",
    "rtl/mvref.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvref_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/mvref_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=trees",
      "+test=edges",
      "+test=backpressure",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=commit",
      "+test=review",
      "+test=sb64",
      "+test=restart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mvref_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mvref_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_list",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "AV1 Bitstream and Decoding Process Specification, section 7.10.2"
    ]
  }
}