{
  "top": "capuchin_mmu",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_way_ram.sv",
    "rtl/mmu_lru_ram.sv",
    "rtl/mmu_erat.sv",
    "rtl/mmu_slb.sv",
    "rtl/mmu_lookup_port.sv",
    "rtl/mmu_miss_ctrl.sv",
    "rtl/mmu_xbar.sv",
    "rtl/mmu_bank.sv",
    "rtl/mmu_maint.sv",
    "rtl/mmu_walker_if.sv",
    "rtl/mmu_axi_regs.sv",
    "rtl/capuchin_mmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "capuchin_mmu_tb",
    "files": [
      "tb/capuchin_mmu_tb_pkg.sv",
      "tb/capuchin_mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=maintenance",
      "+test=resets",
      "+test=parity",
      "+test=axi",
      "+test=races",
      "+test=walk_ids",
      "+test=replacement",
      "+test=structures",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/capuchin_mmu_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Enabling Virtual Memory Research on RISC-V with a Configurable TLB Hierarchy for the Rocket Chip Generator (CARRV 2020), slides 6, 7 and 10"
    ]
  }
}
