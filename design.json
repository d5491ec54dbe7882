{
  "top": "chest",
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
    "rtl/chest_lane.sv",
    "rtl/chest_lane_multiplier.sv",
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
    "rtl/chest_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=reset_clk,reset_reg",
      "+test=reset_both",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chest_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "chest_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/chest.func.sdc",
      "constraints/chest.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
