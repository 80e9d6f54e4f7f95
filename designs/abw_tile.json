{
  "top": "abw_tile",
  "files": [
    "rtl/abw_pkg.sv",
    "rtl/abw_clock_gate.sv",
    "rtl/abw_tile_ctl.sv",
    "rtl/abw_mask_slots.sv",
    "rtl/abw_lane_multiply.sv",
    "rtl/abw_lane_adder.sv",
    "rtl/abw_lane_product.sv",
    "rtl/abw_lane_swap.sv",
    "rtl/abw_lane_align.sv",
    "rtl/abw_lane_lzc.sv",
    "rtl/abw_lane_normalize.sv",
    "rtl/abw_lane_round.sv",
    "rtl/abw_lane.sv",
    "rtl/abw_acc_file.sv",
    "rtl/abw_post_sub.sv",
    "rtl/abw_post_exp2.sv",
    "rtl/abw_post_mul.sv",
    "rtl/abw_post.sv",
    "rtl/abw_result_fifo.sv",
    "rtl/abw_result_chain.sv",
    "rtl/abw_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "abw_tile_tb",
    "files": [
      "tb/abw_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_small",
      "tests/cases/workload",
      "tests/cases/masks",
      "tests/cases/fp_special",
      "tests/cases/fp_wide"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tile_basic",
      "+test=tile_backpressure",
      "+test=tile_backpressure +seed=2",
      "+test=tile_positions",
      "+test=tile_masks",
      "+test=tile_masks +seed=5",
      "+test=tile_fp",
      "+test=tile_wide",
      "+test=tile_reset",
      "+test=tile_schedule",
      "+test=tile_schedule +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abw_model",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/abw_tile/config.mk",
    "sdc": [
      "flow/constraints/abw_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
