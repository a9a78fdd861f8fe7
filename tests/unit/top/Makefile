ROOT := ../../..
BUILD := $(ROOT)/build/top
THREADS ?= 4

include $(ROOT)/tools/sim.mk

TOP_RTL := $(addprefix $(ROOT)/rtl/,rau.sv rau_pair.sv rau_reset.sv rau_through.sv rau_ingress.sv \
           rau_dispatch.sv rau_line_modulo.sv rau_line_divide.sv rau_config.sv rau_flush.sv rau_egress.sv)
BANK_RTL := $(addprefix $(ROOT)/rtl/,rau_bank.sv rau_bank_queue.sv rau_evict_buffer.sv rau_fp32_add.sv \
            rau_sram_data.sv rau_sram_tag.sv rau_clock_gate.sv)
MODELS := $(wildcard $(ROOT)/tb/models/*.v)
DESIGN := $(TOP_RTL) $(BANK_RTL) $(MODELS)
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal

.PHONY: all lint split top top3 top4 top5 pair top-fourstate clean

all: lint split top pair

lint:
	for banks in 3 4 5; do \
	  verilator --lint-only -Wall --top-module rau -GNUM_BANKS=$$banks $(DESIGN) || exit 1; \
	done
	verilator --lint-only -Wall --top-module rau_pair $(DESIGN)

split:
	$(VERILATOR) --top-module line_split_tb -Mdir $(BUILD)/split line_split_tb.sv \
	  $(ROOT)/rtl/rau_line_modulo.sv $(ROOT)/rtl/rau_line_divide.sv
	$(BUILD)/split/Vline_split_tb

top: top3 top4 top5

top3 top4 top5: top%:
	$(VERILATOR) --top-module rau_top_tb -GNUM_BANKS=$* -Mdir $(BUILD)/top$* rau_top_tb.sv $(DESIGN)
	$(BUILD)/top$*/Vrau_top_tb

pair:
	$(VERILATOR) --top-module rau_pair_unit_tb -Mdir $(BUILD)/pair rau_pair_unit_tb.sv $(DESIGN)
	$(BUILD)/pair/Vrau_pair_unit_tb

# the same testbench in four states, with the default bank count
top-fourstate:
	mkdir -p $(BUILD)/fourstate
	cd $(BUILD)/fourstate && $(SIM_RUN) $(SIM_THREADS) $(THREADS) $(abspath $(DESIGN) rau_top_tb.sv) $(SIM_TOP) rau_top_tb

clean:
	rm -rf $(BUILD)/split $(BUILD)/top3 $(BUILD)/top4 $(BUILD)/top5 $(BUILD)/pair $(BUILD)/fourstate
