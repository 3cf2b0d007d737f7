{
  "top": "sylhet_dof",
  "files": [
    "rtl/dof_pkg.sv",
    "rtl/dof_apb.sv",
    "rtl/dof_booth_encoder.sv",
    "rtl/dof_booth_partial_product.sv",
    "rtl/dof_center.sv",
    "rtl/dof_clock_gate.sv",
    "rtl/dof_csa_counter.sv",
    "rtl/dof_csa_sum.sv",
    "rtl/dof_divide.sv",
    "rtl/dof_ingest.sv",
    "rtl/dof_line_store.sv",
    "rtl/dof_mbist.sv",
    "rtl/dof_mbist_apb.sv",
    "rtl/dof_mbist_channel.sv",
    "rtl/dof_mbist_pattern.sv",
    "rtl/dof_output.sv",
    "rtl/dof_prepass.sv",
    "rtl/dof_reduce.sv",
    "rtl/dof_reset_sync.sv",
    "rtl/dof_settings_rx.sv",
    "rtl/dof_sram.sv",
    "rtl/dof_status_tx.sv",
    "rtl/dof_sync.sv",
    "rtl/dof_tile.sv",
    "rtl/dof_tile_channel.sv",
    "rtl/dof_tile_tap.sv",
    "rtl/dof_window.sv",
    "rtl/sylhet_dof.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "sylhet_dof_tb",
    "files": [
      "model/dof_model.sv",
      "tb/dof_stimulus.sv",
      "tb/sylhet_dof_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload +period_ns=6.734",
      "+test=gaps +seed=1 +period_ns=6.734",
      "+test=bypass +period_ns=6.734",
      "+test=settings +seed=2 +period_ns=6.734",
      "+test=reset_core +seed=3 +period_ns=6.734",
      "+test=reset_apb +seed=4 +period_ns=6.734",
      "+test=reset_min +seed=5 +period_ns=6.734",
      "+test=malformed +seed=6 +period_ns=6.734",
      "+test=apb +period_ns=6.734",
      "+test=extremes +seed=7 +period_ns=6.734",
      "+test=handover +seed=8 +period_ns=6.734",
      "+test=reset_apb_handover +seed=9 +period_ns=6.734"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dof_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "dof_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
