{
  "top": "ulrx10",
  "files": [
    "rtl/ulrx_sync.sv",
    "rtl/ulrx_clock_mux.sv",
    "rtl/ulrx_clock_gate.sv",
    "rtl/ulrx_sram_elastic.sv",
    "rtl/ulrx_sram_head.sv",
    "rtl/ulrx_sram_ring.sv",
    "rtl/ulrx_sram_tail.sv",
    "rtl/ulrx_sram_taps.sv",
    "rtl/ulrx_cancel_lane.sv",
    "rtl/ulrx_canceller.sv",
    "rtl/ulrx_complex_multiply.sv",
    "rtl/ulrx_cordic.sv",
    "rtl/ulrx_derotator.sv",
    "rtl/ulrx_deskew.sv",
    "rtl/ulrx_head_hold.sv",
    "rtl/ulrx_lane_ingress.sv",
    "rtl/ulrx_output.sv",
    "rtl/ulrx_regs.sv",
    "rtl/ulrx_return_rx.sv",
    "rtl/ulrx_sample_ring.sv",
    "rtl/ulrx_stream_reader.sv",
    "rtl/ulrx10.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_rclk0",
      "period_ns": 8.136,
      "target_ns": 8.136
    },
    {
      "port": "lane_rclk1",
      "period_ns": 8.136,
      "target_ns": 8.136
    },
    {
      "port": "lane_rclk2",
      "period_ns": 8.136,
      "target_ns": 8.136
    },
    {
      "port": "lane_rclk3",
      "period_ns": 8.136,
      "target_ns": 8.136
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulrx_tb",
    "files": [
      "tb/ulrx_tb.sv"
    ],
    "inc": [],
    "defines": [
      "ULRX_STREAMS=10",
      "ULRX10"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=link",
      "+test=worstorder",
      "+test=tapsbehind",
      "+test=firstbeats",
      "+test=clockstop",
      "+test=lanereset",
      "+test=corereset",
      "+test=antennaloss",
      "+test=rejoin",
      "+test=laneerror",
      "+test=underflow +buffer_drop_word=80018001"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulrx_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ulrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
