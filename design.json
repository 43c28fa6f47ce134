{
  "top": "kpiv",
  "files": [
    "rtl/kpiv_sram_256x64.sv",
    "rtl/kpiv_sram_256x32.sv",
    "rtl/kpiv_clock_gate.sv",
    "rtl/kpiv_reset_sync.sv",
    "rtl/kpiv_sync.sv",
    "rtl/kpiv_dma_port.sv",
    "rtl/kpiv_axi_regs.sv",
    "rtl/kpiv_sequencer.sv",
    "rtl/kpiv_resampler_cell.sv",
    "rtl/kpiv_resampler_taps.sv",
    "rtl/kpiv_field_cache.sv",
    "rtl/kpiv_resampler_field.sv",
    "rtl/kpiv_resampler_channel.sv",
    "rtl/kpiv_resampler.sv",
    "rtl/kpiv_stall.sv",
    "rtl/kpiv_product.sv",
    "rtl/kpiv_corr_lane.sv",
    "rtl/kpiv_corr_array.sv",
    "rtl/kpiv_window_feed.sv",
    "rtl/kpiv_log_rom.sv",
    "rtl/kpiv_peak.sv",
    "rtl/kpiv_validator.sv",
    "rtl/kpiv_field_arbiter.sv",
    "rtl/kpiv_vector_out.sv",
    "rtl/kpiv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "axi_clk",
      "period_ns": 14.55,
      "target_ns": 14.55
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kpiv_tb",
    "files": [
      "tb/kpiv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=stalls",
      "+test=resets",
      "+test=regs",
      "+test=edges",
      "+test=dma",
      "+test=flat",
      "+test=flat_sequence",
      "+test=outlier_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kpiv_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kpiv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
