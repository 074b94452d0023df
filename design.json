{
  "top": "knitting_smmu",
  "files": [
    "rtl/smmu_pkg.sv",
    "rtl/smmu_sram_256x128.sv",
    "rtl/smmu_sram_64x256.sv",
    "rtl/smmu_sram_32x46.sv",
    "rtl/smmu_sram_128x64.sv",
    "rtl/smmu_clock_gate.sv",
    "rtl/smmu_sync.sv",
    "rtl/smmu_reset_sync.sv",
    "rtl/smmu_stream_map.sv",
    "rtl/smmu_apb.sv",
    "rtl/smmu_regs.sv",
    "rtl/smmu_walk_cache.sv",
    "rtl/smmu_walk_master.sv",
    "rtl/smmu_walker.sv",
    "rtl/smmu_context_table.sv",
    "rtl/smmu_tlb.sv",
    "rtl/smmu_stall_queue.sv",
    "rtl/smmu_lookup.sv",
    "rtl/smmu_slave_port.sv",
    "rtl/smmu_issue_queue.sv",
    "rtl/smmu_master_port.sv",
    "rtl/knitting_smmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "aclk",
      "period_ns": 1.156,
      "target_ns": 1.156
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "aresetn",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "knitting_smmu_tb",
    "files": [
      "tb/smmu_ref_model.sv",
      "tb/knitting_smmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=faults",
      "+test=order",
      "+test=unmatched",
      "+test=invalidate",
      "+test=ptw_error",
      "+test=registers",
      "+test=areset",
      "+test=preset",
      "+test=random +seed=1",
      "+test=bounds"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "tb/smmu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
