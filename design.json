{
  "top": "sge",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_reset_sync.sv",
    "rtl/sge_out_fifo.sv",
    "rtl/sge_stream_in.sv",
    "rtl/sge_stream_stop.sv",
    "rtl/sge_merge_node.sv",
    "rtl/sge_merge_tree.sv",
    "rtl/sge_coalesce.sv",
    "rtl/sge_tag_pool.sv",
    "rtl/sge_sram_1r1w_128x64.sv",
    "rtl/sge_sram_sp_128x64.sv",
    "rtl/sge_waiter_store.sv",
    "rtl/sge_bf16_mul.sv",
    "rtl/sge_slice.sv",
    "rtl/sge_response_port.sv",
    "rtl/sge_response.sv",
    "rtl/sge_xbar.sv",
    "rtl/sge_ctrl.sv",
    "rtl/sge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sge_tb",
    "files": [
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=response",
      "+test=pool",
      "+test=phase",
      "+test=axi",
      "+test=product",
      "+test=firstbeat"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sge_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sge.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_nz_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
