{
  "top": "vtx_chip",
  "files": [
    "build/metal/src/rtl/vtx_sync.sv",
    "build/metal/src/rtl/vtx_reset_sync.sv",
    "build/metal/src/rtl/vtx_clock_gate.sv",
    "build/metal/src/rtl/vtx_clock_mux.sv",
    "build/metal/src/rtl/vtx_clock_inv.sv",
    "build/metal/src/rtl/vtx_sram.sv",
    "build/metal/src/rtl/vtx_scan_tap.sv",
    "build/metal/src/rtl/vtx_async_fifo.sv",
    "build/metal/src/rtl/vtx_credit_sync.sv",
    "build/metal/src/rtl/vtx_crc32.sv",
    "build/metal/src/rtl/vtx_framer.sv",
    "build/metal/src/rtl/vtx_gearbox.sv",
    "build/metal/src/rtl/vtx_lane.sv",
    "build/metal/src/rtl/vtx_clock_ctl.sv",
    "build/metal/src/rtl/vtx_reset_ctl.sv",
    "build/metal/src/rtl/vtx_pix_capture.sv",
    "build/metal/src/rtl/vtx_writer.sv",
    "build/metal/src/rtl/vtx_cfg.sv",
    "build/metal/src/rtl/vtx_status.sv",
    "build/metal/src/rtl/vtx_sched_link.sv",
    "build/metal/src/rtl/vtx_sched_desc.sv",
    "build/metal/src/rtl/vtx_sched.sv",
    "build/metal/src/rtl/vtx_bank.sv",
    "build/metal/src/rtl/vtx_xbar.sv",
    "build/metal/src/rtl/vtx_link_out.sv",
    "build/metal/src/rtl/vtx_core.sv",
    "build/metal/src/rtl/vtx_chip.sv"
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
      "build/metal/src/tb/vtx_tb_pkg.sv",
      "build/metal/src/tb/vtx_pixel_source.sv",
      "build/metal/src/tb/vtx_link_receiver.sv",
      "build/metal/src/tb/vtx_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases/crosscheck_frames.hex"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=crosscheck +frames=build/metal/src/tests/cases/crosscheck_frames.hex",
      "+test=ancillary",
      "+test=config",
      "+test=short_long",
      "+test=overflow",
      "+test=link_down",
      "+test=resets_core",
      "+test=resets_lanes",
      "+test=credit_hold",
      "+test=scenarios +scenario=simultaneous_credits,credit_burst",
      "+test=link_up"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/vtx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "vtx_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vtx_chip_eco/config.mk",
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
