{
  "top": "lemongrass_ddp",
  "files": [
    "rtl/ddp_pkg.sv",
    "rtl/ddp_sync.sv",
    "rtl/ddp_reset_sync.sv",
    "rtl/ddp_clock_gate.sv",
    "rtl/ddp_sram_sp64x64.sv",
    "rtl/ddp_sram_sp512x64.sv",
    "rtl/ddp_sram_tp512x32.sv",
    "rtl/ddp_intake.sv",
    "rtl/ddp_marker_compactor.sv",
    "rtl/ddp_delineator.sv",
    "rtl/ddp_digest_window.sv",
    "rtl/ddp_digest_compactor.sv",
    "rtl/ddp_rotation_buffer.sv",
    "rtl/ddp_placer.sv",
    "rtl/ddp_ring.sv",
    "rtl/lemongrass_ddp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lemongrass_ddp_tb",
    "files": [
      "model/ddp_model_pkg.sv",
      "tb/lemongrass_ddp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=checks",
      "+test=short_pdus +end_burst",
      "+test=interleave +segment_latency",
      "+test=misaligned",
      "+test=backpressure +aw_backpressure",
      "+test=collide +aligned_interleave",
      "+test=resets",
      "+test=reset_sweep",
      "+test=digests",
      "+test=corners",
      "+test=corners +short_outcomes +short_dataouts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}