{
  "top": "fribourg_ddc",
  "files": [
    "rtl/cells/clock_gate.v",
    "rtl/cells/clock_mux.v",
    "rtl/cells/sync_2ff.v",
    "rtl/cells/reset_sync.v",
    "rtl/cells/scan_lockup.v",
    "rtl/cells/sram_256x128.v",
    "rtl/common/ring_node.v",
    "rtl/lane/lane_capture.v",
    "rtl/lane/sinc3_decimator.v",
    "rtl/lane/timing_loop.v",
    "rtl/lane/cic_decimator.v",
    "rtl/lane/dc_offset_loop.v",
    "rtl/lane/lane_sequencer.v",
    "rtl/lane/lane_frontend.v",
    "rtl/lane/sine_table.v",
    "rtl/lane/carrier_branch.v",
    "rtl/lane/lane_port.v",
    "rtl/lane/lane_registers.v",
    "rtl/lane/ddc_lane.v",
    "rtl/top/lane_receiver.v",
    "rtl/top/jitter_buffer.v",
    "rtl/top/read_scheduler.v",
    "rtl/top/read_mux.v",
    "rtl/top/bb_stream.v",
    "rtl/top/top_registers.v",
    "rtl/top/fribourg_ddc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk_0",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk_1",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk_2",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk_3",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk_4",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk_5",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk_6",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "lane_clk_7",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "core_clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "lane_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fribourg_ddc_tb",
    "files": [
      "tb/fribourg_ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=frame_align",
      "+test=lane_reset_handshake",
      "+test=outage",
      "+test=idle",
      "+test=underflow",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=test_mode",
      "+test=buffer_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top_model.py",
  "macros": [
    "fakeram_256x128",
    "ddc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fribourg_ddc/setup.tcl",
    "sdc": [
      "constraints/fribourg_ddc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
