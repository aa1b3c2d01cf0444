{
  "top": "fpc_top",
  "files": [
    "build/frr/src/rtl/fpc_pkg.sv",
    "build/frr/src/rtl/fpc_bank_pkg.sv",
    "build/frr/src/rtl/fpc_bank.sv",
    "build/frr/src/rtl/fpc_bank_compare.sv",
    "build/frr/src/rtl/fpc_bank_forward.sv",
    "build/frr/src/rtl/fpc_bank_issue.sv",
    "build/frr/src/rtl/fpc_bank_key_match.sv",
    "build/frr/src/rtl/fpc_bank_merge.sv",
    "build/frr/src/rtl/fpc_bank_operation.sv",
    "build/frr/src/rtl/fpc_bank_queue.sv",
    "build/frr/src/rtl/fpc_bank_read.sv",
    "build/frr/src/rtl/fpc_bank_result.sv",
    "build/frr/src/rtl/fpc_bank_window.sv",
    "build/frr/src/rtl/fpc_front.sv",
    "build/frr/src/rtl/fpc_front_inner.sv",
    "build/frr/src/rtl/fpc_front_label.sv",
    "build/frr/src/rtl/fpc_front_order.sv",
    "build/frr/src/rtl/fpc_front_skid.sv",
    "build/frr/src/rtl/fpc_reset_sync.sv",
    "build/frr/src/rtl/fpc_sram_256x128.sv",
    "build/frr/src/rtl/fpc_sram_256x32.sv",
    "build/frr/src/rtl/fpc_sram_64x64.sv",
    "build/frr/src/rtl/fpc_sync_2ff.sv",
    "build/frr/src/rtl/fpc_top_dispatch.sv",
    "build/frr/src/rtl/fpc_top_hash.sv",
    "build/frr/src/rtl/fpc_top_reg_port.sv",
    "build/frr/src/rtl/fpc_top_regs.sv",
    "build/frr/src/rtl/fpc_top_reorder.sv",
    "build/frr/src/rtl/fpc_top_result_buffer.sv",
    "build/frr/src/rtl/fpc_top_skid.sv",
    "build/frr/src/rtl/fpc_top.sv"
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
      "build/frr/src/tb/fpc_tb_pkg.sv",
      "build/frr/src/tb/fpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_headers.hex",
      "build/frr/src/tests/cases/model_results_frr.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=parse",
      "+test=vectors +results=build/frr/src/tests/cases/model_results_frr.hex",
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
  "model": "build/frr/src/model/fpc_model.py",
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
