MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# run name, model, constant settings, text that the log must contain
define murphi_run
.PHONY: model-$(1)
model-$(1):
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach s,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(s))):\).*;/\1 $(word 2,$(subst =, ,$(s)));/') murphi/$(2).m > $(MODEL_BUILD)/$(1).m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || true
	grep -E 'rules fired in' $(MODEL_BUILD)/$(1).log
	grep -q '$(4)' $(MODEL_BUILD)/$(1).log || { echo "$(1): expected '$(4)'"; exit 1; }
	@echo "$(1): $(4)"

MODEL_RUNS += model-$(1)
endef

$(eval $(call murphi_run,link_order,link_order,,No error found))
$(eval $(call murphi_run,link_flag_before_evictions,link_order,FAULT_FLAG_BEFORE_EVICTIONS=true,flag store sent before an older item))
$(eval $(call murphi_run,link_credit_counter_on_tree,link_order,FAULT_CREDIT_COUNTER_ON_TREE=true,liveness property .* violated))

# the drain check of the bank model runs without later idle flush starts, and those run without the drain check,
# to keep each run within its time-out
$(eval $(call murphi_run,bank_pipeline,bank_pipeline,LATER_FLUSH_STARTS=false,No error found))
$(eval $(call murphi_run,bank_later_flush_starts,bank_pipeline,DRAIN_CHECK=false,No error found))
$(eval $(call murphi_run,bank_room_without_issuer,bank_pipeline,FAULT_ROOM_WITHOUT_ISSUER=true EVICT_DEPTH=1,eviction buffer overflow))
$(eval $(call murphi_run,bank_sweep_without_reserve,bank_pipeline,FAULT_SWEEP_WITHOUT_RESERVE=true,lone add-store did not issue))
$(eval $(call murphi_run,bank_no_old_hit_eviction,bank_pipeline,FAULT_NO_OLD_HIT_EVICTION=true,old line still pending after a full aging pass))
$(eval $(call murphi_run,bank_flag_on_empty_sweep,bank_pipeline,FAULT_FLAG_ON_EMPTY_SWEEP=true,flag store sent before an older term))
$(eval $(call murphi_run,bank_aging_skips_on_port,bank_pipeline,AGING_SKIPS_ON_PORT_AND_ROOM=true,old line still pending after a full aging pass))
$(eval $(call murphi_run,bank_flush_start_dropped,bank_pipeline,FAULT_FLUSH_START_DROPPED=true DRAIN_CHECK=false,line dirty at a later idle flush start still pending when the pass ends))
$(eval $(call murphi_run,bank_flush_last_ignores_advance,bank_pipeline,FAULT_LAST_IGNORES_ADVANCE=true DRAIN_CHECK=false,line dirty at a later idle flush start still pending when the pass ends))

.PHONY: model model-self-test model-cases

model-self-test:
	python3 model/rau_model.py --self-test

# the committed vectors must match what the generator writes now
model-cases:
	mkdir -p $(MODEL_BUILD)/cases
	python3 model/gen_cases.py --out $(MODEL_BUILD)/cases
	cmp $(MODEL_BUILD)/cases/fp_add.hex tests/cases/fp_add.hex
	cmp $(MODEL_BUILD)/cases/canon.hex tests/cases/canon.hex

model: model-self-test model-cases $(MODEL_RUNS)
