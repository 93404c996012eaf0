{
  "top": "blondin_sr",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_2048x39.v",
    "rtl/sram_64x256.v",
    "rtl/apb_bridge.v",
    "rtl/regs.v",
    "rtl/raster_ctrl.v",
    "rtl/row_store.v",
    "rtl/window_gen.v",
    "rtl/bicubic.v",
    "rtl/csa_multiplier.v",
    "rtl/carry_save_tree.v",
    "rtl/mac_lane.v",
    "rtl/mac_array.v",
    "rtl/requant.v",
    "rtl/feature_store.v",
    "rtl/weight_store.v",
    "rtl/output_store.v",
    "rtl/output_crc.v",
    "rtl/blondin_sr.v"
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
      "tb/sr_model.sv",
      "tb/blondin_sr_tb.sv"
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
      "+test=lost_source,late_lines",
      "+test=short_rows",
      "+test=small_frames",
      "+test=shallow_shift",
      "+test=regs,reset_read"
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
