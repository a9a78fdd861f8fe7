# exception-status ECO on the routed macro of release 1.1
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/exceptions.patch
ECO_TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.v))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth/rau.synth.v

.PHONY: eco-source eco-synth

# the frozen RTL and testbench, copied and patched
eco-source: $(ECO_SRC)/applied

$(eval $(call content_stamp,eco.source,$(RTL_FILES) $(ECO_TB_FILES) $(ECO_PATCH),))

$(ECO_SRC)/applied: $(STAMPS)/eco.source
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	patch --batch --forward -p1 -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_DIR)/patch.log || { cat $(ECO_DIR)/patch.log; exit 1; }
	@touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

# the patched copy, synthesized with the settings of the release
eco-synth: $(ECO_SYNTH)

$(eval $(call content_stamp,eco.synth,$(ECO_SRC)/applied $(ECO_RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) NUM_BANKS=$(NUM_BANKS) $(SYNTH_LIBS) $(SYNTH_LEFS)))

$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(STAMPS)/eco.synth
	$(call synthesize,rau,$(@D),$(FUNC_SDC),NUM_BANKS=$(NUM_BANKS),)

# the bench of the patched copy, as every landing runs it
.PHONY: eco-bench
eco-bench: eco-source
	$(SIGNOFF) run signoff/rau_eco.toml --only lock,design,bench --out build/signoff/eco.bench

# the constraints of the ECO level on its resynthesized netlist
.PHONY: eco-early
eco-early: $(ECO_SYNTH)
	$(SIGNOFF) run signoff/rau_eco.toml --early $(ECO_SYNTH) --out build/signoff/rau_eco.early

# layout stages of the ECO, from the routed database of the release to eco_final
ECO_PHYS := $(ECO_DIR)/phys
-include flow_eco/layout.mk

# The ECO layout is laid out under the names of the frozen flow's last stage, so that the hand-off views, the own
# checks and the pair are made by the same rules as for the release. The sub-make must never rebuild these files
# from the frozen flow's stages, so it takes them as they are.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FINAL := $(ECO_DIR)/final
ECO_VIEWS := $(ECO_DIR)/views
# Since the sub-make takes them as old, what it builds from them by date (the GDS, the views' netlist,
# parasitics and pin order, and the pair's timing and array latency) is removed whenever they change.
ECO_LAYOUT_FILES := $(ECO_LAYOUT)/9_finish.odb $(ECO_LAYOUT)/9_finish.def $(ECO_LAYOUT)/9_finish.v \
  $(ECO_LAYOUT)/9_finish.spef $(ECO_LAYOUT)/6_scan_chains.txt $(ECO_LAYOUT)/2_scan_swap.def
ECO_MAKE = $(MAKE) --no-print-directory PHYS_DIR=$(ECO_LAYOUT) FINAL_DIR=$(ECO_FINAL) VIEWS_DIR=$(ECO_VIEWS) \
  PAIR_DIR=$(ECO_DIR)/pair PAIR_FINAL_DIR=$(ECO_DIR)/rau_pair/final \
  PAIR_LATENCY=$(ECO_DIR)/rau_pair/timing/array_latency.tcl $(foreach file,$(ECO_LAYOUT_FILES),-o $(file))

$(ECO_LAYOUT)/9_finish.%: $(ECO_PHYS)/eco_final.%
	@mkdir -p $(@D)/reports
	rm -rf $(ECO_FINAL)/rau.gds $(ECO_DIR)/pair/flat $(ECO_DIR)/rau_pair/timing $(ECO_VIEWS)/check/pair \
	  $(ECO_VIEWS)/rau.v $(ECO_VIEWS)/rau.spef $(ECO_VIEWS)/rau_*.spef $(ECO_VIEWS)/rau_pins.csv
	cp $< $@

$(ECO_LAYOUT)/6_scan_chains.txt: $(ECO_PHYS)/eco_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# the placement that the floorplan check compares keep-outs and chains against
$(ECO_LAYOUT)/2_scan_swap.def: $(PHYS_DIR)/2_scan_swap.def
	@mkdir -p $(@D)
	cp $< $@

# in the sub-make, the frozen flow's rule for this file must not take it from the release layout
ifneq ($(FINAL_DIR),$(ECO_FINAL))
$(ECO_FINAL)/rau.def: $(ECO_PHYS)/eco_final.def
	@mkdir -p $(@D)
	cp $< $@
endif

.PHONY: eco-final eco-views eco-checks eco-pair-layout

eco-final: $(ECO_LAYOUT_FILES) $(ECO_FINAL)/rau.def
	$(ECO_MAKE) $(ECO_FINAL)/rau.gds

eco-views: eco-final
	$(ECO_MAKE) views

# the own checks of the release, run on the ECO layout
eco-checks: eco-final eco-views eco-pair-layout eco-views-pins eco-views-pins-negative eco-equiv eco-banks eco-banks-negative \
    eco-overflow-proof eco-overflow-proof-negative
	$(ECO_MAKE) phys-check-final clock-tree-check clock-tree-check-negative views-check views-check-negative \
	  pair-flat-timing pair-flat-timing-negative
	$(PYTHON) scripts/check_targets.py --start $(ECO_LAYOUT)/2_scan_swap.def --layout $(ECO_FINAL)/rau.def \
	  --netlist $(ECO_LAYOUT)/9_finish.v --liberty $(foreach corner,SS TT FF,$(ECO_VIEWS)/rau_$(corner).lib)
	$(MAKE) --no-print-directory scan-sim scan-sim-negative SCAN_NETLIST=$(ECO_LAYOUT)/9_finish.v \
	  SCAN_CHAINS=$(ECO_LAYOUT)/6_scan_chains.txt SCAN_BUILD=$(ECO_DIR)/scan

eco-pair-layout: eco-views eco-pair-faults
	$(ECO_MAKE) pair-layout

# the pair's planted faults, with their paths moved into the patched copy
ECO_PAIR_FAULTS := $(patsubst tests/pair_faults/%,$(ECO_DIR)/pair_faults/%,$(wildcard tests/pair_faults/*.patch))

.PHONY: eco-pair-faults
eco-pair-faults: $(ECO_PAIR_FAULTS)

$(ECO_DIR)/pair_faults/%.patch: tests/pair_faults/%.patch
	@mkdir -p $(@D)
	sed -e 's|^--- a/rtl/|--- a/$(ECO_SRC)/rtl/|' -e 's|^+++ b/rtl/|+++ b/$(ECO_SRC)/rtl/|' $< > $@

# the ECO leaves the pins alone: the abstract's pins and the pin order must equal the release's
.PHONY: eco-views-pins eco-views-pins-negative
eco-views-pins: eco-views views
	$(PYTHON) scripts/compare_pins.py $(VIEWS_DIR)/rau.lef $(ECO_VIEWS)/rau.lef $(VIEWS_DIR)/rau_pins.csv $(ECO_VIEWS)/rau_pins.csv

# a copy of the ECO abstract with one pin moved by one track must be rejected
eco-views-pins-negative: eco-views views
	@mkdir -p $(ECO_DIR)/negative
	$(PYTHON) scripts/compare_pins.py --move-pin "thru_e_data[7]" $(ECO_VIEWS)/rau.lef $(ECO_DIR)/negative/rau.lef
	@if $(PYTHON) scripts/compare_pins.py $(VIEWS_DIR)/rau.lef $(ECO_DIR)/negative/rau.lef $(VIEWS_DIR)/rau_pins.csv \
	    $(ECO_VIEWS)/rau_pins.csv > $(ECO_DIR)/negative/pins.log 2>&1; then \
	  cat $(ECO_DIR)/negative/pins.log; echo "eco-views-pins-negative: the moved pin passed"; exit 1; \
	fi
	@grep -q "thru_e_data\[7\]" $(ECO_DIR)/negative/pins.log || \
	  { cat $(ECO_DIR)/negative/pins.log; echo "eco-views-pins-negative: no fault reported for thru_e_data[7]"; exit 1; }
	@echo "eco-views-pins-negative: the moved pin was rejected"


# the adder's overflow and NaN flags proved against its packed sum for every pair of operands, and a copy with the
# overflow taken at exponent 253 that the proof must reject
ECO_PROOF_DIR := $(ECO_DIR)/overflow
ECO_PROOF_FILES := tests/overflow/overflow.sby tests/overflow/overflow_proof.sv tests/overflow/clock_gate_stub.sv

.PHONY: eco-overflow-proof eco-overflow-proof-negative
eco-overflow-proof: $(ECO_SRC)/applied
	@rm -rf $(ECO_PROOF_DIR)/pass
	@mkdir -p $(ECO_PROOF_DIR)/pass
	cp $(ECO_PROOF_FILES) $(ECO_SRC)/rtl/rau_fp32_add.sv $(ECO_PROOF_DIR)/pass/
	cd $(ECO_PROOF_DIR)/pass && sby -f overflow.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	@grep "DONE" $(ECO_PROOF_DIR)/pass/sby.log

eco-overflow-proof-negative: $(ECO_SRC)/applied
	@rm -rf $(ECO_PROOF_DIR)/negative
	@mkdir -p $(ECO_PROOF_DIR)/negative
	cp $(ECO_PROOF_FILES) $(ECO_PROOF_DIR)/negative/
	sed "s/stage_exponent == 8'd254/stage_exponent == 8'd253/" $(ECO_SRC)/rtl/rau_fp32_add.sv > $(ECO_PROOF_DIR)/negative/rau_fp32_add.sv
	@! cmp -s $(ECO_SRC)/rtl/rau_fp32_add.sv $(ECO_PROOF_DIR)/negative/rau_fp32_add.sv || \
	  { echo "eco-overflow-proof-negative: the overflow term was not found"; exit 1; }
	@if cd $(ECO_PROOF_DIR)/negative && sby -f overflow.sby > sby.log 2>&1; then \
	  echo "eco-overflow-proof-negative: the broken overflow term passed"; exit 1; fi
	@grep -q "failed assertion" $(ECO_PROOF_DIR)/negative/sby.log || \
	  { tail -n 20 $(ECO_PROOF_DIR)/negative/sby.log; echo "eco-overflow-proof-negative: no failed assertion"; exit 1; }
	@echo "eco-overflow-proof-negative: the overflow term at exponent 253 was rejected"

# the patched bench at three and four banks
-include tests/eco.mk
