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
  "bench": {
    "top": "ingoda_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_forward.sv",
      "rtl/scan_out_mux.sv",
      "rtl/event_crossing.sv",
      "rtl/clock_reset.sv",
      "rtl/bist_ctrl.sv",
      "rtl/sram_fifo.sv",
      "rtl/fifo_read_port.sv",
      "rtl/in_link.sv",
      "rtl/span_fifo.sv",
      "rtl/decoder.sv",
      "rtl/edge_engine.sv",
      "rtl/run_builder.sv",
      "rtl/group_table.sv",
      "rtl/formatter.sv",
      "rtl/out_fifo.sv",
      "rtl/out_link.sv",
      "rtl/spi_slave.sv",
      "rtl/regs.sv",
      "rtl/ingoda_core.sv",
      "rtl/ingoda_chip.sv",
      "model/ingoda_model_pkg.sv",
      "tb/link_host.sv",
      "tb/print_engine.sv",
      "tb/spi_master.sv",
      "tb/ingoda_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_core.u_lane[0]",
    "plusargs": [
      "+test=workload",
      "+test=grouped",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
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
