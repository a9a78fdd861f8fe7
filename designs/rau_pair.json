{
  "top": "rau_pair",
  "files": [
    "rtl/rau.sv",
    "rtl/rau_bank.sv",
    "rtl/rau_bank_queue.sv",
    "rtl/rau_clock_gate.sv",
    "rtl/rau_config.sv",
    "rtl/rau_dispatch.sv",
    "rtl/rau_egress.sv",
    "rtl/rau_evict_buffer.sv",
    "rtl/rau_flush.sv",
    "rtl/rau_fp32_add.sv",
    "rtl/rau_ingress.sv",
    "rtl/rau_line_divide.sv",
    "rtl/rau_line_modulo.sv",
    "rtl/rau_reset.sv",
    "rtl/rau_sram_data.sv",
    "rtl/rau_sram_tag.sv",
    "rtl/rau_through.sv",
    "rtl/rau_pair.sv"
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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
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
