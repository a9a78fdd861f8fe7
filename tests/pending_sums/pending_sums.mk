# Four cases of sums left pending, as programs of the bench (eco/pending_sums_tb.patch): the window written again
# within its period, add-stores held behind a flag store, a line behind same-address add-stores in its bank queue,
# and add-stores that wait for eviction room while egress credits are withheld. Each passes on the mended copy at
# five, four and three banks, and the release 1.5 function must fail each with lines pending past the bound.
PENDING_SUMS_BUILD := build/tests/pending_sums
PENDING_SUMS_BANKS ?= 5 4 3
PENDING_SUMS_CASES ?= rewrite flag queue credits
PENDING_SUMS_THREADS ?= 2
PENDING_SUMS_TB_PATCHES := eco/idle_flush_tb.patch eco/pending_sums_tb.patch

PENDING_SUMS_RTL := $(filter-out rtl/rau_pair.sv,$(RTL_FILES))
PENDING_SUMS_MODELS := $(abspath $(sort $(wildcard tb/models/*.v)))

# $(call pending_sums_bench,FOLDER,BANKS,LOG,PLUSARGS): one run of the bench on the copy in FOLDER, with the
# derivative's top at four banks and the bench's parameterized top at three
pending_sums_bench = ( cd $(1) && derivative=; parameter=; case $(2) in \
    5) top=rau_tb;; \
    4) top=rau_4bank_tb; derivative=$(abspath rtl_4bank/rau_4bank.sv);; \
    *) top=rau_banks_tb; parameter="$(SIM_PARAMETER) NUM_BANKS=$(2)";; esac; \
  $(SIM_RUN) $(SIM_THREADS) $(PENDING_SUMS_THREADS) $(PENDING_SUMS_RTL) $$derivative $(PENDING_SUMS_MODELS) -Itb tb/$$top.sv \
    $(SIM_TOP) $$top $$parameter +banks=$(2) $(4) > $(3) 2>&1 )

.PHONY: test-pending-sums test-pending-sums-negative

test-pending-sums: $(ECO2_SRC)/applied
	$(call idle_flush_copy,$(PENDING_SUMS_BUILD)/mended,$(ECO2_SRC))
	$(call idle_flush_derive,$(PENDING_SUMS_BUILD)/mended)
	@failed=""; for banks in $(PENDING_SUMS_BANKS); do \
	  for case in $(PENDING_SUMS_CASES); do \
	    log=$$case.$$banks.log; folder=$(PENDING_SUMS_BUILD)/mended; \
	    if ! $(call pending_sums_bench,$$folder,$$banks,$$log,+test=pending_sums +case=$$case) || \
	        [ "$$(grep -h '^BENCH' $$folder/$$log | tail -n 1)" != "BENCH PASS" ] || \
	        ! grep -q "^pending sums $$case: [1-9][0-9]* runs within the bound" $$folder/$$log; then \
	      failed="$$failed $$case/$$banks"; fi; \
	    verdict=$$(grep -h '^BENCH' $$folder/$$log | tail -n 1); \
	    echo "pending_sums +case=$$case, $$banks banks: $${verdict:-no verdict}"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "test-pending-sums: failed:$$failed (logs in $(PENDING_SUMS_BUILD)/mended)"; exit 1; fi; \
	echo "test-pending-sums passed: $(PENDING_SUMS_CASES) at $(PENDING_SUMS_BANKS) banks"

# the release 1.5 function: the exception-status and idle-flush patches on the frozen RTL, with both bench patches
test-pending-sums-negative: $(ECO_SRC)/applied $(PENDING_SUMS_TB_PATCHES)
	$(call idle_flush_copy,$(PENDING_SUMS_BUILD)/release,$(ECO_SRC))
	@rm -f $(PENDING_SUMS_BUILD)/release/patch.log
	@for patch in eco/idle_flush.patch $(PENDING_SUMS_TB_PATCHES); do \
	  patch --batch --forward -p1 -d $(PENDING_SUMS_BUILD)/release < $$patch >> $(PENDING_SUMS_BUILD)/release/patch.log 2>&1 || \
	    { cat $(PENDING_SUMS_BUILD)/release/patch.log; echo "test-pending-sums-negative: $$patch did not apply"; exit 1; }; \
	done
	@! grep -q -e "^Hunk .* with fuzz" -e "offset" $(PENDING_SUMS_BUILD)/release/patch.log || \
	  { cat $(PENDING_SUMS_BUILD)/release/patch.log; echo "test-pending-sums-negative: a patch applied only with offset or fuzz"; exit 1; }
	$(call idle_flush_derive,$(PENDING_SUMS_BUILD)/release)
	@passed=""; for banks in $(PENDING_SUMS_BANKS); do \
	  for case in $(PENDING_SUMS_CASES); do \
	    log=$$case.$$banks.log; folder=$(PENDING_SUMS_BUILD)/release; \
	    if $(call pending_sums_bench,$$folder,$$banks,$$log,+test=pending_sums +case=$$case) || \
	        ! grep -q "^BENCH FAIL.*pending sums $$case: .*still pending past the bound" $$folder/$$log; then \
	      passed="$$passed $$case/$$banks"; fi; \
	    verdict=$$(grep -h '^BENCH' $$folder/$$log | tail -n 1); \
	    echo "pending_sums +case=$$case, $$banks banks: $${verdict:-no verdict}"; \
	  done; \
	done; \
	if [ -n "$$passed" ]; then echo "test-pending-sums-negative: the release 1.5 function did not fail for lines pending past the bound:$$passed"; exit 1; fi; \
	echo "test-pending-sums-negative: the release 1.5 function left lines pending past the bound in every case at $(PENDING_SUMS_BANKS) banks"
