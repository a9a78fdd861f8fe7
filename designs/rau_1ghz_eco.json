{
  "top": "rau",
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
    "build/eco2/src/rtl/rau_through.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rau_tb",
    "files": [
      "build/eco2/src/tb/rau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_add.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +banks=5",
      "+test=mixed +seed=1 +rounds=2 +banks=5",
      "+test=mixed +seed=3 +heavy +banks=5",
      "+test=reset +seed=3 +banks=5",
      "+test=window +seed=4 +rewrite +banks=5",
      "+test=window +seed=10 +banks=5",
      "+test=idle +seed=7 +long_count +restart +quiet +banks=5",
      "+test=models +seed=8 +banks=5",
      "+test=fp +banks=5",
      "+test=collide +seed=5 +banks=5",
      "+test=flags +seed=6 +flag_idle +banks=5",
      "+test=exceptions +seed=11 +banks=5"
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
    "config": "flow_eco2/eco2.mk",
    "sdc": [
      "constraints/rau_1ghz_func.sdc"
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
