{
  "top": "rab",
  "files": [
    "rtl/rab_sync.sv",
    "rtl/rab_reset_sync.sv",
    "rtl/rab_clock_mux.sv",
    "rtl/rab_clock_gate.sv",
    "rtl/rab_sram_payload.sv",
    "rtl/rab_sram_header.sv",
    "rtl/rab_cfg_if.sv",
    "rtl/rab_regs.sv",
    "rtl/rab_ingress.sv",
    "rtl/rab_state.sv",
    "rtl/rab_arb.sv",
    "rtl/rab_bank.sv",
    "rtl/rab_egress.sv",
    "rtl/rab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "tb/rab_ref_model.sv",
      "tb/rab_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "tb/rab_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rab_func.sdc"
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
