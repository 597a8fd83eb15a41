{
  "top": "mxu",
  "files": [
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_sram_1r1w_128x64.sv",
    "rtl/mxu_sram_1r1w_64x64.sv",
    "rtl/mxu_sram_1rw_128x64.sv",
    "rtl/mxu_stream.sv",
    "rtl/mxu_sched.sv",
    "rtl/mxu_steer.sv",
    "rtl/mxu_pe.sv",
    "rtl/mxu_array.sv",
    "rtl/mxu_compute.sv",
    "rtl/mxu_opbuf.sv",
    "rtl/mxu_fill.sv",
    "rtl/mxu_drain.sv",
    "rtl/mxu_cmd.sv",
    "rtl/mxu_regs.sv",
    "rtl/mxu_apb.sv",
    "rtl/mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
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
    "top": "mxu_tb",
    "files": [
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=window_off",
      "+test=back_to_back",
      "+test=accumulate",
      "+test=operands",
      "+test=commands",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_race",
      "+test=clock_ratio",
      "+test=picks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sparse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
