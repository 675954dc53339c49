{
  "top": "jorunna_qps",
  "files": [
    "rtl/qps_sync.v",
    "rtl/qps_reset_sync.v",
    "rtl/qps_clock_reset.v",
    "rtl/qps_clock_gate.v",
    "rtl/qps_metal_bit.v",
    "rtl/qps_sram_2048x39.v",
    "rtl/qps_sram_256x128.v",
    "rtl/qps_sram_256x64.v",
    "rtl/qps_sram_64x256.v",
    "rtl/qps_sram_128x64.v",
    "rtl/qps_intake.v",
    "rtl/qps_queue_mgr.v",
    "rtl/qps_scheduler.v",
    "rtl/qps_grant_port.v",
    "rtl/qps_completion.v",
    "rtl/qps_csr.v",
    "rtl/qps_mbist.v",
    "rtl/jorunna_qps.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jorunna_qps_tb",
    "files": [
      "build/bench_src/tb/qps_macro_fault_pkg.sv",
      "build/bench_src/tb/macros/fakeram7_2048x39.v",
      "build/bench_src/tb/macros/fakeram_256x128.v",
      "build/bench_src/tb/macros/fakeram_256x64.v",
      "build/bench_src/tb/macros/fakeram7_64x256.v",
      "build/bench_src/tb/macros/fakeram7_128x64.v",
      "build/bench_src/tb/qps_ref_model.sv",
      "build/bench_src/tb/jorunna_qps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=errors",
      "+test=fairness",
      "+test=bist",
      "+test=directed",
      "+test=backlog",
      "+test=stall",
      "+test=wait_lists",
      "+test=completion_tags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bench_src/tb/qps_ref_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
