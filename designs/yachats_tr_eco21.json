{
  "top": "yachats_tr",
  "files": [
    "build/eco21/src/rtl/channel_pkg.sv",
    "build/eco21/src/rtl/clock_gate.sv",
    "build/eco21/src/rtl/spare_cells.sv",
    "build/eco21/src/rtl/clock_mux.sv",
    "build/eco21/src/rtl/sync_2ff.sv",
    "build/eco21/src/rtl/reset_sync.sv",
    "build/eco21/src/rtl/gain_stage.sv",
    "build/eco21/src/rtl/interpolator.sv",
    "build/eco21/src/rtl/sova_detector.sv",
    "build/eco21/src/rtl/timing_loop.sv",
    "build/eco21/src/rtl/channel_registers.sv",
    "build/eco21/src/rtl/track_channel.sv",
    "build/eco21/src/rtl/sram_256x64.sv",
    "build/eco21/src/rtl/buffer_writer.sv",
    "build/eco21/src/rtl/prior_fifo.sv",
    "build/eco21/src/rtl/retiming_registers.sv",
    "build/eco21/src/rtl/retiming_engine.sv",
    "build/eco21/src/rtl/retiming_unit.sv",
    "build/eco21/src/rtl/dclk_handoff.sv",
    "build/eco21/src/rtl/ring_node.sv",
    "build/eco21/src/rtl/register_bridge.sv",
    "build/eco21/src/rtl/yachats_tr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "dclk",
      "period_ns": 14.284,
      "target_ns": 14.284
    },
    {
      "port": "rclk",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "tclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "drst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yachats_tr_tb",
    "files": [
      "build/eco21/src/tb/yachats_tr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco21/src/tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload +cases=build/eco21/src/tests/cases",
      "+test=segments +cases=build/eco21/src/tests/cases",
      "+test=reset_sclk +cases=build/eco21/src/tests/cases",
      "+test=reset_dclk +cases=build/eco21/src/tests/cases",
      "+test=reset_ring +cases=build/eco21/src/tests/cases",
      "+test=speed_fast +cases=build/eco21/src/tests/cases",
      "+test=speed_slow +cases=build/eco21/src/tests/cases",
      "+test=retime +cases=build/eco21/src/tests/cases",
      "+test=early_end +cases=build/eco21/src/tests/cases",
      "+test=registers +cases=build/eco21/src/tests/cases",
      "+test=erasures +cases=build/eco21/src/tests/cases",
      "+test=retime_dropouts +cases=build/eco21/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco21/src/model/channel.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "track_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/yachats_tr/config.mk",
    "sdc": [
      "constraints/yachats_tr/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
