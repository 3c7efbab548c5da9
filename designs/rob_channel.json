{
  "top": "rob_channel",
  "files": [
    "rtl/rob_sync.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_clock_mux.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_cdc_fifo.sv",
    "rtl/rob_config_node.sv",
    "rtl/rob_channel_ingress.sv",
    "rtl/rob_channel_scheduler.sv",
    "rtl/rob_atomic_unit.sv",
    "rtl/rob_channel_return.sv",
    "rtl/rob_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_port",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_mc",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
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
    "port": "rst_port_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_top_tb",
    "files": [
      "rtl/rob_request_ingress.sv",
      "rtl/rob_tag_pool.sv",
      "rtl/rob_tag_state.sv",
      "rtl/rob_tracker.sv",
      "rtl/rob_dispatch.sv",
      "rtl/rob_stream_order.sv",
      "rtl/rob_return_crossbar.sv",
      "rtl/rob_completion.sv",
      "rtl/rob_bank.sv",
      "rtl/rob_tag_table.sv",
      "rtl/rob_top.sv",
      "rtl/models/fakeram7_64x256.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "tb/rob_ref_model.sv",
      "tb/rob_mc_model.sv",
      "tb/rob_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazards +seed=2",
      "+test=atomics +seed=3",
      "+test=order +seed=4",
      "+test=backpressure +seed=5",
      "+test=ring +seed=6",
      "+test=reset_port +seed=7",
      "+test=reset_channel +seed=8",
      "+test=reset_min +seed=9",
      "+test=parity +seed=10",
      "+test=protocol +seed=11",
      "+test=read_starve +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_channel/config.mk",
    "sdc": [
      "constraints/rob_channel.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
