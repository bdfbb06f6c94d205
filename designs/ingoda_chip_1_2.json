{
  "top": "ingoda_chip",
  "files": [
    "build/eco_1.2/src/rtl/ingoda_pkg.sv",
    "build/eco_1.2/src/rtl/sync_bit.sv",
    "build/eco_1.2/src/rtl/reset_sync.sv",
    "build/eco_1.2/src/rtl/clock_gate.sv",
    "build/eco_1.2/src/rtl/clock_mux.sv",
    "build/eco_1.2/src/rtl/clock_forward.sv",
    "build/eco_1.2/src/rtl/scan_out_mux.sv",
    "build/eco_1.2/src/rtl/event_crossing.sv",
    "build/eco_1.2/src/rtl/clock_reset.sv",
    "build/eco_1.2/src/rtl/bist_collar.sv",
    "build/eco_1.2/src/rtl/bist_ctrl.sv",
    "build/eco_1.2/src/rtl/sram_attr.sv",
    "build/eco_1.2/src/rtl/sram_fifo.sv",
    "build/eco_1.2/src/rtl/fifo_read_port.sv",
    "build/eco_1.2/src/rtl/in_link.sv",
    "build/eco_1.2/src/rtl/span_fifo.sv",
    "build/eco_1.2/src/rtl/decoder.sv",
    "build/eco_1.2/src/rtl/edge_engine.sv",
    "build/eco_1.2/src/rtl/run_builder.sv",
    "build/eco_1.2/src/rtl/group_table.sv",
    "build/eco_1.2/src/rtl/lane_snapshot.sv",
    "build/eco_1.2/src/rtl/lane_reader.sv",
    "build/eco_1.2/src/rtl/lane_blend.sv",
    "build/eco_1.2/src/rtl/ingoda_lane.sv",
    "build/eco_1.2/src/rtl/formatter.sv",
    "build/eco_1.2/src/rtl/out_fifo.sv",
    "build/eco_1.2/src/rtl/out_link.sv",
    "build/eco_1.2/src/rtl/spi_slave.sv",
    "build/eco_1.2/src/rtl/regs.sv",
    "build/eco_1.2/src/rtl/ingoda_core.sv",
    "build/eco_1.2/src/rtl/ingoda_chip.sv"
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
      "build/eco_1.2/src/model/ingoda_model_pkg.sv",
      "build/eco_1.2/src/tb/link_host.sv",
      "build/eco_1.2/src/tb/print_engine.sv",
      "build/eco_1.2/src/tb/spi_master.sv",
      "build/eco_1.2/src/tb/ingoda_tb.sv"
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
  "model": "build/eco_1.2/src/model/ingoda_model_pkg.sv",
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
