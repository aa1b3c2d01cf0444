{
  "top": "fpc_top",
  "files": [
    "rtl/fpc_pkg.sv",
    "rtl/fpc_bank_pkg.sv",
    "rtl/fpc_bank.sv",
    "rtl/fpc_bank_compare.sv",
    "rtl/fpc_bank_forward.sv",
    "rtl/fpc_bank_issue.sv",
    "rtl/fpc_bank_key_match.sv",
    "rtl/fpc_bank_merge.sv",
    "rtl/fpc_bank_operation.sv",
    "rtl/fpc_bank_queue.sv",
    "rtl/fpc_bank_read.sv",
    "rtl/fpc_bank_result.sv",
    "rtl/fpc_bank_window.sv",
    "rtl/fpc_front.sv",
    "rtl/fpc_front_inner.sv",
    "rtl/fpc_front_label.sv",
    "rtl/fpc_front_order.sv",
    "rtl/fpc_front_skid.sv",
    "rtl/fpc_reset_sync.sv",
    "rtl/fpc_sram_256x128.sv",
    "rtl/fpc_sram_256x32.sv",
    "rtl/fpc_sram_64x64.sv",
    "rtl/fpc_sync_2ff.sv",
    "rtl/fpc_top_dispatch.sv",
    "rtl/fpc_top_hash.sv",
    "rtl/fpc_top_reg_port.sv",
    "rtl/fpc_top_regs.sv",
    "rtl/fpc_top_reorder.sv",
    "rtl/fpc_top_result_buffer.sv",
    "rtl/fpc_top_skid.sv",
    "rtl/fpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpc_tb",
    "files": [
      "tb/fpc_tb_pkg.sv",
      "tb/fpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_headers.hex",
      "tests/cases/model_results.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=parse",
      "+test=vectors",
      "+test=bucket",
      "+test=window",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=backpressure",
      "+test=workload",
      "+test=reverse",
      "+test=latency",
      "+test=held_quiet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fpc_bank",
    "fpc_front"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/fpc_top.tcl",
    "sdc": [
      "constraints/fpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}