{
  "top": "chest_lane",
  "files": [
    "rtl/chest_lane.sv",
    "rtl/chest_lane_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chest_tb",
    "files": [
      "rtl/chest.sv",
      "rtl/chest_classifier.sv",
      "rtl/chest_clock_gate.sv",
      "rtl/chest_csr.sv",
      "rtl/chest_csr_target.sv",
      "rtl/chest_dispatch.sv",
      "rtl/chest_dispatch_divide.sv",
      "rtl/chest_dispatch_eval.sv",
      "rtl/chest_dispatch_fit.sv",
      "rtl/chest_gold.sv",
      "rtl/chest_ingest.sv",
      "rtl/chest_ingest_noise.sv",
      "rtl/chest_output.sv",
      "rtl/chest_recip.sv",
      "rtl/chest_reset_sync.sv",
      "rtl/chest_sequencer.sv",
      "rtl/chest_solve.sv",
      "rtl/chest_solve_product.sv",
      "rtl/chest_solve_stage.sv",
      "rtl/chest_sram_128x64.sv",
      "rtl/chest_sram_256x128.sv",
      "rtl/chest_sram_256x64.sv",
      "rtl/chest_sync.sv",
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=overlap",
      "+test=small",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=workload",
      "+test=settings",
      "+test=traffic",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chest_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/chest_lane.tcl",
    "sdc": [
      "constraints/chest_lane.func.sdc",
      "constraints/chest_lane.shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
