{
  "top": "ddc_lane",
  "files": [
    "rtl/cells/clock_gate.v",
    "rtl/cells/clock_mux.v",
    "rtl/cells/sync_2ff.v",
    "rtl/cells/reset_sync.v",
    "rtl/cells/scan_lockup.v",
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
    "rtl/lane/ddc_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lane_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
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
    "port": "lane_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddc_lane_tb",
    "files": [
      "tb/ddc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=phase_steps",
      "+test=drift",
      "+test=fullscale",
      "+test=saturation",
      "+test=lane_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=handshake",
      "+test=apply_during_reset",
      "+test=apply_close"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lane_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddc_lane/setup.tcl",
    "sdc": [
      "constraints/ddc_lane.func.sdc"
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
