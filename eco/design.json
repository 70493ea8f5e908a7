{
  "top": "sge",
  "files": [
    "build/eco/src/rtl/sge_pkg.sv",
    "build/eco/src/rtl/sge_clock_gate.sv",
    "build/eco/src/rtl/sge_reset_sync.sv",
    "build/eco/src/rtl/sge_out_fifo.sv",
    "build/eco/src/rtl/sge_stream_in.sv",
    "build/eco/src/rtl/sge_stream_stop.sv",
    "build/eco/src/rtl/sge_merge_node.sv",
    "build/eco/src/rtl/sge_merge_tree.sv",
    "build/eco/src/rtl/sge_coalesce.sv",
    "build/eco/src/rtl/sge_tag_pool.sv",
    "build/eco/src/rtl/sge_sram_1r1w_128x64.sv",
    "build/eco/src/rtl/sge_sram_sp_128x64.sv",
    "build/eco/src/rtl/sge_waiter_store.sv",
    "build/eco/src/rtl/sge_bf16_mul.sv",
    "build/eco/src/rtl/sge_slice.sv",
    "build/eco/src/rtl/sge_response_port.sv",
    "build/eco/src/rtl/sge_response.sv",
    "build/eco/src/rtl/sge_xbar.sv",
    "build/eco/src/rtl/sge_ctrl.sv",
    "build/eco/src/rtl/sge.sv"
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
      "build/eco/src/tb/sge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/tag_stall"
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
      "+test=firstbeat",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/sge_model.py",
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
