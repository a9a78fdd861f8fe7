{
  "top": "rau_4bank",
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
    "rtl_4bank/rau_4bank.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rau_4bank_tb",
    "files": [
      "build/rau_4bank/src/tb/rau_4bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_add.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +banks=4",
      "+test=mixed +seed=1 +rounds=2 +banks=4",
      "+test=mixed +seed=3 +heavy +banks=4",
      "+test=reset +seed=3 +banks=4",
      "+test=window +seed=4 +rewrite +banks=4",
      "+test=window +seed=10 +banks=4",
      "+test=idle +seed=7 +long_count +restart +quiet +banks=4",
      "+test=models +seed=8 +banks=4",
      "+test=fp +banks=4",
      "+test=collide +seed=5 +banks=4",
      "+test=flags +seed=6 +flag_idle +banks=4",
      "+test=exceptions +seed=11 +banks=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rau_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow_4bank/derivative.mk",
    "sdc": [
      "constraints/rau_func.sdc"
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
