{
  "top": "dof_tile",
  "files": [
    "rtl/dof_pkg.sv",
    "rtl/dof_clock_gate.sv",
    "rtl/dof_tile.sv",
    "rtl/dof_tile_channel.sv",
    "rtl/dof_tile_tap.sv",
    "rtl/dof_booth_encoder.sv",
    "rtl/dof_booth_partial_product.sv",
    "rtl/dof_csa_sum.sv",
    "rtl/dof_csa_counter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dof_tile_tb",
    "files": [
      "model/dof_model.sv",
      "tb/dof_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 1,
    "plusargs": [
      "+seed=1 +period_ns=6.734",
      "+seed=2 +period_ns=6.734"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dof_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
