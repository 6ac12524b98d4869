{
  "top": "douro_iommu",
  "files": [
    "rtl/sram_256x128.v",
    "rtl/sram_64x256.v",
    "rtl/sram_128x64.v",
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/cfg_port.v",
    "rtl/cfg_regs.v",
    "rtl/ctx_cache.v",
    "rtl/iotlb.v",
    "rtl/lookup_pipe.v",
    "rtl/walk_cache.v",
    "rtl/walker.v",
    "rtl/fabric_port.v",
    "rtl/prq.v",
    "rtl/inv_seq.v",
    "rtl/wr_order.v",
    "rtl/douro_iommu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "douro_iommu_tb",
    "files": [
      "tb/douro_iommu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=invalidation",
      "+test=page_requests",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=fabric_errors",
      "+test=random_ready",
      "+test=design_review",
      "+test=model_cases",
      "+test=review_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/iommu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/douro_iommu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Intel 5520 Chipset: An I/O Hub Chipset for Server, Workstation, and High End Desktop (Hot Chips 2009)"
    ]
  }
}
