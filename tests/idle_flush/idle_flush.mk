# The interface manual bounds every line pending when an idle period falls due: it leaves egress within
# C + 256 + N + 64 cycles of the last ingress flit before that period, also when the period falls due while a flush
# pass still runs. The directed test lets a second idle period fall due in a running pass, and the bench's
# idle_restart program (eco/idle_flush_tb.patch) does so at the first set, midway, at the last set and while the pass
# waits for eviction room. Both pass at five and four banks on the fixed copy. The release 1.2 function drops a start
# that meets a running pass, so both must fail on it, and so must every mutant of the fix under mutants/.
IDLE_FLUSH_BUILD := build/tests/idle_flush
IDLE_FLUSH_BANKS ?= 5 4
IDLE_FLUSH_THREADS ?= 2
IDLE_FLUSH_MOMENTS := first middle last close wait flag
IDLE_FLUSH_TB_PATCH := eco/idle_flush_tb.patch
IDLE_FLUSH_MUTANTS := $(sort $(wildcard tests/idle_flush/mutants/*.patch))
IDLE_FLUSH_EQUIVALENT := $(sort $(wildcard tests/idle_flush/mutants/equivalent/*.patch))
IDLE_FLUSH_RTL := $(filter-out rtl/rau_pair.sv,$(RTL_FILES))
IDLE_FLUSH_MODELS := $(abspath $(sort $(wildcard tb/models/*.v)))

# $(call idle_flush_derive,FOLDER): the bench of the copy in FOLDER made for the derivative's top, as flow_4bank does
define idle_flush_derive
	@sed -e 's/^module rau_tb;/module rau_4bank_tb;/' -e 's/^  localparam int BUILT_BANKS = 5;/  localparam int BUILT_BANKS = 4;/' \
	  -e 's/^  rau dut (/  rau_4bank dut (/' $(1)/tb/rau_tb.sv > $(1)/tb/rau_4bank_tb.sv
	@test "$$(grep -c -e '^module rau_4bank_tb;' -e '^  localparam int BUILT_BANKS = 4;' -e '^  rau_4bank dut (' \
	  $(1)/tb/rau_4bank_tb.sv)" = 3 || { echo "$(1): the bench no longer has the lines that the derivative changes"; exit 1; }
endef

# $(call idle_flush_copy,FOLDER,SOURCES): the rtl and tb of SOURCES
define idle_flush_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(2)/rtl $(2)/tb $(1)/
endef

# $(call idle_flush_bench,FOLDER,BANKS,LOG,PLUSARGS): one run of the bench on the copy in FOLDER, which passes when
# the simulator ends cleanly and the last verdict line is BENCH PASS
idle_flush_bench = ( cd $(1) && if [ $(2) = 4 ]; then top=rau_4bank_tb; derivative=$(abspath rtl_4bank/rau_4bank.sv); \
  else top=rau_tb; derivative=; fi; \
  $(SIM_RUN) $(SIM_THREADS) $(IDLE_FLUSH_THREADS) $(IDLE_FLUSH_RTL) $$derivative $(IDLE_FLUSH_MODELS) -Itb tb/$$top.sv \
    $(SIM_TOP) $$top +banks=$(2) $(4) > $(3) 2>&1 && [ "$$(grep -h '^BENCH' $(3) | tail -n 1)" = "BENCH PASS" ] )

# $(call idle_flush_directed,FOLDER,BANKS,LOG): the directed test on the copy in FOLDER
idle_flush_directed = ( cd $(1) && $(SIM_RUN) $(SIM_THREADS) $(IDLE_FLUSH_THREADS) $(IDLE_FLUSH_RTL) $(IDLE_FLUSH_MODELS) \
  -Itb $(abspath tests/idle_flush/idle_flush_tb.sv) $(SIM_TOP) idle_flush_tb $(SIM_PARAMETER) BANKS=$(2) > $(3) 2>&1 && \
  grep -q "^idle flush: PASS" $(3) )

.PHONY: test-idle-flush test-idle-flush-negative test-idle-flush-mutants

test-idle-flush: $(ECO2_SRC)/applied
	$(call idle_flush_copy,$(IDLE_FLUSH_BUILD)/fixed,$(ECO2_SRC))
	$(call idle_flush_derive,$(IDLE_FLUSH_BUILD)/fixed)
	@failed=""; for banks in $(IDLE_FLUSH_BANKS); do \
	  $(call idle_flush_directed,$(IDLE_FLUSH_BUILD)/fixed,$$banks,directed.$$banks.log) || failed="$$failed directed/$$banks"; \
	  grep -h "^idle flush: [0-9]" $(IDLE_FLUSH_BUILD)/fixed/directed.$$banks.log || tail -n 5 $(IDLE_FLUSH_BUILD)/fixed/directed.$$banks.log; \
	  $(call idle_flush_bench,$(IDLE_FLUSH_BUILD)/fixed,$$banks,idle_restart.$$banks.log,+test=idle_restart) || \
	    failed="$$failed idle_restart/$$banks"; \
	  echo "idle_restart, $$banks banks: $$(grep -h '^BENCH' $(IDLE_FLUSH_BUILD)/fixed/idle_restart.$$banks.log | tail -n 1)"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-idle-flush: failed:$$failed (logs in $(IDLE_FLUSH_BUILD)/fixed)"; exit 1; fi; \
	echo "test-idle-flush passed at $(IDLE_FLUSH_BANKS) banks"

# the release 1.2 function, with the bench patch applied to a copy of its testbench, must leave words pending in
# the directed test and fail every kind of case of the bench but the flag store's, which it already meets
test-idle-flush-negative: $(ECO_SRC)/applied $(IDLE_FLUSH_TB_PATCH)
	$(call idle_flush_copy,$(IDLE_FLUSH_BUILD)/release,$(ECO_SRC))
	@patch --batch --forward -p1 -d $(IDLE_FLUSH_BUILD)/release < $(IDLE_FLUSH_TB_PATCH) > $(IDLE_FLUSH_BUILD)/release/patch.log 2>&1 && \
	  ! grep -q -e "^Hunk .* with fuzz" -e "offset" $(IDLE_FLUSH_BUILD)/release/patch.log || \
	  { cat $(IDLE_FLUSH_BUILD)/release/patch.log; echo "test-idle-flush-negative: $(IDLE_FLUSH_TB_PATCH) did not apply cleanly"; exit 1; }
	$(call idle_flush_derive,$(IDLE_FLUSH_BUILD)/release)
	@failed=""; for banks in $(IDLE_FLUSH_BANKS); do \
	  if $(call idle_flush_directed,$(IDLE_FLUSH_BUILD)/release,$$banks,directed.$$banks.log) || \
	      ! grep -q "^idle flush: .*, [1-9][0-9]* words pending" $(IDLE_FLUSH_BUILD)/release/directed.$$banks.log; then \
	    failed="$$failed directed/$$banks"; fi; \
	  grep -h "^idle flush: [0-9]" $(IDLE_FLUSH_BUILD)/release/directed.$$banks.log; \
	  for moment in all $(filter-out flag,$(IDLE_FLUSH_MOMENTS)); do \
	    log=idle_restart.$$moment.$$banks.log; \
	    if $(call idle_flush_bench,$(IDLE_FLUSH_BUILD)/release,$$banks,$$log,+test=idle_restart +moment=$$moment) || \
	        ! grep -q "^BENCH FAIL.*still pending" $(IDLE_FLUSH_BUILD)/release/$$log; then failed="$$failed $$moment/$$banks"; fi; \
	    echo "idle_restart +moment=$$moment, $$banks banks: $$(grep -h '^BENCH' $(IDLE_FLUSH_BUILD)/release/$$log | tail -n 1)"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "test-idle-flush-negative: the release 1.2 function passed:$$failed"; exit 1; fi; \
	echo "test-idle-flush-negative: the release 1.2 function failed every run with lines pending past the bound"

# Each mutant of the fix must fail the bench's idle_restart or flag_idle run at five and at four banks. The run of
# each kind of idle_restart case tells which caught it. A mutant under mutants/equivalent changes no output that the
# bound or the rule can show (its patch says why), so it is run and reported, and not counted.
test-idle-flush-mutants: $(ECO2_SRC)/applied
	$(call idle_flush_copy,$(IDLE_FLUSH_BUILD)/mutants/base,$(ECO2_SRC))
	$(call idle_flush_derive,$(IDLE_FLUSH_BUILD)/mutants/base)
	@survivors=""; for mutant in $(IDLE_FLUSH_MUTANTS) $(IDLE_FLUSH_EQUIVALENT); do \
	  name=$$(basename $$mutant .patch); folder=$(IDLE_FLUSH_BUILD)/mutants/$$name; \
	  rm -rf $$folder; cp -r $(IDLE_FLUSH_BUILD)/mutants/base $$folder; \
	  patch --batch --forward -p1 -d $$folder < $$mutant > $$folder/patch.log 2>&1 || \
	    { cat $$folder/patch.log; echo "test-idle-flush-mutants: $$mutant does not apply"; exit 1; }; \
	  verdict=""; caught=0; \
	  for banks in $(IDLE_FLUSH_BANKS); do \
	    failing=""; \
	    if ! $(call idle_flush_bench,$$folder,$$banks,idle_restart.$$banks.log,+test=idle_restart); then \
	      moments=""; \
	      for moment in $(IDLE_FLUSH_MOMENTS); do \
	        $(call idle_flush_bench,$$folder,$$banks,idle_restart.$$moment.$$banks.log,+test=idle_restart +moment=$$moment) || \
	          moments="$$moments $$moment"; \
	      done; \
	      failing=" idle_restart +moment=$${moments# }"; \
	    fi; \
	    $(call idle_flush_bench,$$folder,$$banks,flag_idle.$$banks.log,+test=flag_idle) || failing="$$failing, flag_idle"; \
	    if [ -n "$$failing" ]; then caught=$$((caught + 1)); verdict="$$verdict $$banks banks: fails$${failing#,};"; \
	    else verdict="$$verdict $$banks banks: passes;"; fi; \
	  done; \
	  case $$mutant in */equivalent/*) echo "$$name (equivalent, not counted):$$verdict";; \
	    *) echo "$$name:$$verdict"; [ $$caught -eq $(words $(IDLE_FLUSH_BANKS)) ] || survivors="$$survivors $$name";; esac; \
	done; \
	if [ -n "$$survivors" ]; then echo "test-idle-flush-mutants: not caught at every bank count:$$survivors"; exit 1; fi; \
	echo "test-idle-flush-mutants: $(words $(IDLE_FLUSH_MUTANTS)) of $(words $(IDLE_FLUSH_MUTANTS)) mutants caught at $(IDLE_FLUSH_BANKS) banks"
