{
  "top": "rems_frag",
  "files": [
    "build/r4/src/rtl/frag_clock_gate.sv",
    "build/r4/src/rtl/frag_clock_mux.sv",
    "build/r4/src/rtl/frag_reset_sync.sv",
    "build/r4/src/rtl/frag_ram_fifo.sv",
    "build/r4/src/rtl/frag_ram_table.sv",
    "build/r4/src/rtl/frag_ram_quote.sv",
    "build/r4/src/rtl/frag_clkrst.sv",
    "build/r4/src/rtl/frag_ingress.sv",
    "build/r4/src/rtl/frag_table.sv",
    "build/r4/src/rtl/frag_walker.sv",
    "build/r4/src/rtl/frag_desc.sv",
    "build/r4/src/rtl/frag_fifo.sv",
    "build/r4/src/rtl/frag_fragmenter.sv",
    "build/r4/src/rtl/frag_report.sv",
    "build/r4/src/rtl/frag_rate_limit.sv",
    "build/r4/src/rtl/frag_egress.sv",
    "build/r4/src/rtl/frag_revision_bit.sv",
    "build/r4/src/rtl/frag_regs.sv",
    "build/r4/src/rtl/rems_frag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.75,
      "target_ns": 0.75
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.5,
      "target_ns": 1.5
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
    "top": "rems_frag_tb",
    "files": [
      "build/r4/src/model/frag_model_pkg.sv",
      "build/r4/src/tb/frag_tb_pkg.sv",
      "build/r4/src/tb/rems_frag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=latency,rate_limit",
      "+test=backpressure +seed=3",
      "+test=ingress_gaps +seed=4",
      "+test=errors",
      "+test=reports",
      "+test=table",
      "+test=reset_core +seed=5",
      "+test=reset_cfg +seed=6",
      "+test=reset_both +seed=7",
      "+test=random +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r4/src/model/frag_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp_settings.tcl",
    "sdc": [
      "constraints/fast_func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frag_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
