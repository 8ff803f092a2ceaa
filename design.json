{
  "top": "vtx_chip",
  "files": [
    "rtl/vtx_sync.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_clock_mux.sv",
    "rtl/vtx_clock_inv.sv",
    "rtl/vtx_sram.sv",
    "rtl/vtx_scan_tap.sv",
    "rtl/vtx_async_fifo.sv",
    "rtl/vtx_credit_sync.sv",
    "rtl/vtx_crc32.sv",
    "rtl/vtx_framer.sv",
    "rtl/vtx_gearbox.sv",
    "rtl/vtx_lane.sv",
    "rtl/vtx_clock_ctl.sv",
    "rtl/vtx_reset_ctl.sv",
    "rtl/vtx_pix_capture.sv",
    "rtl/vtx_writer.sv",
    "rtl/vtx_cfg.sv",
    "rtl/vtx_status.sv",
    "rtl/vtx_sched.sv",
    "rtl/vtx_bank.sv",
    "rtl/vtx_xbar.sv",
    "rtl/vtx_link_out.sv",
    "rtl/vtx_core.sv",
    "rtl/vtx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_pix",
      "period_ns": 15.384,
      "target_ns": 15.384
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
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vtx_chip/config.mk",
    "sdc": [
      "constraints/vtx_chip_func.sdc"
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
