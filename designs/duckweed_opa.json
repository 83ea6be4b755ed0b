{
  "top": "duckweed_opa",
  "files": [
    "rtl/opa_clock_gate.sv",
    "rtl/opa_fp16_widen.sv",
    "rtl/opa_fp_booth_tree.sv",
    "rtl/opa_fp_compound_adder.sv",
    "rtl/opa_fp_lza.sv",
    "rtl/opa_fp32_add.sv",
    "rtl/opa_fp32_mul.sv",
    "rtl/opa_tile_acc_bank.sv",
    "rtl/opa_tile_control.sv",
    "rtl/opa_tile_half.sv",
    "rtl/opa_tile.sv",
    "rtl/opa_reset_sync.sv",
    "rtl/opa_sram_256x64.sv",
    "rtl/opa_xfeed.sv",
    "rtl/opa_yfeed.sv",
    "rtl/opa_load.sv",
    "rtl/opa_access.sv",
    "rtl/opa_seq.sv",
    "rtl/opa_regs.sv",
    "rtl/opa_drain.sv",
    "rtl/duckweed_opa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "aclk",
      "period_ns": 1.808,
      "target_ns": 1.808
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opa_tb",
    "files": [
      "tb/opa_tb_fp_pkg.sv",
      "tb/opa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_k8",
      "+test=workload_k256",
      "+test=drain_full_rate",
      "+test=random_ops",
      "+test=load_during_command",
      "+test=short_commands",
      "+test=backpressure",
      "+test=reset_midtraffic",
      "+test=reset_first_access",
      "+test=reset_minimum",
      "+test=passing_bus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/opa_model.py",
  "macros": [
    "fakeram_256x64",
    "opa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/duckweed_opa.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_update",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
