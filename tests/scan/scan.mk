SCAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_LAYOUT ?= $(if $(PHYS_DIR),$(PHYS_DIR),build/phys)
SCAN_NETLIST ?= $(SCAN_LAYOUT)/5_repair.v
SCAN_CHAINS ?= $(SCAN_LAYOUT)/scan_chains.txt
SCAN_BUILD ?= build/scan
SCAN_THREADS ?= $(if $(THREADS),$(THREADS),4)
SCAN_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SRAM_MODELS := $(abspath $(wildcard tb/models/fakeram*.v))
SCAN_ARGS ?=

# simulator run in a folder: folder, netlist, plusargs
define scan_run
cd $(1) && $(SIM_RUN) $(SIM_THREADS) $(SCAN_THREADS) $(abspath $(SCAN_BUILD))/cells.v $(SCAN_SRAM_MODELS) $(2) \
  $(SCAN_DIR)/scan_tb.sv $(SIM_TOP) scan_tb +chains=$(abspath $(SCAN_BUILD))/scan_chains.txt $(3)
endef

.PHONY: scan-sim scan-sim-negative scan-snapshot

# the layout may be rebuilt while the simulation runs, so the netlist and its chain file are copied first
scan-snapshot: $(SCAN_NETLIST)
	mkdir -p $(SCAN_BUILD)
	cp $(SCAN_NETLIST) $(SCAN_BUILD)/rau.v
	cp $(SCAN_CHAINS) $(SCAN_BUILD)/scan_chains.txt
	python3 $(SCAN_DIR)/cell_models.py --kit $(SCAN_KIT_MODELS) --netlist $(SCAN_BUILD)/rau.v --out $(SCAN_BUILD)/cells.v

scan-sim: scan-snapshot
	mkdir -p $(SCAN_BUILD)/shift
	$(call scan_run,$(SCAN_BUILD)/shift,$(abspath $(SCAN_BUILD))/rau.v,$(SCAN_ARGS))

# two chains crossed at one position keep their lengths, and one expected length is set one flop long
scan-sim-negative: scan-snapshot
	mkdir -p $(SCAN_BUILD)/swapped $(SCAN_BUILD)/long
	python3 $(SCAN_DIR)/swap_links.py --netlist $(SCAN_BUILD)/rau.v --chains $(SCAN_BUILD)/scan_chains.txt \
	  --first 3 --second 12 --out $(SCAN_BUILD)/swapped/rau.v
	@if ( $(call scan_run,$(SCAN_BUILD)/swapped,$(abspath $(SCAN_BUILD))/swapped/rau.v,) ) > $(SCAN_BUILD)/swapped/sim.log 2>&1; then \
	  cat $(SCAN_BUILD)/swapped/sim.log; echo "scan-sim-negative: crossed chains passed"; exit 1; \
	fi
	@grep -q "scan_out\[3\] follows scan_in\[12\]" $(SCAN_BUILD)/swapped/sim.log || \
	  { cat $(SCAN_BUILD)/swapped/sim.log; echo "scan-sim-negative: the crossing of chains 3 and 12 was not found"; exit 1; }
	@if ( $(call scan_run,$(SCAN_BUILD)/long,$(abspath $(SCAN_BUILD))/rau.v,+length_adjust=1) ) > $(SCAN_BUILD)/long/sim.log 2>&1; then \
	  cat $(SCAN_BUILD)/long/sim.log; echo "scan-sim-negative: a wrong chain length passed"; exit 1; \
	fi
	@grep -c "follows scan_in" $(SCAN_BUILD)/long/sim.log | grep -q "^16$$" || \
	  { cat $(SCAN_BUILD)/long/sim.log; echo "scan-sim-negative: not every chain length was questioned"; exit 1; }
	@grep -h "follows scan_in" $(SCAN_BUILD)/swapped/sim.log
	@echo "scan-sim-negative: crossed chains and a wrong length were rejected"
