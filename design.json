{
  "top": "ild_top",
  "files": [
    "rtl/ild_clock_gate.sv",
    "rtl/ild_decoder.sv",
    "rtl/ild_tile_chain.sv",
    "rtl/ild_tile.sv",
    "rtl/ild_sync.sv",
    "rtl/ild_chain.sv",
    "rtl/ild_input.sv",
    "rtl/ild_wrap.sv",
    "rtl/ild_control.sv",
    "rtl/ild_cluster0.sv",
    "rtl/ild_predictor.sv",
    "rtl/ild_verifier.sv",
    "rtl/ild_cluster1.sv",
    "rtl/ild_resolver.sv",
    "rtl/ild_output.sv",
    "rtl/ild_regs.sv",
    "rtl/ild_reg_port.sv",
    "rtl/ild_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ild_tb",
    "files": [
      "tb/ild_tb_pkg.sv",
      "tb/ild_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex",
      "tests/cases/*.expect",
      "tests/cases/decoder_vectors.txt"
    ],
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=long",
      "+test=random +seed=1",
      "+test=bubbles",
      "+test=flush",
      "+test=redirect",
      "+test=backpressure",
      "+test=predictor",
      "+test=crossing",
      "+test=resets",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ild_model.py",
  "macros": [
    "ild_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ild_top/config.mk",
    "sdc": [
      "constraints/ild_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
