{
  "top": "dcr_bank",
  "files": [
    "rtl/dcr_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/mult18.sv",
    "rtl/reciprocal.sv",
    "rtl/innovation.sv",
    "rtl/prediction.sv",
    "rtl/update.sv",
    "rtl/filter.sv",
    "rtl/intake.sv",
    "rtl/issue.sv",
    "rtl/axi_regs.sv",
    "rtl/freq_output.sv",
    "rtl/dcr_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "axi_clk", "period_ns": 16.948, "target_ns": 16.948}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dcr_bank_tb",
    "files": ["tb/dcr_bank_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bank.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dcr_bank_func.sdc"]},
  "goal": {"figure": "bench_throughput_mrps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
