{
  "top": "serchio_abw",
  "files": [
    "rtl/abw_pkg.sv",
    "rtl/abw_sync.sv",
    "rtl/abw_reset.sv",
    "rtl/abw_clock_gate.sv",
    "rtl/abw_ring_node.sv",
    "rtl/abw_config_regs.sv",
    "rtl/abw_offset_table.sv",
    "rtl/abw_scheduler.sv",
    "rtl/abw_control.sv",
    "rtl/abw_broadcast.sv",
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
    "rtl/abw_tile.sv",
    "rtl/abw_drain.sv",
    "rtl/abw_pass_bus.sv",
    "rtl/serchio_abw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "serchio_abw_tb",
    "files": [
      "tb/serchio_abw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/masks",
      "tests/cases/short_seqs",
      "tests/cases/long_batch",
      "tests/cases/fp_special",
      "tests/cases/tile_small",
      "tests/cases/fp_wide"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=masks",
      "+test=drain_stall",
      "+test=short_seqs",
      "+test=resets",
      "+test=reset_mid_pair",
      "+test=long_batch",
      "+test=guarded",
      "+test=ring_errors",
      "+test=reset_ring",
      "+test=fp_special",
      "+test=fp_wide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abw_model",
  "macros": [
    "fakeram7_256x32",
    "abw_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/serchio_abw/config.mk",
    "sdc": [
      "flow/constraints/serchio_abw.sdc"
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
