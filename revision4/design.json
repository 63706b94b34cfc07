{
  "top": "edm_chip",
  "files": [
    "build/release_1.7/source/rtl/edm_clock_gate.sv",
    "build/release_1.7/source/rtl/edm_clock_mux.sv",
    "build/release_1.7/source/rtl/edm_reset_mux.sv",
    "build/release_1.7/source/rtl/edm_sync.sv",
    "build/release_1.7/source/rtl/edm_pad_in.sv",
    "build/release_1.7/source/rtl/edm_pad_out.sv",
    "build/release_1.7/source/rtl/edm_pad_supply.sv",
    "build/release_1.7/source/rtl/edm_sram_meas.sv",
    "build/release_1.7/source/rtl/edm_sram_ref.sv",
    "build/release_1.7/source/rtl/edm_sram_template.sv",
    "build/release_1.7/source/rtl/edm_sram_corr.sv",
    "build/release_1.7/source/rtl/edm_sram_history.sv",
    "build/release_1.7/source/rtl/edm_clock_reset.sv",
    "build/release_1.7/source/rtl/edm_window.sv",
    "build/release_1.7/source/rtl/edm_capture.sv",
    "build/release_1.7/source/rtl/edm_accum.sv",
    "build/release_1.7/source/rtl/edm_frac_div.sv",
    "build/release_1.7/source/rtl/edm_peak.sv",
    "build/release_1.7/source/rtl/edm_corr_scale.sv",
    "build/release_1.7/source/rtl/edm_corr_stream.sv",
    "build/release_1.7/source/rtl/edm_corr_lane.sv",
    "build/release_1.7/source/rtl/edm_corr_pick.sv",
    "build/release_1.7/source/rtl/edm_corr.sv",
    "build/release_1.7/source/rtl/edm_tracker.sv",
    "build/release_1.7/source/rtl/edm_report.sv",
    "build/release_1.7/source/rtl/edm_ring.sv",
    "build/release_1.7/source/rtl/edm_regs.sv",
    "build/release_1.7/source/rtl/edm_bist.sv",
    "build/release_1.7/source/rtl/edm_core.sv",
    "build/release_1.7/source/rtl/edm_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "edm_tb",
    "files": [
      "build/release_1.7/source/tb/edm_model.sv",
      "build/release_1.7/source/tb/edm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=edges",
      "+test=phase",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_sweep +ring_period_ns=50.13",
      "+test=registers",
      "+test=triggers",
      "+test=bist",
      "+test=bist_fault +stuck_macro=u_ref_b1",
      "+test=revision4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/release_1.7/source/tb/edm_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "revision4/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
