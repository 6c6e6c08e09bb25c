{
  "top": "ce_top",
  "files": [
    "rtl/ce_pkg.sv",
    "rtl/bcast.sv",
    "rtl/ce_part.sv",
    "rtl/ce_top.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/est_lane.sv",
    "rtl/grid_buffer.sv",
    "rtl/in_parser.sv",
    "rtl/kalman_array.sv",
    "rtl/kalman_constants.sv",
    "rtl/kalman_engine.sv",
    "rtl/kalman_forward.sv",
    "rtl/kalman_smoother.sv",
    "rtl/out_merge.sv",
    "rtl/part_reset.sv",
    "rtl/prior_buffer.sv",
    "rtl/reset_tree.sv",
    "rtl/saturate.sv",
    "rtl/signed_multiply.sv",
    "rtl/slot_sync.sv",
    "rtl/soft_buffer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/state_buffer.sv",
    "rtl/sync_3ff.sv",
    "rtl/tap_out.sv",
    "rtl/tile_seq.sv",
    "rtl/uf_to_xf.sv",
    "rtl/xf_add.sv",
    "rtl/xf_from_fixed.sv",
    "rtl/xf_mul.sv",
    "rtl/xf_recip.sv",
    "rtl/xf_to_uf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "rt_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rt_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ce_top_tb",
    "files": [
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/slot_driver.sv",
      "tb/ce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=backpressure",
      "+test=config_strobe",
      "+test=numeric",
      "+test=core_reset",
      "+test=rt_reset",
      "+test=both_resets",
      "+test=slot_reset",
      "+test=first_after_reset",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "ce_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ce_top/config.mk",
    "sdc": [
      "constraints/ce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
