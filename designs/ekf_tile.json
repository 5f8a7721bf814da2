{
  "top": "ekf_tile",
  "files": [
    "rtl/ekf_pkg.sv",
    "rtl/ekf_lzc.sv",
    "rtl/ekf_fma_multiplier.sv",
    "rtl/ekf_fma.sv",
    "rtl/ekf_clock_gate.sv",
    "rtl/ekf_tile_operands.sv",
    "rtl/ekf_tile_lane.sv",
    "rtl/ekf_tile_accumulator.sv",
    "rtl/ekf_tile_drain.sv",
    "rtl/ekf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ekf_tile_tb",
    "files": [
      "tb/ekf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload +cases=tests/cases/tile/workload",
      "+cases=tests/cases/tile/steps",
      "+cases=tests/cases/tile/values"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ekf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ekf_tile.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
