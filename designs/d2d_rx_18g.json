{
  "top": "d2d_rx",
  "files": [
    "rtl/d2d_pkg.sv",
    "rtl/d2d_clock_gate.sv",
    "rtl/d2d_clock_mux.sv",
    "rtl/d2d_sync.sv",
    "rtl/d2d_pulse_sync.sv",
    "rtl/d2d_event_sync.sv",
    "rtl/d2d_reset_sync.sv",
    "rtl/d2d_lane_rx.sv",
    "rtl/d2d_lane_fifo.sv",
    "rtl/d2d_lane_deskew.sv",
    "rtl/d2d_lane_status.sv",
    "rtl/d2d_lane.sv",
    "rtl/d2d_sram_64x64.sv",
    "rtl/d2d_release.sv",
    "rtl/d2d_lane_slice.sv",
    "rtl/d2d_line_check.sv",
    "rtl/d2d_protocol.sv",
    "rtl/d2d_line_buffer.sv",
    "rtl/d2d_mesh_port.sv",
    "rtl/d2d_config.sv",
    "rtl/d2d_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rclk0",
      "period_ns": 0.8885,
      "target_ns": 0.8885
    },
    {
      "port": "rclk1",
      "period_ns": 0.8885,
      "target_ns": 0.8885
    },
    {
      "port": "rclk2",
      "period_ns": 0.8885,
      "target_ns": 0.8885
    },
    {
      "port": "rclk3",
      "period_ns": 0.8885,
      "target_ns": 0.8885
    },
    {
      "port": "rclk4",
      "period_ns": 0.8885,
      "target_ns": 0.8885
    },
    {
      "port": "rclk5",
      "period_ns": 0.8885,
      "target_ns": 0.8885
    },
    {
      "port": "rclk6",
      "period_ns": 0.8885,
      "target_ns": 0.8885
    },
    {
      "port": "rclk7",
      "period_ns": 0.8885,
      "target_ns": 0.8885
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2d_rx_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/d2d_rx_tb_pkg.sv",
      "tb/d2d_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/line_crc.hex",
      "tests/cases/lane_words.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=skew_limit",
      "+test=corrupt",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=lock",
      "+test=credit",
      "+test=config",
      "+test=stall_dup",
      "+test=status",
      "+test=align"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/d2d_model.py",
  "macros": [
    "fakeregfile_64x64",
    "d2d_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/d2d_rx/config.mk",
    "sdc": [
      "constraints/speed_18g.sdc",
      "constraints/d2d_rx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Jefferson Lab VXS L1 Trigger Protocol"
    ]
  }
}
