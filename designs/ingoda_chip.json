{
  "top": "ingoda_chip",
  "files": [
    "rtl/ingoda_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_forward.sv",
    "rtl/scan_out_mux.sv",
    "rtl/event_crossing.sv",
    "rtl/clock_reset.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_ctrl.sv",
    "rtl/sram_attr.sv",
    "rtl/sram_fifo.sv",
    "rtl/fifo_read_port.sv",
    "rtl/in_link.sv",
    "rtl/span_fifo.sv",
    "rtl/decoder.sv",
    "rtl/edge_engine.sv",
    "rtl/run_builder.sv",
    "rtl/group_table.sv",
    "rtl/lane_snapshot.sv",
    "rtl/lane_reader.sv",
    "rtl/lane_blend.sv",
    "rtl/ingoda_lane.sv",
    "rtl/formatter.sv",
    "rtl/out_fifo.sv",
    "rtl/out_link.sv",
    "rtl/spi_slave.sv",
    "rtl/regs.sv",
    "rtl/ingoda_core.sv",
    "rtl/ingoda_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "out_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
      "model/ingoda_model_pkg.sv",
      "tb/link_host.sv",
      "tb/print_engine.sv",
      "tb/spi_master.sv",
      "tb/ingoda_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=grouped",
      "+test=latency",
      "+test=bist",
      "+test=bist_fail +sram_fault=u_span_fifo.u_ram.u_ram_1",
      "+test=errors",
      "+test=limits",
      "+test=band",
      "+test=resets",
      "+test=soft_resets",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ingoda_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ingoda_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ingoda_chip/config.mk",
    "sdc": [
      "constraints/ingoda_chip/flow.sdc"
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
