{
  "top": "rau_pair",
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
    "build/eco2/src/rtl/rau_pair.sv"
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
    "top": "rau_pair_tb",
    "files": [
      "build/eco2/src/tb/rau_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_add.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +banks=5",
      "+test=resets +seed=3 +banks=5",
      "+west=mixed +east=mixed +seed=1 +banks=5",
      "+west=mixed +east=mixed +seed=2 +heavy +banks=5",
      "+west=reset +east=mixed +seed=3 +banks=5",
      "+west=mixed +east=reset +seed=4 +banks=5",
      "+west=window +east=idle +seed=4 +every_bank +restart +quiet +banks=5",
      "+west=idle +east=window +seed=10 +every_bank +restart +quiet +banks=5",
      "+west=models +east=fp +seed=8 +banks=5",
      "+west=fp +east=models +seed=9 +banks=5",
      "+west=collide +east=flags +seed=5 +banks=5",
      "+west=flags +east=collide +seed=6 +banks=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "rau",
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rau_pair_1ghz_func.sdc"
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
