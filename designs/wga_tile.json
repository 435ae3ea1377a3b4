{
  "top": "wga_tile",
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
    "rtl/wga_tile.sv"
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
    "top": "wga_tile_tb",
    "files": [
      "tb/wga_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +case=tile_random",
      "+test=idle_disable +case=tile_idle_disable",
      "+test=specials +case=tile_specials",
      "+test=reset +case=tile_reset",
      "+test=backtoback +case=tile_backtoback",
      "+test=workload +case=tile_workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wga_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/constraints/wga_tile.func.sdc"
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
