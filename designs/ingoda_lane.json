{
  "top": "ingoda_lane",
  "files": [
    "rtl/ingoda_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bist_collar.sv",
    "rtl/sram_attr.sv",
    "rtl/lane_snapshot.sv",
    "rtl/lane_reader.sv",
    "rtl/lane_blend.sv",
    "rtl/ingoda_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/ingoda_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ingoda_lane/config.mk",
    "sdc": [
      "constraints/ingoda_lane/flow.sdc"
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
