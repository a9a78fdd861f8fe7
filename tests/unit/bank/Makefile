ROOT := ../../..
BUILD := $(ROOT)/build/bank
THREADS ?= 4
SEED ?= 1

RTL := $(addprefix $(ROOT)/rtl/,rau_bank.sv rau_bank_queue.sv rau_evict_buffer.sv rau_fp32_add.sv \
       rau_sram_data.sv rau_sram_tag.sv rau_clock_gate.sv)
MODELS := $(wildcard $(ROOT)/tb/models/*.v)
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal

.PHONY: all lint fp32 bank bank3 clean

all: lint fp32 bank bank3

lint:
	verilator --lint-only -Wall --top-module rau_bank $(RTL) $(MODELS)
	verilator --lint-only -Wall --top-module rau_bank -GTAG_WIDTH=27 -GEPOCH_WIDTH=3 $(RTL) $(MODELS)

fp32:
	$(VERILATOR) --top-module tb_fp32_add -Mdir $(BUILD)/fp32 tb_fp32_add.sv fp32_reference.c $(RTL) $(MODELS)
	$(BUILD)/fp32/Vtb_fp32_add +count=400000 +cases=$(abspath $(ROOT)/tests/cases/fp_add.hex)

bank:
	$(VERILATOR) --top-module tb_bank -Mdir $(BUILD)/bank4 tb_bank.sv fp32_reference.c $(RTL) $(MODELS)
	$(BUILD)/bank4/Vtb_bank +seed=$(SEED)

bank3:
	$(VERILATOR) --top-module tb_bank -GTAG_WIDTH=27 -GEPOCH_WIDTH=3 -Mdir $(BUILD)/bank3 tb_bank.sv fp32_reference.c $(RTL) $(MODELS)
	$(BUILD)/bank3/Vtb_bank +seed=$(SEED)

clean:
	rm -rf $(BUILD)/fp32 $(BUILD)/bank4 $(BUILD)/bank3
