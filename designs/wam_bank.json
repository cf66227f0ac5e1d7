{
  "top": "wam_bank",
  "files": [
    "rtl/wam_pkg.sv",
    "rtl/wam_clock_gate.sv",
    "rtl/wam_sync2.sv",
    "rtl/wam_sram_collar.sv",
    "rtl/wam_sram_64x28.sv",
    "rtl/wam_sram_64x21.sv",
    "rtl/wam_sram_64x256.sv",
    "rtl/wam_bank_extract.sv",
    "rtl/wam_bank_predicate.sv",
    "rtl/wam_bank_timeout.sv",
    "rtl/wam_bank_valid.sv",
    "rtl/wam_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wam_bank_tb",
    "files": [
      "model/wam_bank_model_pkg.sv",
      "tb/wam_bank_stimulus_pkg.sv",
      "tb/wam_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=hazards",
      "+test=timeout",
      "+test=sweep",
      "+test=bist",
      "+test=bist_fault +fault_macro=5",
      "+test=bist_fault +fault_macro=8 +fault_bit=200 +fault_value=0",
      "+test=reset +seed=3",
      "+test=random +seed=1",
      "+test=random +seed=2 +sets=2",
      "+test=random +seed=4 +sets=24 +tick_gap=30",
      "+test=random +seed=5 +sets=4 +tick_gap=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wam_bank_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x21",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wam_bank.mk",
    "sdc": [
      "constraints/wam_bank/func.sdc"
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