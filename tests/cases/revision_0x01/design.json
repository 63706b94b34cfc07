{
  "top": "edm_chip",
  "files": [
    "rtl/edm_clock_gate.sv",
    "rtl/edm_clock_mux.sv",
    "rtl/edm_reset_mux.sv",
    "rtl/edm_sync.sv",
    "rtl/edm_pad_in.sv",
    "rtl/edm_pad_out.sv",
    "rtl/edm_pad_supply.sv",
    "rtl/edm_sram_meas.sv",
    "rtl/edm_sram_ref.sv",
    "rtl/edm_sram_template.sv",
    "rtl/edm_sram_corr.sv",
    "rtl/edm_sram_history.sv",
    "rtl/edm_clock_reset.sv",
    "rtl/edm_window.sv",
    "rtl/edm_capture.sv",
    "rtl/edm_accum.sv",
    "rtl/edm_frac_div.sv",
    "rtl/edm_peak.sv",
    "rtl/edm_corr_scale.sv",
    "rtl/edm_corr_stream.sv",
    "rtl/edm_corr_lane.sv",
    "rtl/edm_corr_pick.sv",
    "rtl/edm_corr.sv",
    "rtl/edm_tracker.sv",
    "rtl/edm_report.sv",
    "rtl/edm_ring.sv",
    "rtl/edm_regs.sv",
    "rtl/edm_bist.sv",
    "rtl/edm_core.sv",
    "rtl/edm_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 10,
      "target_ns": 10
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
      "build/release_1.2/source/tb/edm_model.sv",
      "build/release_1.2/source/tb/edm_tb.sv"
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
      "+test=bist_fault +stuck_macro=u_ref_b1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/release_1.2/source/tb/edm_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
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
