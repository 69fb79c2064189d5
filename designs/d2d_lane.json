{
  "top": "d2d_lane",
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
    "rtl/d2d_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2d_rx_tb",
    "files": [
      "rtl/d2d_sram_64x64.sv",
      "rtl/d2d_release.sv",
      "rtl/d2d_lane_slice.sv",
      "rtl/d2d_line_check.sv",
      "rtl/d2d_protocol.sv",
      "rtl/d2d_line_buffer.sv",
      "rtl/d2d_mesh_port.sv",
      "rtl/d2d_config.sv",
      "rtl/d2d_rx.sv",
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
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/d2d_lane/config.mk",
    "sdc": [
      "constraints/speed_16g.sdc",
      "constraints/d2d_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Jefferson Lab VXS L1 Trigger Protocol"
    ]
  }
}
