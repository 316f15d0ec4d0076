{
  "top": "evpn_top",
  "files": [
    "rtl/evpn_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/mac_bank_queue.sv",
    "rtl/mac_bank_issue.sv",
    "rtl/mac_bank_compare.sv",
    "rtl/mac_bank_decide.sv",
    "rtl/mac_bank_write_buffer.sv",
    "rtl/mac_bank_events.sv",
    "rtl/mac_bank_walker.sv",
    "rtl/mac_bank.sv",
    "rtl/resolve_mod3.sv",
    "rtl/resolve_weight.sv",
    "rtl/resolve_df.sv",
    "rtl/resolve_context.sv",
    "rtl/resolve_result.sv",
    "rtl/resolve.sv",
    "rtl/top_gated_reg.sv",
    "rtl/top_crc.sv",
    "rtl/top_hash.sv",
    "rtl/top_intake.sv",
    "rtl/top_dispatch.sv",
    "rtl/top_pace.sv",
    "rtl/top_rob.sv",
    "rtl/top_result.sv",
    "rtl/top_notify.sv",
    "rtl/top_aging.sv",
    "rtl/top_counters.sv",
    "rtl/top_regs.sv",
    "rtl/top_install_fifo.sv",
    "rtl/evpn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.933,
      "target_ns": 0.933
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evpn_tb",
    "files": [
      "tb/evpn_tb_model.sv",
      "tb/evpn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=learn",
      "+test=conflict",
      "+test=backpressure",
      "+test=aging",
      "+test=resolve",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=vectors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evpn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "mac_bank",
    "resolve"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/evpn_top/config.mk",
    "sdc": [
      "constraints/evpn_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}