TESTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TESTS_ROOT := $(abspath $(TESTS_DIR)/..)

include $(TESTS_ROOT)/tools/sim.mk

TESTS_BUILD ?= $(TESTS_ROOT)/build/tests
TESTS_THREADS ?= 2

# rtl from the design description, every rtl file where it is missing
TESTS_RTL := $(shell python3 -c 'import json, os, sys; root = sys.argv[1]; print(" ".join(os.path.join(root, f) for f in json.load(open(os.path.join(root, "design.json")))["files"] if f.endswith((".sv", ".v"))))' $(TESTS_ROOT) 2>/dev/null)
ifeq ($(strip $(TESTS_RTL)),)
TESTS_RTL := $(sort $(wildcard $(TESTS_ROOT)/rtl/*.sv))
endif
TESTS_MODELS := $(sort $(wildcard $(TESTS_ROOT)/tb/models/*.v))
TESTS_DESIGN := $(TESTS_RTL) $(filter-out $(TESTS_RTL),$(TESTS_MODELS))

# plusargs for a single run, for example +bound_adjust=-1, +min_rate=1001 or +reset_cycles=0
LATENCY_ARGS ?=
RATE_ARGS ?=
FOURSTATE_ARGS ?=
FOURSTATE_BANKS ?= 3 4 5
FOURSTATE_SEEDS ?= 1 2

.PHONY: tests test-latency test-rate test-fourstate

tests:
	@failed=""; \
	for test in latency rate fourstate; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-$$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "tests failed:$$failed"; exit 1; fi; \
	echo "tests passed: latency rate fourstate"

test-latency:
	mkdir -p $(TESTS_BUILD)/latency
	cd $(TESTS_BUILD)/latency && $(SIM_RUN) $(SIM_THREADS) $(TESTS_THREADS) $(TESTS_DESIGN) \
	  $(TESTS_DIR)/latency/latency_bench.sv $(TESTS_DIR)/latency/latency_tb.sv $(SIM_TOP) latency_tb $(LATENCY_ARGS)

test-rate:
	mkdir -p $(TESTS_BUILD)/rate
	cd $(TESTS_BUILD)/rate && $(SIM_RUN) $(SIM_THREADS) $(TESTS_THREADS) $(TESTS_DESIGN) \
	  $(TESTS_DIR)/rate/rate_bench.sv $(TESTS_DIR)/rate/rate_tb.sv $(SIM_TOP) rate_tb $(RATE_ARGS)

# from unknown registers at every bank count, then from random two-state starts of the block
test-fourstate:
	mkdir -p $(TESTS_BUILD)/fourstate
	cd $(TESTS_BUILD)/fourstate && for banks in $(FOURSTATE_BANKS); do \
	  echo "four-state start, $$banks banks"; \
	  $(SIM_RUN) $(SIM_THREADS) $(TESTS_THREADS) $(TESTS_DESIGN) $(TESTS_DIR)/fourstate/fourstate_tb.sv \
	    $(SIM_TOP) fourstate_tb $(SIM_PARAMETER) BANKS=$$banks $(FOURSTATE_ARGS) || exit 1; \
	done
	cd $(TESTS_BUILD)/fourstate && for seed in $(FOURSTATE_SEEDS); do \
	  echo "random start $$seed"; \
	  $(SIM_RUN) $(SIM_THREADS) $(TESTS_THREADS) $(call SIM_RANDOM_START,$$seed,rau) $(TESTS_DESIGN) \
	    $(TESTS_DIR)/fourstate/fourstate_tb.sv $(SIM_TOP) fourstate_tb $(FOURSTATE_ARGS) || exit 1; \
	done
