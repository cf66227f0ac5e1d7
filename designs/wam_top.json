{
  "top": "wam_top",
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
    "rtl/wam_bank.sv",
    "rtl/wam_sram_256x32.sv",
    "rtl/wam_park_ctrl.sv",
    "rtl/wam_park_port.sv",
    "rtl/wam_park_wake.sv",
    "rtl/wam_park_wake_port.sv",
    "rtl/wam_router_arbiter.sv",
    "rtl/wam_router_input.sv",
    "rtl/wam_router_queue.sv",
    "rtl/wam_park_wake_group.sv",
    "rtl/wam_router.sv",
    "rtl/wam_ahb_slave.sv",
    "rtl/wam_bist_ctrl.sv",
    "rtl/wam_bist_march.sv",
    "rtl/wam_l2_channel.sv",
    "rtl/wam_reg_sync.sv",
    "rtl/wam_regfile.sv",
    "rtl/wam_reset_sync.sv",
    "rtl/wam_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wam_top_tb",
    "files": [
      "model/wam_model_pkg.sv",
      "tb/wam_top_ahb_master.sv",
      "tb/wam_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,park_stream_lookup,wake_order_fairness,flush_order_fairness,timeout_order_fairness",
      "+test=bist",
      "+test=bist_fault +fault_macro=22",
      "+test=bist_fault +fault_macro=36 +fault_bit=5 +fault_value=0",
      "+test=registers +fault_macro=31 +fault_bit=20",
      "+test=wake_port",
      "+test=races",
      "+test=random +seed=1 +fault_macro=9 +fault_bit=27 +fault_value=1",
      "+test=random +seed=2 +mix=heavy",
      "+test=reset_traffic +seed=3 +hclk_ppm=3000",
      "+test=reset_sweep +hclk_ppm=1700"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wam_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_64x21",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "wam_bank",
    "wam_router"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wam_top.mk",
    "sdc": [
      "constraints/wam_top/func.sdc"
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