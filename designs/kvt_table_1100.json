{
  "top": "kvt_table",
  "files": [
    "rtl/kvt_pkg.sv",
    "rtl/kvt_sram_256x128.sv",
    "rtl/kvt_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvt_tb",
    "files": [
      "rtl/kvt_sram_256x64.sv",
      "rtl/kvt_sram_256x32.sv",
      "rtl/kvt_sram_64x256.sv",
      "rtl/kvt_sync.sv",
      "rtl/kvt_clock_gate.sv",
      "rtl/kvt_round_robin.sv",
      "rtl/kvt_hasher.sv",
      "rtl/kvt_ingress.sv",
      "rtl/kvt_cmd_table.sv",
      "rtl/kvt_row_update.sv",
      "rtl/kvt_probe.sv",
      "rtl/kvt_displace.sv",
      "rtl/kvt_confirm.sv",
      "rtl/kvt_alloc.sv",
      "rtl/kvt_vcache.sv",
      "rtl/kvt_egress.sv",
      "rtl/kvt_counters.sv",
      "rtl/kvt_csr.sv",
      "rtl/kvt.sv",
      "tb/kvt_bench_pkg.sv",
      "model/kvt_model.sv",
      "tb/kvt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_table0",
    "plusargs": [
      "+test=workload",
      "+test=displace",
      "+test=refill",
      "+test=delete_list",
      "+test=same_key",
      "+test=backpressure",
      "+test=ahb",
      "+test=core_reset",
      "+test=collision",
      "+test=both_resets",
      "+test=review",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kvt_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kvt_table_1100.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
