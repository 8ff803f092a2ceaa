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
    "rtl/vtx_sched_link.sv",
    "rtl/vtx_sched_desc.sv",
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
  "bench": {
    "top": "vtx_chip_tb",
    "files": [
      "tb/vtx_tb_pkg.sv",
      "tb/vtx_pixel_source.sv",
      "tb/vtx_link_receiver.sv",
      "tb/vtx_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crosscheck_frames.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=crosscheck",
      "+test=ancillary",
      "+test=config",
      "+test=short_long",
      "+test=overflow",
      "+test=link_down",
      "+test=resets_core",
      "+test=resets_lanes",
      "+test=credit_hold",
      "+test=scenarios +scenario=simultaneous_credits,credit_burst",
      "+test=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vtx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "vtx_lane"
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
