# hand-off views, pair layout and own checks of the four-bank derivative, made by the release's rules
DERIV_PAIR_TOP := rau_pair_4bank
DERIV_PAIR_SYNTH := $(DERIV_DIR)/rau_pair/synth/$(DERIV_PAIR_TOP).synth.v
DERIV_PAIR_DIR := $(DERIV_DIR)/pair
DERIV_PAIR_FINAL := $(DERIV_DIR)/rau_pair/final
DERIV_PAIR_LATENCY := $(DERIV_DIR)/rau_pair/timing/array_latency.tcl
DERIV_CHECK_SETTINGS := $(FLOW_DIR)/settings.tcl $(DERIV_SETTINGS)

# the derivative's top wraps rau, so the through-bus registers stand under u_rau in its flat netlist
DERIV_HANDOFF_MAKE = $(DERIV_MAKE) PAIR_TOP=$(DERIV_PAIR_TOP) PAIR_NETLIST=$(DERIV_PAIR_SYNTH) \
  PAIR_THROUGH=u_rau.u_through PAIR_DIR=$(DERIV_PAIR_DIR) PAIR_FINAL_DIR=$(DERIV_PAIR_FINAL) \
  PAIR_LATENCY=$(DERIV_PAIR_LATENCY)

.PHONY: deriv-views deriv-pair-synth deriv-pair-layout deriv-pair-array-latency deriv-checks deriv-image deriv-pair-image

# views: the release's constraints under the derivative's name, and its own pin order
deriv-views: $(DERIV_LAYOUT_FILES) $(DERIV_FINAL)/$(DERIV_TOP).def
	$(DERIV_HANDOFF_MAKE) views

# pair synthesis
deriv-pair-synth: $(DERIV_PAIR_SYNTH)

# the Makefile sets PAIR_KEEP_NETS after this file is read, so the stamp takes it when it runs
$(eval $(call content_stamp,rau_pair_4bank.synth,$(ECO2_SRC)/applied $(DERIV_RTL_FILES) $(DERIV_PAIR_RTL) $(PAIR_FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) $(SYNTH_LIBS) $(SYNTH_LEFS) $$(PAIR_KEEP_NETS)))

# the derivative is a hardened macro inside its pair, so it stays a black box here
$(DERIV_PAIR_SYNTH): RTL_FILES = $(DERIV_RTL_FILES) $(DERIV_PAIR_RTL)
$(DERIV_PAIR_SYNTH): $(STAMPS)/rau_pair_4bank.synth
	$(call synthesize,$(DERIV_PAIR_TOP),$(@D),$(PAIR_FUNC_SDC),,$(DERIV_TOP),$(PAIR_KEEP_NETS))

# pair layout and the array clock latency that its constraints read
deriv-pair-layout: deriv-views $(DERIV_PAIR_SYNTH)
	$(DERIV_HANDOFF_MAKE) pair-layout

deriv-pair-array-latency: deriv-pair-layout
	$(DERIV_HANDOFF_MAKE) pair-array-latency

# own checks
.PHONY: deriv-phys-check-final deriv-targets deriv-targets-negative deriv-scan-sim

deriv-checks: deriv-views deriv-pair-layout
	$(DERIV_HANDOFF_MAKE) views-check views-check-negative pair-flat-timing pair-flat-timing-negative
	$(MAKE) --no-print-directory deriv-phys-check-final deriv-targets deriv-targets-negative deriv-scan-sim \
	  deriv-release-pins deriv-release-pins-negative
	$(DERIV_HANDOFF_MAKE) clock-tree-check-negative clock-tree-check

# the final layout's signal pins and the delivered pin order must equal release 1.4's
.PHONY: deriv-release-pins deriv-release-pins-negative
DERIV_PIN_CHECK := $(DERIV_DIR)/pin_check

# $(call deriv_compare_pins,DEF,PIN ORDER,FOLDER)
define deriv_compare_pins
@mkdir -p $(3)
$(PYTHON) scripts/release_pins.py $(1) $(3)/pins.txt
grep -v '^#' $(DERIV_RELEASE_PINS) | diff - $(3)/pins.txt > $(3)/pins.diff && \
  grep -v '^#' $(DERIV_RELEASE_PIN_ORDER) | diff - $(2) > $(3)/pin_order.diff || \
  { head -n 20 $(3)/pins.diff $(3)/pin_order.diff; echo "pins differ from release 1.4's"; exit 1; }
@echo "$(1): $$(wc -l < $(3)/pins.txt) signal pins and the pin order equal release 1.4's"
endef

deriv-release-pins: deriv-views
	$(call deriv_compare_pins,$(DERIV_FINAL)/$(DERIV_TOP).def,$(DERIV_VIEWS)/$(DERIV_TOP)_pins.csv,$(DERIV_PIN_CHECK)/pass)

# a copy of the final DEF with the first pin of thru_e_data[7] moved by one track must be rejected
deriv-release-pins-negative: deriv-views
	@rm -rf $(DERIV_PIN_CHECK)/negative
	@mkdir -p $(DERIV_PIN_CHECK)/negative
	perl -pe 'if (/^    - thru_e_data\[7\] / .. /;\s*$$/) { s/((?:FIXED|PLACED) \( -?\d+ )(-?\d+)/$$1 . ($$2 + 36)/e }' \
	  $(DERIV_FINAL)/$(DERIV_TOP).def > $(DERIV_PIN_CHECK)/negative/moved.def
	@! cmp -s $(DERIV_FINAL)/$(DERIV_TOP).def $(DERIV_PIN_CHECK)/negative/moved.def || \
	  { echo "deriv-release-pins-negative: thru_e_data[7] was not found"; exit 1; }
	@if $(MAKE) --no-print-directory -s deriv-compare-pins-copy > $(DERIV_PIN_CHECK)/negative/check.log 2>&1; then \
	  cat $(DERIV_PIN_CHECK)/negative/check.log; echo "deriv-release-pins-negative: the moved pin passed"; exit 1; fi
	@grep -q "thru_e_data\[7\]" $(DERIV_PIN_CHECK)/negative/pins.diff || \
	  { cat $(DERIV_PIN_CHECK)/negative/check.log; echo "deriv-release-pins-negative: no difference at thru_e_data[7]"; exit 1; }
	@echo "deriv-release-pins-negative: the moved pin was rejected"

.PHONY: deriv-compare-pins-copy
deriv-compare-pins-copy:
	$(call deriv_compare_pins,$(DERIV_PIN_CHECK)/negative/moved.def,$(DERIV_VIEWS)/$(DERIV_TOP)_pins.csv,$(DERIV_PIN_CHECK)/negative)

deriv-phys-check-final: $(DERIV_LAYOUT_FILES) $(DERIV_FINAL)/$(DERIV_TOP).def deriv-freeze-start
	@printf 'fixed netlist: '; $(PYTHON) scripts/check_floorplan.py --settings $(DERIV_CHECK_SETTINGS) \
	  --start $(DERIV_LAYOUT)/2_scan_swap.def --chains $(DERIV_LAYOUT)/6_scan_chains.txt \
	  --placed $(DERIV_FINAL)/$(DERIV_TOP).def 2>&1 | grep "^utilization entering" || true
	$(PYTHON) scripts/check_floorplan.py --settings $(DERIV_CHECK_SETTINGS) --start $(DERIV_FREEZE_START) \
	  --chains $(DERIV_LAYOUT)/6_scan_chains.txt --placed $(DERIV_FINAL)/$(DERIV_TOP).def

DERIV_TARGETS_ARGS = --start $(DERIV_FREEZE_START) --layout $(DERIV_FINAL)/$(DERIV_TOP).def \
  --netlist $(DERIV_LAYOUT)/9_finish.v

deriv-targets: $(DERIV_LAYOUT_FILES) $(DERIV_FINAL)/$(DERIV_TOP).def deriv-views deriv-freeze-start
	$(PYTHON) scripts/check_targets.py $(DERIV_TARGETS_ARGS) --settings $(DERIV_CHECK_SETTINGS) \
	  --liberty $(foreach corner,SS TT FF,$(DERIV_VIEWS)/$(DERIV_TOP)_$(corner).lib)

# held to the release's settings alone, the derivative's layout must miss the outline
deriv-targets-negative: $(DERIV_LAYOUT_FILES) $(DERIV_FINAL)/$(DERIV_TOP).def deriv-freeze-start
	@mkdir -p $(DERIV_DIR)/negative
	@if $(PYTHON) scripts/check_targets.py $(DERIV_TARGETS_ARGS) --settings $(FLOW_DIR)/settings.tcl \
	    > $(DERIV_DIR)/negative/targets.log 2>&1; then \
	  cat $(DERIV_DIR)/negative/targets.log; echo "deriv-targets-negative: the release's outline passed"; exit 1; \
	fi
	@grep -q "^die outline on the routing grid .*FAIL$$" $(DERIV_DIR)/negative/targets.log || \
	  { cat $(DERIV_DIR)/negative/targets.log; echo "deriv-targets-negative: no outline failure reported"; exit 1; }
	@grep "^die outline" $(DERIV_DIR)/negative/targets.log
	@echo "deriv-targets-negative: the derivative's layout was rejected against the release's outline"

# the scan bench instantiates rau, so it runs on a copy of the final netlist whose top takes that name
DERIV_SCAN_NETLIST := $(DERIV_DIR)/scan_netlist/9_finish.v

$(DERIV_SCAN_NETLIST): $(DERIV_LAYOUT)/9_finish.v
	@mkdir -p $(@D)
	sed 's/^module $(DERIV_TOP) (/module rau (/' $< > $@.tmp
	@test "$$(grep -c '^module rau (' $@.tmp)" = 1 || \
	  { rm -f $@.tmp; echo "$@: the final netlist has no module $(DERIV_TOP)"; exit 1; }
	mv $@.tmp $@

deriv-scan-sim: $(DERIV_SCAN_NETLIST) $(DERIV_LAYOUT)/6_scan_chains.txt
	$(MAKE) --no-print-directory scan-sim scan-sim-negative SCAN_NETLIST=$(DERIV_SCAN_NETLIST) \
	  SCAN_CHAINS=$(DERIV_LAYOUT)/6_scan_chains.txt SCAN_BUILD=$(DERIV_DIR)/scan

# the floorplan check on the placed design, as every landing runs it; the sub-make takes the placement as it is
.PHONY: deriv-phys-check deriv-phys-check-negative
DERIV_PHYS_CHECK_MAKE = $(MAKE) --no-print-directory PHYS_DIR=$(DERIV_PHYS) -o $(DERIV_PHYS)/5_repair.odb \
  PHYS_CHECK_ARGS="--settings $(DERIV_CHECK_SETTINGS) --start $(DERIV_FREEZE_START) --chains $(DERIV_PHYS)/scan_chains.txt"

deriv-phys-check deriv-phys-check-negative: deriv-%: $(DERIV_PHYS)/5_repair.def deriv-freeze-start
	$(DERIV_PHYS_CHECK_MAKE) $*

# pictures beside the derivative's run record
deriv-image: $(DERIV_FINAL)/$(DERIV_TOP).def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) IMAGE=$(abspath $(DERIV_DIR)/$(DERIV_TOP)_routed.png) \
	  $(OPENROAD) -exit scripts/layout_image.tcl
	mkdir -p runs/images
	convert $(DERIV_DIR)/$(DERIV_TOP)_routed.png -resize 600x -colors 64 runs/images/$(DERIV_TOP)_routed.png

deriv-pair-image: deriv-pair-layout
	$(DERIV_HANDOFF_MAKE) pair-image
