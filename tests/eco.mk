# the patched bench at the bank counts that the sign-off bench does not build
ECO_BANKS_SOURCES ?= $(ECO_SRC)
ECO_BANKS_BUILD ?= build/eco/banks
ECO_BANKS ?= 3 4
ECO_BANKS_TESTS ?= exceptions flag_exit backlog_skip
ECO_BANKS_SEED ?= 11
ECO_BANKS_THREADS ?= 2

ECO_BANKS_RTL = $(patsubst rtl/%,$(abspath $(ECO_BANKS_SOURCES))/rtl/%,$(RTL_FILES))
ECO_BANKS_MODELS = $(sort $(wildcard $(abspath $(ECO_BANKS_SOURCES))/tb/models/*.v))

.PHONY: eco-banks

eco-banks: $(ECO_SRC)/applied
	mkdir -p $(ECO_BANKS_BUILD)
	@cd $(ECO_BANKS_BUILD) && for banks in $(ECO_BANKS); do \
	  for test in $(ECO_BANKS_TESTS); do \
	    log=$$test.$$banks.log; \
	    $(SIM_RUN) $(SIM_THREADS) $(ECO_BANKS_THREADS) $(filter-out %/rau_pair.sv,$(ECO_BANKS_RTL)) $(ECO_BANKS_MODELS) \
	      $(abspath $(ECO_BANKS_SOURCES))/tb/rau_banks_tb.sv $(SIM_TOP) rau_banks_tb $(SIM_PARAMETER) NUM_BANKS=$$banks \
	      +test=$$test +seed=$(ECO_BANKS_SEED) +banks=$$banks > $$log 2>&1; \
	    status=$$?; \
	    echo "$$test, $$banks banks: $$(grep -h -m 1 -e '^BENCH' $$log || echo 'no verdict')"; \
	    if [ $$status -ne 0 ] || [ "$$(grep -h -e '^BENCH' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	      echo "see $(ECO_BANKS_BUILD)/$$log"; exit 1; \
	    fi; \
	  done; \
	done
	@echo "eco-banks passed: $(ECO_BANKS_TESTS) at $(ECO_BANKS) banks"

# the patched bench on the frozen RTL, which has no register 5, must fail the exceptions test
ECO_BANKS_NEGATIVE := build/eco/banks-negative

.PHONY: eco-banks-negative
eco-banks-negative: $(ECO_SRC)/applied
	@rm -rf $(ECO_BANKS_NEGATIVE)
	@mkdir -p $(ECO_BANKS_NEGATIVE)/src
	cp -r rtl $(ECO_SRC)/tb $(ECO_BANKS_NEGATIVE)/src/
	@if $(MAKE) --no-print-directory eco-banks ECO_BANKS_SOURCES=$(ECO_BANKS_NEGATIVE)/src ECO_BANKS=4 \
	    ECO_BANKS_TESTS=exceptions ECO_BANKS_BUILD=$(ECO_BANKS_NEGATIVE)/run > $(ECO_BANKS_NEGATIVE)/make.log 2>&1; then \
	  cat $(ECO_BANKS_NEGATIVE)/make.log; echo "eco-banks-negative: the frozen RTL passed"; exit 1; \
	fi
	@grep -q "BENCH FAIL" $(ECO_BANKS_NEGATIVE)/run/exceptions.4.log || \
	  { tail -n 20 $(ECO_BANKS_NEGATIVE)/make.log; echo "eco-banks-negative: no bench failure"; exit 1; }
	@grep -h -m 1 "BENCH FAIL" $(ECO_BANKS_NEGATIVE)/run/exceptions.4.log
	@echo "eco-banks-negative: the frozen RTL failed the exceptions test"
