{
  "top": "ild_tile",
  "files": [
    "rtl/ild_clock_gate.sv",
    "rtl/ild_decoder.sv",
    "rtl/ild_tile_chain.sv",
    "rtl/ild_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": null,
  "bench": {
    "top": "ild_tb",
    "files": [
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
      "rtl/ild_top.sv",
      "tb/ild_tb_pkg.sv",
      "tb/ild_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex",
      "tests/cases/*.expect",
      "tests/cases/decoder_vectors.txt"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=long",
      "+test=random +seed=1",
      "+test=random +seed=2",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ild_tile/config.mk",
    "sdc": [
      "constraints/ild_tile.func.sdc"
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
