{
  "top": "track_channel",
  "files": [
    "build/eco21/src/rtl/channel_pkg.sv",
    "build/eco21/src/rtl/clock_gate.sv",
    "build/eco21/src/rtl/spare_cells.sv",
    "build/eco21/src/rtl/gain_stage.sv",
    "build/eco21/src/rtl/interpolator.sv",
    "build/eco21/src/rtl/sova_detector.sv",
    "build/eco21/src/rtl/timing_loop.sv",
    "build/eco21/src/rtl/channel_registers.sv",
    "build/eco21/src/rtl/track_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "yachats_tr_tb",
    "files": [
      "build/eco21/src/rtl/clock_mux.sv",
      "build/eco21/src/rtl/sync_2ff.sv",
      "build/eco21/src/rtl/reset_sync.sv",
      "build/eco21/src/rtl/sram_256x64.sv",
      "build/eco21/src/rtl/buffer_writer.sv",
      "build/eco21/src/rtl/prior_fifo.sv",
      "build/eco21/src/rtl/retiming_registers.sv",
      "build/eco21/src/rtl/retiming_engine.sv",
      "build/eco21/src/rtl/retiming_unit.sv",
      "build/eco21/src/rtl/dclk_handoff.sv",
      "build/eco21/src/rtl/ring_node.sv",
      "build/eco21/src/rtl/register_bridge.sv",
      "build/eco21/src/rtl/yachats_tr.sv",
      "build/eco21/src/tb/yachats_tr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco21/src/tests/cases"
    ],
    "instance": "dut.u_track0",
    "plusargs": [
      "+test=workload +cases=build/eco21/src/tests/cases",
      "+test=erasures +cases=build/eco21/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco21/src/model/channel.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/track_channel/config.mk",
    "sdc": [
      "constraints/track_channel/func.sdc"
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
