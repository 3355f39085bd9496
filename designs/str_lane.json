{
  "top": "str_lane",
  "files": [
    "rtl/str_sync.sv",
    "rtl/str_reset_sync.sv",
    "rtl/str_clock_gate.sv",
    "rtl/str_clock_mux.sv",
    "rtl/str_product_sum.sv",
    "rtl/str_complex_multiply.sv",
    "rtl/str_sine_table.sv",
    "rtl/str_sine_cosine.sv",
    "rtl/str_bin_multiply.sv",
    "rtl/str_burst_reader.sv",
    "rtl/str_coef_table.sv",
    "rtl/str_gardner.sv",
    "rtl/str_butterfly.sv",
    "rtl/str_eighth_multiply.sv",
    "rtl/str_twiddle.sv",
    "rtl/str_butterfly_stage.sv",
    "rtl/str_delay_line.sv",
    "rtl/str_transform.sv",
    "rtl/str_datapath.sv",
    "rtl/str_elastic_buffer.sv",
    "rtl/str_lane_regs.sv",
    "rtl/str_crc12.sv",
    "rtl/str_descrambler.sv",
    "rtl/str_lane_rx.sv",
    "rtl/str_overlap_ctrl.sv",
    "rtl/str_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "diopside_str_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/str_ram_128x64.sv",
      "rtl/str_ram_64x64.sv",
      "rtl/str_align.sv",
      "rtl/str_axi_slave.sv",
      "rtl/str_cfg_bridge.sv",
      "rtl/str_clock_divider.sv",
      "rtl/str_lane_stage.sv",
      "rtl/str_register_file.sv",
      "rtl/diopside_str.sv",
      "tb/str_tb_pkg.sv",
      "tb/str_tb_axi_master.sv",
      "tb/str_tb_lane_driver.sv",
      "tb/str_tb_carrier_checker.sv",
      "tb/diopside_str_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=timing",
      "+test=align",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_axi",
      "+test=link_errors",
      "+test=buffer",
      "+test=axi",
      "+test=release_sysref",
      "+test=release_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/str_lane_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_carrier_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
