{
  "top": "mbrc",
  "files": [
    "rtl/mbrc_sync.sv",
    "rtl/mbrc_reset_sync.sv",
    "rtl/mbrc_clock_gate.sv",
    "rtl/mbrc_rf_32x46.sv",
    "rtl/mbrc_sram_128x64.sv",
    "rtl/mbrc_sram_64x256.sv",
    "rtl/mbrc_mult.sv",
    "rtl/mbrc_lane_rx.sv",
    "rtl/mbrc_elastic_buffer.sv",
    "rtl/mbrc_deskew.sv",
    "rtl/mbrc_delay_line.sv",
    "rtl/mbrc_fd_filter.sv",
    "rtl/mbrc_image_cancel.sv",
    "rtl/mbrc_pipe.sv",
    "rtl/mbrc_trigger.sv",
    "rtl/mbrc_output.sv",
    "rtl/mbrc_axi_regs.sv",
    "rtl/mbrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbrc_tb",
    "files": [
      "model/mbrc_model.sv",
      "tb/mbrc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=phase",
      "+test=trigger",
      "+test=core_reset",
      "+test=port_resets",
      "+test=lane_stops",
      "+test=delay",
      "+test=deskew",
      "+test=saturation",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbrc_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mbrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
