{
  "top": "madtom_pts",
  "files": [
    "rtl/pts_pkg.sv",
    "rtl/pts_sync.sv",
    "rtl/pts_reset_sync.sv",
    "rtl/pts_clock_gate.sv",
    "rtl/pts_handshake.sv",
    "rtl/pts_ring_node.sv",
    "rtl/pts_slice.sv",
    "rtl/pts_slice_age.sv",
    "rtl/pts_slice_compare.sv",
    "rtl/pts_slice_counters.sv",
    "rtl/pts_slice_issue.sv",
    "rtl/pts_slice_output.sv",
    "rtl/pts_slice_queue.sv",
    "rtl/pts_slice_registers.sv",
    "rtl/pts_slice_table.sv",
    "rtl/pts_sram_entry.sv",
    "rtl/pts_sram_out.sv",
    "rtl/pts_sram_tm.sv",
    "rtl/pts_crc32c.sv",
    "rtl/pts_hub.sv",
    "rtl/pts_hub_arbiter.sv",
    "rtl/pts_hub_counter.sv",
    "rtl/pts_hub_hash.sv",
    "rtl/pts_hub_intake.sv",
    "rtl/pts_port_stage.sv",
    "rtl/pts_hub_launch.sv",
    "rtl/pts_hub_output.sv",
    "rtl/pts_hub_registers.sv",
    "rtl/madtom_pts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "madtom_pts_tb",
    "files": [
      "tb/madtom_pts_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +tm_lag=300 +egress_lag=200",
      "+test=latency",
      "+test=multicast",
      "+test=eviction",
      "+test=sweep",
      "+test=ordering",
      "+test=isolated",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=counters",
      "+test=backpressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pts_model.py",
  "macros": [
    "pts_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "sdc/madtom_pts_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
