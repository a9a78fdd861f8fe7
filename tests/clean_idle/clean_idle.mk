# The bench's flag_idle program (eco/clean_idle_tb.patch) sends a flag store into a clean idle block and a second
# one at distances across the pass that an idle period over a clean block would start, also after a block made
# clean by an idle flush, after a configuration write or status read over a clean block, and in a pass that has
# swept the block clean. Every such flag store must leave egress 265 cycles after its flit (interface manual,
# section Flag stores). A flag store right behind add-stores must leave as many cycles after its flit at every idle
# flush count as with the idle flush off, since no idle period falls due while it is in progress.
CLEAN_IDLE_BUILD := build/tests/clean_idle
CLEAN_IDLE_BANKS ?= 5 4 3
CLEAN_IDLE_TB_PATCHES := eco/idle_flush_tb.patch eco/pending_sums_tb.patch eco/clean_idle_tb.patch
CLEAN_IDLE_PASSED := ^flag idle: [1-9][0-9]* runs at 265 cycles
CLEAN_IDLE_MISSED := ^BENCH FAIL.*flag idle: flag store left after [0-9]* cycles, not 265 (count [0-9]*, k [0-9]*

# $(call clean_idle_program,FOLDER,BANKS,LOG): the flag_idle program on the copy in FOLDER
clean_idle_program = $(call pending_sums_bench,$(1),$(2),$(3),+test=flag_idle)

.PHONY: test-clean-idle test-clean-idle-negative test-clean-idle-mutants

test-clean-idle: $(ECO2_SRC)/applied
	$(call idle_flush_copy,$(CLEAN_IDLE_BUILD)/mended,$(ECO2_SRC))
	$(call idle_flush_derive,$(CLEAN_IDLE_BUILD)/mended)
	@failed=""; folder=$(CLEAN_IDLE_BUILD)/mended; for banks in $(CLEAN_IDLE_BANKS); do \
	  log=flag_idle.$$banks.log; \
	  if ! $(call clean_idle_program,$$folder,$$banks,$$log) || \
	      [ "$$(grep -h '^BENCH' $$folder/$$log | tail -n 1)" != "BENCH PASS" ] || \
	      ! grep -q "$(CLEAN_IDLE_PASSED)" $$folder/$$log; then \
	    failed="$$failed $$banks"; fi; \
	  verdict=$$(grep -h '^BENCH' $$folder/$$log | tail -n 1); summary=$$(grep -h '^flag idle: [0-9]' $$folder/$$log | tail -n 1); \
	  echo "flag_idle, $$banks banks: $${verdict:-no verdict}$${summary:+ ($$summary)}"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-clean-idle: failed at banks:$$failed (logs in $$folder)"; exit 1; fi; \
	echo "test-clean-idle passed at $(CLEAN_IDLE_BANKS) banks"

# the release 1.6 function: the exception-status patch in $(ECO_SRC), then the idle-flush and pending-sums patches and
# the three bench patches, without the clean-idle patch
test-clean-idle-negative: $(ECO_SRC)/applied $(CLEAN_IDLE_TB_PATCHES)
	$(call idle_flush_copy,$(CLEAN_IDLE_BUILD)/release,$(ECO_SRC))
	@rm -f $(CLEAN_IDLE_BUILD)/release/patch.log
	@for patch in eco/idle_flush.patch eco/pending_sums.patch $(CLEAN_IDLE_TB_PATCHES); do \
	  patch --batch --forward -p1 -d $(CLEAN_IDLE_BUILD)/release < $$patch >> $(CLEAN_IDLE_BUILD)/release/patch.log 2>&1 || \
	    { cat $(CLEAN_IDLE_BUILD)/release/patch.log; echo "test-clean-idle-negative: $$patch did not apply"; exit 1; }; \
	done
	@! grep -q -e "^Hunk .* with fuzz" -e "offset" $(CLEAN_IDLE_BUILD)/release/patch.log || \
	  { cat $(CLEAN_IDLE_BUILD)/release/patch.log; echo "test-clean-idle-negative: a patch applied only with offset or fuzz"; exit 1; }
	$(call idle_flush_derive,$(CLEAN_IDLE_BUILD)/release)
	@passed=""; folder=$(CLEAN_IDLE_BUILD)/release; for banks in $(CLEAN_IDLE_BANKS); do \
	  log=flag_idle.$$banks.log; \
	  if $(call clean_idle_program,$$folder,$$banks,$$log) || ! grep -q "$(CLEAN_IDLE_MISSED)" $$folder/$$log; then \
	    passed="$$passed $$banks"; fi; \
	  verdict=$$(grep -h '^BENCH' $$folder/$$log | tail -n 1); \
	  echo "flag_idle on release 1.6, $$banks banks: $${verdict:-no verdict}"; \
	done; \
	if [ -n "$$passed" ]; then echo "test-clean-idle-negative: the release 1.6 function did not fail on a flag store's latency at banks:$$passed"; exit 1; fi; \
	echo "test-clean-idle-negative: the release 1.6 function failed flag_idle on a flag store's latency at $(CLEAN_IDLE_BANKS) banks"

# Each mutant of the mend under mutants/ must fail flag_idle, idle_restart or a case of pending_sums at every bank
# count, after the unmutated copy has passed all of them. A run is a catch only when the bench ends on BENCH FAIL,
# and a run without a verdict stops the target. A mutant under mutants/equivalent changes no output (its patch says
# why), so it is run and reported, and not counted. The mutants run CLEAN_IDLE_MUTANT_JOBS at a time, each
# simulator run on $(PENDING_SUMS_THREADS) threads.
CLEAN_IDLE_MUTANT_JOBS ?= 2
CLEAN_IDLE_JUDGES := flag_idle idle_restart $(PENDING_SUMS_CASES)
CLEAN_IDLE_MUTANTS := $(sort $(wildcard tests/clean_idle/mutants/*.patch))
CLEAN_IDLE_EQUIVALENT := $(sort $(wildcard tests/clean_idle/mutants/equivalent/*.patch))
CLEAN_IDLE_VERDICTS := $(patsubst tests/clean_idle/mutants/%.patch,$(CLEAN_IDLE_BUILD)/mutants/%.verdict, \
  $(CLEAN_IDLE_MUTANTS) $(CLEAN_IDLE_EQUIVALENT))

# $(call clean_idle_judge,FOLDER,BANKS,JUDGE): one run named by JUDGE, logged as JUDGE.BANKS.log in FOLDER
clean_idle_judge = $(call pending_sums_bench,$(1),$(2),$(3).$(2).log,$$(if [ $(3) = flag_idle ] || [ $(3) = idle_restart ]; \
  then echo +test=$(3); else echo +test=pending_sums +case=$(3); fi))

test-clean-idle-mutants: $(ECO2_SRC)/applied
	@rm -rf $(CLEAN_IDLE_BUILD)/mutants
	$(call idle_flush_copy,$(CLEAN_IDLE_BUILD)/mutants/base,$(ECO2_SRC))
	$(call idle_flush_derive,$(CLEAN_IDLE_BUILD)/mutants/base)
	@$(MAKE) --no-print-directory -j$(CLEAN_IDLE_MUTANT_JOBS) $(CLEAN_IDLE_VERDICTS)
	@cat $(CLEAN_IDLE_BUILD)/mutants/base.verdict $(CLEAN_IDLE_VERDICTS)
	@survivors=$$(sed -n 's/^survived \([^:]*\):.*/\1/p' $(CLEAN_IDLE_VERDICTS)); \
	if [ -n "$$survivors" ]; then echo "test-clean-idle-mutants: not caught at every bank count:" $$survivors; exit 1; fi; \
	echo "test-clean-idle-mutants: $(words $(CLEAN_IDLE_MUTANTS)) of $(words $(CLEAN_IDLE_MUTANTS)) mutants caught at $(CLEAN_IDLE_BANKS) banks, $(words $(CLEAN_IDLE_EQUIVALENT)) equivalent ones run"

$(CLEAN_IDLE_BUILD)/mutants/base.verdict:
	@folder=$(@:.verdict=); failed=""; \
	for banks in $(CLEAN_IDLE_BANKS); do \
	  for judge in $(CLEAN_IDLE_JUDGES); do \
	    $(call clean_idle_judge,$$folder,$$banks,$$judge); \
	    $(call pending_sums_verdict,$$folder,$$banks,$$judge); \
	    [ $$result = pass ] || failed="$$failed $$judge/$$banks"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "test-clean-idle-mutants: the unmutated copy fails:$$failed (logs in $$folder)"; exit 1; fi; \
	echo "unmutated copy: passes $(CLEAN_IDLE_JUDGES) at $(CLEAN_IDLE_BANKS) banks" > $@

$(CLEAN_IDLE_BUILD)/mutants/%.verdict: tests/clean_idle/mutants/%.patch $(CLEAN_IDLE_BUILD)/mutants/base.verdict
	@folder=$(@:.verdict=); name=$$(basename $*); rm -rf $$folder; mkdir -p $$folder; \
	cp -r $(CLEAN_IDLE_BUILD)/mutants/base/rtl $(CLEAN_IDLE_BUILD)/mutants/base/tb $$folder/; \
	patch --batch --forward -p1 -d $$folder < $< > $$folder/patch.log 2>&1 && \
	  ! grep -q -e "^Hunk .* with fuzz" -e "offset" $$folder/patch.log || \
	  { cat $$folder/patch.log; echo "test-clean-idle-mutants: $< does not apply cleanly"; exit 1; }; \
	report=""; caught=0; \
	for banks in $(CLEAN_IDLE_BANKS); do \
	  failing=""; \
	  for judge in $(CLEAN_IDLE_JUDGES); do \
	    $(call clean_idle_judge,$$folder,$$banks,$$judge); \
	    $(call pending_sums_verdict,$$folder,$$banks,$$judge); \
	    [ $$result != none ] || { echo "test-clean-idle-mutants: $$name, $$judge at $$banks banks ended without a verdict"; \
	      tail -n 5 $$folder/$$judge.$$banks.log; exit 1; }; \
	    [ $$result = pass ] || failing="$$failing $$judge"; \
	  done; \
	  if [ -n "$$failing" ]; then caught=$$((caught + 1)); report="$$report $$banks banks: fails$$failing;"; \
	  else report="$$report $$banks banks: passes;"; fi; \
	done; \
	case $< in */equivalent/*) status=equivalent; name="$$name (not counted)";; \
	  *) if [ $$caught -eq $(words $(CLEAN_IDLE_BANKS)) ]; then status=caught; else status=survived; fi;; esac; \
	echo "$$status $$name:$$report" > $@
