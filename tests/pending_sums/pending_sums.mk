# Four cases of sums left pending, as programs of the bench (eco/pending_sums_tb.patch): the window written again
# within its period (every 1,024 cycles, in consecutive cycles, shortened, and written 0), add-stores held behind a
# flag store, a line behind same-address add-stores in its bank queue, and add-stores that wait for eviction room
# while egress credits are withheld. The last three also check that no line leaves by an idle flush before the
# count can have run. Each passes on the mended copy at five, four and three banks, and the release 1.5 function
# must fail each with lines pending past the bound.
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

.PHONY: test-pending-sums test-pending-sums-negative test-pending-sums-mutants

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
	        ! grep -q "^BENCH FAIL.*pending sums $$case: [1-9][0-9]* of [0-9]* runs left lines still pending past the bound" \
          $$folder/$$log; then \
	      passed="$$passed $$case/$$banks"; fi; \
	    verdict=$$(grep -h '^BENCH' $$folder/$$log | tail -n 1); \
	    echo "pending_sums +case=$$case, $$banks banks: $${verdict:-no verdict}"; \
	  done; \
	done; \
	if [ -n "$$passed" ]; then echo "test-pending-sums-negative: the release 1.5 function did not fail for lines pending past the bound:$$passed"; exit 1; fi; \
	echo "test-pending-sums-negative: the release 1.5 function left lines pending past the bound in every case at $(PENDING_SUMS_BANKS) banks"

# Each mutant of the mend under mutants/ must fail at least one of the four cases or the bench's idle_restart
# program at each bank count that it names on a line "Banks: ..." above its diff (all of PENDING_SUMS_BANKS
# otherwise; a mutant of the divide stage names 5 and 3, since four banks have none). A run is a catch only when
# the bench ends on BENCH FAIL, and a run without a verdict stops the target. The unmutated copy must pass every
# run first. A mutant under mutants/equivalent changes no output that a bound or rule of the interface manual can
# show (its patch says why), so it is run and reported, and not counted. The mutants run PENDING_SUMS_MUTANT_JOBS
# at a time.
PENDING_SUMS_MUTANT_JOBS ?= 3
PENDING_SUMS_JUDGES := $(PENDING_SUMS_CASES) idle_restart
PENDING_SUMS_MUTANTS := $(sort $(wildcard tests/pending_sums/mutants/*.patch))
PENDING_SUMS_EQUIVALENT := $(sort $(wildcard tests/pending_sums/mutants/equivalent/*.patch))
PENDING_SUMS_VERDICTS := $(patsubst tests/pending_sums/mutants/%.patch,$(PENDING_SUMS_BUILD)/mutants/%.verdict, \
  $(PENDING_SUMS_MUTANTS) $(PENDING_SUMS_EQUIVALENT))

# $(call pending_sums_judge,FOLDER,BANKS,JUDGE): one run named by JUDGE, logged as JUDGE.BANKS.log in FOLDER
pending_sums_judge = $(call pending_sums_bench,$(1),$(2),$(3).$(2).log,$$(if [ $(3) = idle_restart ]; then \
  echo +test=idle_restart; else echo +test=pending_sums +case=$(3); fi))

# $(call pending_sums_verdict,FOLDER,BANKS,JUDGE): right after the run, pass for a clean end on BENCH PASS, fail
# for BENCH FAIL and none for a run that ended otherwise
pending_sums_verdict = status=$$?; verdict=$$(grep -h '^BENCH' $(1)/$(3).$(2).log | tail -n 1); \
  case "$$status $$verdict" in "0 BENCH PASS") result=pass;; *" BENCH FAIL"*) result=fail;; *) result=none;; esac

test-pending-sums-mutants: $(ECO2_SRC)/applied
	@rm -rf $(PENDING_SUMS_BUILD)/mutants
	$(call idle_flush_copy,$(PENDING_SUMS_BUILD)/mutants/base,$(ECO2_SRC))
	$(call idle_flush_derive,$(PENDING_SUMS_BUILD)/mutants/base)
	@$(MAKE) --no-print-directory -j$(PENDING_SUMS_MUTANT_JOBS) $(PENDING_SUMS_BUILD)/mutants/base.verdict \
	  $(PENDING_SUMS_VERDICTS)
	@cat $(PENDING_SUMS_BUILD)/mutants/base.verdict $(PENDING_SUMS_VERDICTS)
	@survivors=$$(sed -n 's/^survived \([^:]*\):.*/\1/p' $(PENDING_SUMS_VERDICTS)); \
	if [ -n "$$survivors" ]; then echo "test-pending-sums-mutants: not caught at every bank count:" $$survivors; exit 1; fi; \
	echo "test-pending-sums-mutants: $(words $(PENDING_SUMS_MUTANTS)) of $(words $(PENDING_SUMS_MUTANTS)) mutants caught, $(words $(PENDING_SUMS_EQUIVALENT)) equivalent ones run"

$(PENDING_SUMS_BUILD)/mutants/base.verdict:
	@folder=$(@:.verdict=); failed=""; \
	for banks in $(PENDING_SUMS_BANKS); do \
	  for judge in $(PENDING_SUMS_JUDGES); do \
	    $(call pending_sums_judge,$$folder,$$banks,$$judge); \
	    $(call pending_sums_verdict,$$folder,$$banks,$$judge); \
	    [ $$result = pass ] || failed="$$failed $$judge/$$banks"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "test-pending-sums-mutants: the unmutated copy fails:$$failed (logs in $$folder)"; exit 1; fi; \
	echo "unmutated copy: passes $(PENDING_SUMS_JUDGES) at $(PENDING_SUMS_BANKS) banks" > $@

$(PENDING_SUMS_BUILD)/mutants/%.verdict: tests/pending_sums/mutants/%.patch
	@folder=$(@:.verdict=); name=$$(basename $*); rm -rf $$folder; mkdir -p $$folder; \
	cp -r $(PENDING_SUMS_BUILD)/mutants/base/rtl $(PENDING_SUMS_BUILD)/mutants/base/tb $$folder/; \
	patch --batch --forward -p1 -d $$folder < $< > $$folder/patch.log 2>&1 || \
	  { cat $$folder/patch.log; echo "test-pending-sums-mutants: $< does not apply"; exit 1; }; \
	counts=$$(sed -n -e '/^--- /q' -e 's/^Banks: //p' $<); counts=$${counts:-$(PENDING_SUMS_BANKS)}; \
	report=""; caught=0; \
	for banks in $$counts; do \
	  failing=""; \
	  for judge in $(PENDING_SUMS_JUDGES); do \
	    $(call pending_sums_judge,$$folder,$$banks,$$judge); \
	    $(call pending_sums_verdict,$$folder,$$banks,$$judge); \
	    [ $$result != none ] || { echo "test-pending-sums-mutants: $$name, $$judge at $$banks banks ended without a verdict"; \
	      tail -n 5 $$folder/$$judge.$$banks.log; exit 1; }; \
	    [ $$result = pass ] || failing="$$failing $$judge"; \
	  done; \
	  if [ -n "$$failing" ]; then caught=$$((caught + 1)); report="$$report $$banks banks: fails$$failing;"; \
	  else report="$$report $$banks banks: passes;"; fi; \
	done; \
	case $< in */equivalent/*) status=equivalent; name="$$name (not counted)";; \
	  *) if [ $$caught -eq $$(echo $$counts | wc -w) ]; then status=caught; else status=survived; fi;; esac; \
	echo "$$status $$name:$$report" > $@
