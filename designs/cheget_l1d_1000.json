{
  "top": "cheget_l1d",
  "files": [
    "rtl/cheget_pkg.sv",
    "rtl/cheget_secded_encode.sv",
    "rtl/cheget_secded_decode.sv",
    "rtl/cheget_plru.sv",
    "rtl/cheget_lookup.sv",
    "rtl/cheget_check.sv",
    "rtl/cheget_core_replay.sv",
    "rtl/cheget_core_control.sv",
    "rtl/cheget_store_buffer.sv",
    "rtl/cheget_fill.sv",
    "rtl/cheget_regs.sv",
    "rtl/cheget_core.sv",
    "rtl/cheget_sync.sv",
    "rtl/cheget_reset_sync.sv",
    "rtl/cheget_clock_gate.sv",
    "rtl/cheget_sram_data.sv",
    "rtl/cheget_sram_check.sv",
    "rtl/cheget_sram_tag.sv",
    "rtl/cheget_apb_bridge.sv",
    "rtl/cheget_read_flip.sv",
    "rtl/cheget_lag.sv",
    "rtl/cheget_compare.sv",
    "rtl/cheget_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cheget_l1d_tb",
    "files": [
      "model/cheget_l1d_model_pkg.sv",
      "tb/cheget_l2_model.sv",
      "tb/cheget_apb_master.sv",
      "tb/cheget_l1d_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 18,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collide",
      "+test=ecc",
      "+test=tag",
      "+test=lockstep",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=replay",
      "+test=victim"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/cheget_l1d_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cheget_l1d_1000_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Modeling of L1 Caches for Advanced System Design"
    ]
  }
}
