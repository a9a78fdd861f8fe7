# The idle flush bound of the interface manual on the patched RTL at five and four banks. The release 1.2
# function drops an idle flush that falls due while a pass still runs, so this test fails on it; it stays
# outside the landing checks as a listed miss.
IDLE_FLUSH_BUILD := build/tests/idle_flush
IDLE_FLUSH_BANKS ?= 5 4

.PHONY: test-idle-flush
test-idle-flush: $(ECO_SRC)/applied
	@rm -rf $(IDLE_FLUSH_BUILD)
	@mkdir -p $(IDLE_FLUSH_BUILD)/src
	@cp $(ECO_SRC)/tb/*.svh tests/idle_flush/idle_flush_tb.sv $(IDLE_FLUSH_BUILD)/src/
	@failed=""; for banks in $(IDLE_FLUSH_BANKS); do \
	  ( cd $(IDLE_FLUSH_BUILD) && $(SIM_RUN) $(SIM_THREADS) 2 $(abspath $(filter-out %/rau_pair.sv,$(ECO_RTL_FILES)) \
	    $(sort $(wildcard tb/models/*.v)) $(IDLE_FLUSH_BUILD)/src/idle_flush_tb.sv) \
	    $(SIM_TOP) idle_flush_tb $(SIM_PARAMETER) BANKS=$$banks > $$banks.log 2>&1 ); status=$$?; \
	  grep -h "^idle flush:" $(IDLE_FLUSH_BUILD)/$$banks.log || tail -n 5 $(IDLE_FLUSH_BUILD)/$$banks.log; \
	  [ $$status -eq 0 ] && grep -q "^idle flush: PASS" $(IDLE_FLUSH_BUILD)/$$banks.log || failed="$$failed $$banks"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-idle-flush: failed at$$failed banks"; exit 1; fi
