{
  "top": "blondin_sr",
  "files": [
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/sram_2048x39.v",
    "build/eco/src/rtl/sram_64x256.v",
    "build/eco/src/rtl/apb_bridge.v",
    "build/eco/src/rtl/regs.v",
    "build/eco/src/rtl/raster_ctrl.v",
    "build/eco/src/rtl/row_store.v",
    "build/eco/src/rtl/window_gen.v",
    "build/eco/src/rtl/bicubic.v",
    "build/eco/src/rtl/csa_multiplier.v",
    "build/eco/src/rtl/carry_save_tree.v",
    "build/eco/src/rtl/mac_lane.v",
    "build/eco/src/rtl/mac_array.v",
    "build/eco/src/rtl/requant.v",
    "build/eco/src/rtl/feature_store.v",
    "build/eco/src/rtl/weight_store.v",
    "build/eco/src/rtl/output_store.v",
    "build/eco/src/rtl/output_crc.v",
    "build/eco/src/rtl/blondin_sr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blondin_sr_tb",
    "files": [
      "build/eco/src/tb/sr_model.sv",
      "build/eco/src/tb/blondin_sr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden_noise.hex",
      "tests/cases/golden_extreme.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bicubic",
      "+test=idle,weights_idle",
      "+test=weights_stream",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=stream_errors",
      "+test=lost_source",
      "+test=short_rows",
      "+test=small_frames",
      "+test=shallow_shift",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blondin_sr_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
