{
  "top": "wam_router",
  "files": [
    "rtl/wam_pkg.sv",
    "rtl/wam_clock_gate.sv",
    "rtl/wam_sync2.sv",
    "rtl/wam_sram_collar.sv",
    "rtl/wam_sram_256x32.sv",
    "rtl/wam_park_ctrl.sv",
    "rtl/wam_park_port.sv",
    "rtl/wam_park_wake.sv",
    "rtl/wam_park_wake_port.sv",
    "rtl/wam_router_arbiter.sv",
    "rtl/wam_router_input.sv",
    "rtl/wam_router_queue.sv",
    "rtl/wam_park_wake_group.sv",
    "rtl/wam_router.sv"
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
    "top": "wam_router_tb",
    "files": [
      "model/wam_router_model_pkg.sv",
      "tb/wam_router_bank_pkg.sv",
      "tb/wam_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overload +seed=3",
      "+test=workload",
      "+test=wakes",
      "+test=storm +seed=6",
      "+test=race +seed=4",
      "+test=bist",
      "+test=bist +fault_macro=36",
      "+test=reset +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wam_router_model_pkg.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wam_router.mk",
    "sdc": [
      "constraints/wam_router/func.sdc"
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