{
  "top": "rems_frag",
  "files": [
    "rtl/frag_clock_gate.sv",
    "rtl/frag_clock_mux.sv",
    "rtl/frag_reset_sync.sv",
    "rtl/frag_ram_fifo.sv",
    "rtl/frag_ram_table.sv",
    "rtl/frag_ram_quote.sv",
    "rtl/frag_clkrst.sv",
    "rtl/frag_ingress.sv",
    "rtl/frag_table.sv",
    "rtl/frag_walker.sv",
    "rtl/frag_desc.sv",
    "rtl/frag_fifo.sv",
    "rtl/frag_fragmenter.sv",
    "rtl/frag_report.sv",
    "rtl/frag_egress.sv",
    "rtl/frag_regs.sv",
    "rtl/rems_frag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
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
      "model/frag_model_pkg.sv",
      "tb/frag_tb_pkg.sv",
      "tb/rems_frag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=latency",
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
  "model": "model/frag_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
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