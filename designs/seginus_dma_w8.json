{
  "top": "seginus_dma",
  "files": [
    "rtl/dma_ack_decode.v",
    "rtl/dma_cfg_cross.v",
    "rtl/dma_clock_gate.v",
    "rtl/dma_counters.v",
    "rtl/dma_ctrl.v",
    "rtl/dma_ctrl_arbiter.v",
    "rtl/dma_ctrl_range.v",
    "rtl/dma_ctrl_thermometer.v",
    "rtl/dma_egress_alternate.v",
    "rtl/dma_egress_primary.v",
    "rtl/dma_event_cross.v",
    "rtl/dma_free_map.v",
    "rtl/dma_ingress.v",
    "rtl/dma_issue.v",
    "rtl/dma_reclaim.v",
    "rtl/dma_regs.v",
    "rtl/dma_replay_buffer.v",
    "rtl/dma_replay_pick.v",
    "rtl/dma_reset_sync.v",
    "rtl/dma_secded_decode.v",
    "rtl/dma_secded_encode.v",
    "rtl/dma_sram_256x128.v",
    "rtl/dma_sram_256x64.v",
    "rtl/dma_status_cross.v",
    "rtl/dma_sync.v",
    "rtl/dma_tracker.v",
    "rtl/dma_tracker_window.v",
    "rtl/seginus_dma.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "seginus_dma_tb",
    "files": [
      "tb/dma_ref_model.sv",
      "tb/seginus_dma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=failover,failover_all +seed=3,21",
      "+test=ack_race,duplicate_confirm,coalesced_confirm +seed=4,13,14",
      "+test=watermark_wrap,flush_boundary +seed=5,18",
      "+test=return_relink +seed=6",
      "+test=dense_reclaim,bank_collision +seed=7,16",
      "+test=failover_load,ecc_inject,ecc_count +seed=8,19,20",
      "+test=registers,irq_merge,status_busy +seed=9,17,23",
      "+test=reset_core,generation +seed=10,15 +verilator+rand+reset+2",
      "+test=reset_fabric,reset_transfer +seed=11,22 +verilator+rand+reset+2",
      "+test=reset_both +seed=12 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "DMA_WINDOWS=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dma_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/seginus_dma.func.sdc",
      "constraints/seginus_dma.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "DMA_WINDOWS=8"
  ]
}
