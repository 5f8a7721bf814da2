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
    "top": "ekf_engine_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/ekf_sequencer_pkg.sv",
      "rtl/ekf_divsqrt.sv",
      "rtl/ekf_reset_sync.sv",
      "rtl/ekf_port_reset_sync.sv",
      "rtl/ekf_sram.sv",
      "rtl/ekf_factor_regfile.sv",
      "rtl/ekf_factor_rom.sv",
      "rtl/ekf_factor_issue.sv",
      "rtl/ekf_factor_nwriter.sv",
      "rtl/ekf_factor.sv",
      "rtl/ekf_frontend.sv",
      "rtl/ekf_result.sv",
      "rtl/ekf_covport.sv",
      "rtl/ekf_bank_ctrl.sv",
      "rtl/ekf_crossbar.sv",
      "rtl/ekf_broadcast.sv",
      "rtl/ekf_writeback.sv",
      "rtl/ekf_sequencer_product.sv",
      "rtl/ekf_sequencer_gain.sv",
      "rtl/ekf_sequencer_update.sv",
      "rtl/ekf_sequencer.sv",
      "rtl/ekf_engine.sv",
      "tb/ekf_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=backpressure",
      "+test=covport",
      "+test=errors",
      "+test=reset",
      "+test=claim",
      "+test=handoff",
      "+test=random +seed=1",
      "+test=random +seed=2"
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
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
