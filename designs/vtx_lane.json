{
  "top": "vtx_lane",
  "files": [
    "rtl/vtx_sync.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_async_fifo.sv",
    "rtl/vtx_credit_sync.sv",
    "rtl/vtx_crc32.sv",
    "rtl/vtx_framer.sv",
    "rtl/vtx_gearbox.sv",
    "rtl/vtx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/vtx_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vtx_lane/config.mk",
    "sdc": [
      "constraints/vtx_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_two_link_fps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
