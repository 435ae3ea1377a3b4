{
  "top": "wga_top",
  "files": [
    "rtl/wga_pkg.sv",
    "rtl/wga_clock_gate.sv",
    "rtl/wga_tile_accumulators.sv",
    "rtl/wga_tile_add_compare.sv",
    "rtl/wga_tile_add_round.sv",
    "rtl/wga_tile_add_sum.sv",
    "rtl/wga_tile_adder.sv",
    "rtl/wga_tile_align.sv",
    "rtl/wga_tile_compressor.sv",
    "rtl/wga_tile_count.sv",
    "rtl/wga_tile_emax.sv",
    "rtl/wga_tile_lane.sv",
    "rtl/wga_tile_leading_one.sv",
    "rtl/wga_tile_normalize.sv",
    "rtl/wga_tile_round.sv",
    "rtl/wga_tile_tree.sv",
    "rtl/wga_tile.sv",
    "rtl/wga_result_mem.sv",
    "rtl/wga_history_mem.sv",
    "rtl/wga_top_amax.sv",
    "rtl/wga_top_collect.sv",
    "rtl/wga_top_config.sv",
    "rtl/wga_top_egress.sv",
    "rtl/wga_top_ingress.sv",
    "rtl/wga_top_slots.sv",
    "rtl/wga_top_status.sv",
    "rtl/wga_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wga_tb",
    "files": [
      "tb/wga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=top_workload +eready=high",
      "+test=idle +case=top_idle +eready=high",
      "+test=half +case=top_half +eready=high",
      "+test=backpressure +case=top_backpressure +eready=block",
      "+test=short +case=top_short +eready=high",
      "+test=gaps +case=top_gaps +eready=random +seed=3",
      "+test=config +case=top_config +eready=random +seed=5",
      "+test=zeromask +case=top_zeromask +eready=high",
      "+test=history +case=top_history +eready=high",
      "+test=specials +case=top_specials +eready=high",
      "+test=reset +case=top_reset +eready=high",
      "+test=latency +case=top_latency +eready=high"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wga_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "wga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/wga_top.func.sdc"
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
