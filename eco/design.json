{
  "top": "kpiv",
  "files": [
    "build/eco/src/rtl/kpiv_sram_256x64.sv",
    "build/eco/src/rtl/kpiv_sram_256x32.sv",
    "build/eco/src/rtl/kpiv_clock_gate.sv",
    "build/eco/src/rtl/kpiv_reset_sync.sv",
    "build/eco/src/rtl/kpiv_sync.sv",
    "build/eco/src/rtl/kpiv_dma_port.sv",
    "build/eco/src/rtl/kpiv_axi_regs.sv",
    "build/eco/src/rtl/kpiv_sequencer.sv",
    "build/eco/src/rtl/kpiv_resampler_cell.sv",
    "build/eco/src/rtl/kpiv_resampler_taps.sv",
    "build/eco/src/rtl/kpiv_field_cache.sv",
    "build/eco/src/rtl/kpiv_resampler_field.sv",
    "build/eco/src/rtl/kpiv_resampler_channel.sv",
    "build/eco/src/rtl/kpiv_resampler.sv",
    "build/eco/src/rtl/kpiv_stall.sv",
    "build/eco/src/rtl/kpiv_corr_lane.sv",
    "build/eco/src/rtl/kpiv_corr_array.sv",
    "build/eco/src/rtl/kpiv_window_feed.sv",
    "build/eco/src/rtl/kpiv_log_rom.sv",
    "build/eco/src/rtl/kpiv_peak.sv",
    "build/eco/src/rtl/kpiv_validator.sv",
    "build/eco/src/rtl/kpiv_field_arbiter.sv",
    "build/eco/src/rtl/kpiv_vector_out.sv",
    "build/eco/src/rtl/kpiv.sv"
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
      "build/eco/src/tb/kpiv_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/cases"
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
      "+test=flat_sequence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/kpiv_model.py",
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
