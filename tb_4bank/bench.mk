# benches of the four-bank derivative
DERIV_TB_MODELS := $(sort $(wildcard tb/models/*.v))

.PHONY: deriv-bench-source

# The patched testbench stops when +banks differs from the bank count it was built for, which it
# takes as the default of rau. The derivative's top builds four banks, so its bench says so.
DERIV_MACRO_BENCH := $(DERIV_SRC)/tb/rau_4bank_tb.sv

# what the benches of both levels and the pair's planted faults read
deriv-bench-source: deriv-source $(DERIV_MACRO_BENCH) deriv-pair-faults

deriv-bench: deriv-bench-source

$(DERIV_MACRO_BENCH): $(DERIV_BENCH)
	sed -e 's/^module rau_tb;/module rau_4bank_tb;/' -e 's/^  localparam int BUILT_BANKS = 5;/  localparam int BUILT_BANKS = 4;/' \
	  $< > $@.tmp
	@test "$$(grep -c -e '^module rau_4bank_tb;' -e '^  localparam int BUILT_BANKS = 4;' $@.tmp)" = 2 || \
	  { rm -f $@.tmp; echo "$@: the derived testbench no longer has the module line and the built bank count"; exit 1; }
	mv $@.tmp $@

# Lone add-store latency, measured as tests/latency measures it, on rau_4bank: the bench's
# instance of rau becomes rau_4bank, and its probes of the SRAM writes go one level deeper.
DERIV_LATENCY_DIR := $(DERIV_DIR)/latency
DERIV_LATENCY_BENCH := $(DERIV_LATENCY_DIR)/latency_bench.sv
DERIV_LATENCY_FILES = $(abspath $(filter-out %/rau_pair.sv,$(DERIV_RTL_FILES)) $(DERIV_TB_MODELS) $(DERIV_LATENCY_BENCH) \
  tb_4bank/latency_4bank_tb.sv)
DERIV_LATENCY_EDGE ?= 7

$(DERIV_LATENCY_BENCH): tests/latency/latency_bench.sv
	@mkdir -p $(@D)
	sed -e '/^  rau #($$/,/^  ) u_rau ($$/c\  rau_4bank u_rau (' -e 's/ u_rau\.g_bank\[i\]\./ u_rau.u_rau.g_bank[i]./' $< > $@.tmp
	@test "$$(grep -c -e '^  rau_4bank u_rau ($$' -e ' u_rau\.u_rau\.g_bank\[i\]\.' $@.tmp)" = 4 && \
	  ! grep -q -e '^  rau #(' -e ' u_rau\.g_bank' $@.tmp || \
	  { rm -f $@.tmp; echo "$@: the latency bench no longer has one rau instance and three SRAM probes"; exit 1; }
	mv $@.tmp $@

.PHONY: deriv-latency deriv-latency-negative

deriv-latency: $(ECO2_SRC)/applied $(DERIV_LATENCY_BENCH)
	@mkdir -p $(DERIV_LATENCY_DIR)/pass
	cd $(DERIV_LATENCY_DIR)/pass && $(SIM_RUN) $(SIM_THREADS) 2 $(DERIV_LATENCY_FILES) $(SIM_TOP) latency_4bank_tb \
	  +edge=$(DERIV_LATENCY_EDGE) > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@grep -h "^latency" $(DERIV_LATENCY_DIR)/pass/run.log
	@grep -q "^PASS latency" $(DERIV_LATENCY_DIR)/pass/run.log || { echo "deriv-latency: no verdict"; exit 1; }

# the same run expecting the sixth edge must fail on every lone add-store
deriv-latency-negative: $(ECO2_SRC)/applied $(DERIV_LATENCY_BENCH)
	@rm -rf $(DERIV_LATENCY_DIR)/negative
	@mkdir -p $(DERIV_LATENCY_DIR)/negative
	@if cd $(DERIV_LATENCY_DIR)/negative && $(SIM_RUN) $(SIM_THREADS) 2 $(DERIV_LATENCY_FILES) $(SIM_TOP) latency_4bank_tb \
	    +edge=6 > run.log 2>&1; then \
	  tail -n 20 run.log; echo "deriv-latency-negative: the sixth edge passed"; exit 1; \
	fi
	@grep -q "^FAIL latency" $(DERIV_LATENCY_DIR)/negative/run.log && \
	  grep -q "written at edge 7, expected 6" $(DERIV_LATENCY_DIR)/negative/run.log || \
	  { tail -n 20 $(DERIV_LATENCY_DIR)/negative/run.log; echo "deriv-latency-negative: no write reported off the sixth edge"; exit 1; }
	@grep -h "^latency rau_4bank" $(DERIV_LATENCY_DIR)/negative/run.log | tail -n 1
	@echo "deriv-latency-negative: the sixth edge was rejected"

# The pair's planted faults, with their paths moved into the derivative's sources: rau_pair becomes
# the derived rau_pair_4bank, with its instance lines in the context, and every other file is the
# patched copy that the pair's design lists. Each must apply to the sources as built. The dry run
# reads them from inside build/, since patch follows no link that leaves the folder it runs in.
DERIV_PAIR_FAULTS := $(patsubst tests/pair_faults/%,$(DERIV_DIR)/pair_faults/%,$(wildcard tests/pair_faults/*.patch)) \
  $(patsubst tests/pair_faults_4bank/%,$(DERIV_DIR)/pair_faults/%,$(wildcard tests/pair_faults_4bank/*.patch))

define deriv_pair_fault
	@mkdir -p $(@D)
	sed -e 's|^--- a/rtl/rau_pair\.sv|--- a/$(DERIV_PAIR_RTL)|' -e 's|^+++ b/rtl/rau_pair\.sv|+++ b/$(DERIV_PAIR_RTL)|' \
	  -e 's|^--- a/rtl/|--- a/$(ECO2_SRC)/rtl/|' -e 's|^+++ b/rtl/|+++ b/$(ECO2_SRC)/rtl/|' \
	  -e 's/^\(.\)  rau u_\(west\|east\) (/\1  rau_4bank u_\2 (/' $< > $@.tmp
	patch --dry-run --batch --forward -p2 -d build < $@.tmp > $@.log || { cat $@.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
endef

.PHONY: deriv-pair-faults
deriv-pair-faults: $(DERIV_PAIR_FAULTS)

$(DERIV_DIR)/pair_faults/%.patch: tests/pair_faults/%.patch $(DERIV_PAIR_RTL)
	$(deriv_pair_fault)

$(DERIV_DIR)/pair_faults/%.patch: tests/pair_faults_4bank/%.patch $(DERIV_PAIR_RTL)
	$(deriv_pair_fault)
