{
  "top": "rau_pair_4bank",
  "files": [
    "build/eco2/src/rtl/rau.sv",
    "build/eco2/src/rtl/rau_bank.sv",
    "build/eco2/src/rtl/rau_bank_queue.sv",
    "build/eco2/src/rtl/rau_clock_gate.sv",
    "build/eco2/src/rtl/rau_config.sv",
    "build/eco2/src/rtl/rau_dispatch.sv",
    "build/eco2/src/rtl/rau_egress.sv",
    "build/eco2/src/rtl/rau_evict_buffer.sv",
    "build/eco2/src/rtl/rau_flush.sv",
    "build/eco2/src/rtl/rau_fp32_add.sv",
    "build/eco2/src/rtl/rau_ingress.sv",
    "build/eco2/src/rtl/rau_line_divide.sv",
    "build/eco2/src/rtl/rau_line_modulo.sv",
    "build/eco2/src/rtl/rau_reset.sv",
    "build/eco2/src/rtl/rau_sram_data.sv",
    "build/eco2/src/rtl/rau_sram_tag.sv",
    "build/eco2/src/rtl/rau_through.sv",
    "rtl_4bank/rau_4bank.sv",
    "build/rau_4bank/src/rtl/rau_pair_4bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "w_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "e_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rau_pair_4bank_tb",
    "files": [
      "tb_4bank/rau_pair_4bank_tb.sv"
    ],
    "inc": [
      "build/rau_4bank/src/tb"
    ],
    "data": [
      "tests/cases/fp_add.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +banks=4",
      "+test=resets +seed=3 +banks=4",
      "+west=rounding +east=rounding +seed=1 +banks=4",
      "+west=mixed +east=mixed +seed=2 +heavy +banks=4",
      "+west=reset +east=window +seed=3 +banks=4",
      "+west=window +east=reset +seed=4 +every_bank +banks=4",
      "+west=idle +east=models +seed=10 +banks=4",
      "+west=models +east=idle +seed=8 +banks=4",
      "+west=fp +east=exceptions +seed=9 +banks=4",
      "+west=exceptions +east=fp +seed=11 +banks=4",
      "+west=collide +east=flags +seed=5 +banks=4",
      "+west=flags +east=collide +seed=6 +banks=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "rau_4bank",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow_4bank/derivative.mk",
    "sdc": [
      "constraints/rau_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
