{
  "top": "rab",
  "files": [
    "build/rab_metal2/src/rtl/rab_sync.sv",
    "build/rab_metal2/src/rtl/rab_reset_sync.sv",
    "build/rab_metal2/src/rtl/rab_clock_mux.sv",
    "build/rab_metal2/src/rtl/rab_clock_gate.sv",
    "build/rab_metal2/src/rtl/rab_sram_payload.sv",
    "build/rab_metal2/src/rtl/rab_sram_header.sv",
    "build/rab_metal2/src/rtl/rab_cfg_if.sv",
    "build/rab_metal2/src/rtl/rab_regs.sv",
    "build/rab_metal2/src/rtl/rab_ingress.sv",
    "build/rab_metal2/src/rtl/rab_state.sv",
    "build/rab_metal2/src/rtl/rab_arb.sv",
    "build/rab_metal2/src/rtl/rab_bank.sv",
    "build/rab_metal2/src/rtl/rab_egress.sv",
    "build/rab_metal2/src/rtl/rab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rab_tb",
    "files": [
      "build/rab_metal2/src/tb/rab_ref_model.sv",
      "build/rab_metal2/src/tb/rab_tb.sv"
    ],
    "inc": [
      "build/rab_metal2/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cut_through",
      "+test=registers",
      "+test=credits",
      "+test=window",
      "+test=priority",
      "+test=head_timeout",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=xoff",
      "+test=edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rab_metal2/src/tb/rab_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rab_fast_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
