{
  "top": "dcr_bank",
  "files": [
    "rtl/dcr_pkg.sv",
    "rtl/align_shift.sv",
    "rtl/axi_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/filter.sv",
    "rtl/freq_output.sv",
    "rtl/gap_multiply.sv",
    "rtl/innovation.sv",
    "rtl/intake.sv",
    "rtl/issue.sv",
    "rtl/leading_one.sv",
    "rtl/mult18.sv",
    "rtl/prediction.sv",
    "rtl/reciprocal.sv",
    "rtl/record_store.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stage_delay.sv",
    "rtl/update.sv",
    "rtl/dcr_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "axi_clk",
      "period_ns": 16.948,
      "target_ns": 16.948
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcr_bank_tb",
    "files": [
      "tb/dcr_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=inorder",
      "+test=reorder",
      "+test=restart",
      "+test=spacing",
      "+test=wraps",
      "+test=holdpool",
      "+test=losscount",
      "+test=profile",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=commands"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bank.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dcr_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mrps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}