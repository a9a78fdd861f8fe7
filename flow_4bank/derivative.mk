# the four-bank derivative: the release 1.2 function at four banks, at 850 MHz, in an outline of its own
DERIV_DIR ?= build/rau_4bank
DERIV_TOP := rau_4bank
DERIV_RTL_FILES := $(ECO2_RTL_FILES) rtl_4bank/rau_4bank.sv
DERIV_SRC := $(DERIV_DIR)/src
DERIV_PAIR_RTL := $(DERIV_SRC)/rtl/rau_pair_4bank.sv
DERIV_BENCH := $(DERIV_SRC)/tb/rau_tb.sv
DERIV_SETTINGS := flow_4bank/settings.tcl
DERIV_SYNTH := $(DERIV_DIR)/synth/$(DERIV_TOP).synth.v
DERIV_PHYS := $(DERIV_DIR)/phys
DERIV_FINAL := $(DERIV_DIR)/final
DERIV_VIEWS := $(DERIV_DIR)/views

.PHONY: deriv-source deriv-synth

# The pair is the patched rau_pair with its two instances made rau_4bank, and the macro's bench is the patched
# testbench with the design under test made rau_4bank; both are derived from the patched copy, so that they
# cannot drift from it.
deriv-source: $(DERIV_PAIR_RTL) $(DERIV_BENCH)

$(DERIV_PAIR_RTL): $(ECO2_SRC)/applied
	@mkdir -p $(@D)
	sed -e 's/^module rau_pair (/module rau_pair_4bank (/' -e 's/^  rau u_\(west\|east\) (/  rau_4bank u_\1 (/' \
	  $(ECO2_SRC)/rtl/rau_pair.sv > $@.tmp
	@test "$$(grep -c -e '^module rau_pair_4bank (' -e '^  rau_4bank u_\(west\|east\) (' $@.tmp)" = 3 || \
	  { rm -f $@.tmp; echo "$@: the patched rau_pair no longer has the module line and two rau instances"; exit 1; }
	mv $@.tmp $@

$(DERIV_BENCH): $(ECO2_SRC)/applied
	@mkdir -p $(@D)
	cp $(ECO2_SRC)/tb/*.svh $(@D)/
	sed -e 's/^  rau dut (/  rau_4bank dut (/' $(ECO2_SRC)/tb/rau_tb.sv > $@.tmp
	@test "$$(grep -c '^  rau_4bank dut (' $@.tmp)" = 1 || \
	  { rm -f $@.tmp; echo "$@: the patched testbench no longer instantiates rau as dut"; exit 1; }
	mv $@.tmp $@


# synthesis with the settings of the 850 MHz release; the bank count is set by the derivative's top
deriv-synth: $(DERIV_SYNTH)

$(eval $(call content_stamp,rau_4bank.synth,$(ECO2_SRC)/applied $(DERIV_RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) $(SYNTH_LIBS) $(SYNTH_LEFS)))

$(DERIV_SYNTH): RTL_FILES = $(DERIV_RTL_FILES)
$(DERIV_SYNTH): $(STAMPS)/rau_4bank.synth
	$(call synthesize,$(DERIV_TOP),$(@D),$(FUNC_SDC),,)

# chip integration holds release 1.4's pins, so the layout places every signal pin from its table
DERIV_RELEASE_PINS := flow_4bank/release_1_4_pins.txt
DERIV_RELEASE_PIN_ORDER := flow_4bank/release_1_4_pin_order.csv
DERIV_PINS := $(DERIV_DIR)/release_pins.txt

$(DERIV_PINS): $(DERIV_RELEASE_PINS)
	@mkdir -p $(@D)
	grep -v '^#' $< > $@

# The outline was fixed at the derivative's RTL freeze (release 1.4's function) for 54% starting utilization, and the
# idle-flush fix came after it. The floorplan and target checks therefore read the starting utilization from the
# netlist of that freeze, synthesized and swapped to scan flip-flops as then; the fixed netlist's own figure is
# printed beside it.
DERIV_FREEZE_DIR := $(DERIV_DIR)/freeze
DERIV_FREEZE_RTL_FILES := $(ECO_RTL_FILES) rtl_4bank/rau_4bank.sv
DERIV_FREEZE_SYNTH := $(DERIV_FREEZE_DIR)/synth/$(DERIV_TOP).synth.v
DERIV_FREEZE_START := $(DERIV_FREEZE_DIR)/phys/2_scan_swap.def

$(eval $(call content_stamp,rau_4bank_freeze.synth,$(ECO_SRC)/applied $(DERIV_FREEZE_RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) $(SYNTH_LIBS) $(SYNTH_LEFS)))

$(DERIV_FREEZE_SYNTH): RTL_FILES = $(DERIV_FREEZE_RTL_FILES)
$(DERIV_FREEZE_SYNTH): $(STAMPS)/rau_4bank_freeze.synth
	$(call synthesize,$(DERIV_TOP),$(@D),$(FUNC_SDC),,)

.PHONY: deriv-freeze-start
deriv-freeze-start: $(DERIV_FREEZE_SYNTH) $(DERIV_PINS)
	$(MAKE) --no-print-directory PHYS_DIR=$(DERIV_FREEZE_DIR)/phys RAU_NETLIST=$(DERIV_FREEZE_SYNTH) \
	  PHYS_SETTINGS=$(DERIV_SETTINGS) PHYS_PINS=$(DERIV_PINS) FINAL_DIR=$(DERIV_FREEZE_DIR)/phys/final \
	  $(DERIV_FREEZE_DIR)/phys/2_scan_swap.odb
	@test -s $(DERIV_FREEZE_START) || { echo "deriv-freeze-start: no $(DERIV_FREEZE_START)"; exit 1; }

# the layout flow of the release, with the derivative's netlist, settings and pins, in a folder of its own
DERIV_FLOW_MAKE = $(MAKE) --no-print-directory PHYS_DIR=$(DERIV_PHYS) RAU_NETLIST=$(DERIV_SYNTH) \
  PHYS_SETTINGS=$(DERIV_SETTINGS) PHYS_PINS=$(DERIV_PINS) FINAL_DIR=$(DERIV_PHYS)/final

.PHONY: deriv-floorplan deriv-place deriv-cts deriv-global-route deriv-route

deriv-floorplan: $(DERIV_SYNTH) $(DERIV_PINS)
	$(DERIV_FLOW_MAKE) floorplan

deriv-place: $(DERIV_SYNTH) $(DERIV_PINS)
	$(DERIV_FLOW_MAKE) place

deriv-cts: $(DERIV_SYNTH) $(DERIV_PINS)
	$(DERIV_FLOW_MAKE) cts

deriv-global-route: $(DERIV_SYNTH) $(DERIV_PINS)
	$(DERIV_FLOW_MAKE) global-route

deriv-route: $(DERIV_SYNTH) $(DERIV_PINS)
	$(DERIV_FLOW_MAKE) $(DERIV_PHYS)/9_finish.odb

# the derivative's constraints and taps on its placed design, and its bench, as every landing runs them
.PHONY: deriv-early deriv-bench
deriv-early: deriv-place
	$(SIGNOFF) run signoff/rau_4bank.toml --early $(DERIV_PHYS)/5_repair.def --out build/signoff/rau_4bank.early

deriv-bench: eco2-source deriv-source
	$(SIGNOFF) run signoff/rau_4bank.toml --only lock,design,bench --out build/signoff/rau_4bank.bench

.PHONY: deriv-pair-bench
deriv-pair-bench: eco2-source deriv-bench-source
	$(SIGNOFF) run signoff/rau_pair_4bank.toml --only lock,design,bench --out build/signoff/rau_pair_4bank.bench

# hold at FF is planned: the grade's repair stage on the routed and extracted database aims past 5 ps at every corner.
# Before it, the clock slew stage gives the SRAM clock buffers at the far end of long leaf nets a buffer of their
# own, or resizes the drivers of other clock nets with a load transition over the target at SS, TT or FF, which
# leaves room under the specification's 60 ps.
CLOCK_SLEW_TARGET ?= 55.0
DERIV_PHYS_STAMP := $(subst /,_,$(DERIV_PHYS))
DERIV_HOLD := $(DERIV_DIR)/hold
DERIV_HOLD_STAMP := $(subst /,_,$(DERIV_HOLD))
DERIV_ECO_ENV = RAU_FUNC_SDC=$(abspath $(FUNC_SDC)) PHYS_SETTINGS=$(abspath $(DERIV_SETTINGS)) \
  $(if $(PHYS_HOOK),PHYS_HOOK=$(abspath $(PHYS_HOOK)))

$(eval $(call content_stamp,$(DERIV_HOLD_STAMP).9_clock_slew,flow_4bank/clock_slew.tcl $(DERIV_SETTINGS) $(PHYS_COMMON) \
  $(FLOW_DIR)/corners.tcl $(FUNC_SDC) $(SDC_HELPER) $(PHYS_HOOK) $(STAMPS)/$(DERIV_PHYS_STAMP).9_finish,$(PHYS_WORDS) \
  CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET)))

$(DERIV_HOLD)/9_clock_slew.odb: $(STAMPS)/$(DERIV_HOLD_STAMP).9_clock_slew
	@mkdir -p $(DERIV_HOLD)/logs $(DERIV_HOLD)/reports
	@echo "phys: 9_clock_slew"
	@$(DERIV_ECO_ENV) PHYS_DIR=$(abspath $(DERIV_HOLD)) CLOCK_SLEW_START=$(abspath $(DERIV_PHYS)/9_finish) \
	  CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) $(PHYS_RUN) flow_4bank/clock_slew.tcl > $(DERIV_HOLD)/logs/9_clock_slew.log 2>&1 || \
	  { tail -n 40 $(DERIV_HOLD)/logs/9_clock_slew.log; echo "phys: 9_clock_slew failed, see $(DERIV_HOLD)/logs/9_clock_slew.log"; exit 1; }
	@grep "clock slew: [0-9]" $(DERIV_HOLD)/reports/9_clock_slew.rpt

$(DERIV_HOLD)/9_clock_slew.spef: $(DERIV_HOLD)/9_clock_slew.odb ;

# the repair stage reads 9_finish.odb and 9_finish.spef of its folder: in the hold folder, links to the clock slew
# stage's database and extraction
$(eval $(call content_stamp,$(DERIV_HOLD_STAMP).10_hold_eco,flow_1ghz/hold_eco.tcl $(DERIV_SETTINGS) $(PHYS_COMMON) \
  $(FLOW_DIR)/corners.tcl $(FUNC_SDC) $(SDC_HELPER) $(PHYS_HOOK) $(STAMPS)/$(DERIV_HOLD_STAMP).9_clock_slew,$(PHYS_WORDS)))

$(DERIV_HOLD)/10_hold_eco.odb: $(STAMPS)/$(DERIV_HOLD_STAMP).10_hold_eco $(DERIV_HOLD)/9_clock_slew.odb
	@mkdir -p $(DERIV_HOLD)/logs $(DERIV_HOLD)/reports
	@echo "phys: 10_hold_eco"
	@ln -sfn 9_clock_slew.odb $(DERIV_HOLD)/9_finish.odb
	@ln -sfn 9_clock_slew.spef $(DERIV_HOLD)/9_finish.spef
	@$(DERIV_ECO_ENV) PHYS_DIR=$(abspath $(DERIV_HOLD)) $(PHYS_RUN) flow_1ghz/hold_eco.tcl > $(DERIV_HOLD)/logs/10_hold_eco.log 2>&1 || \
	  { tail -n 40 $(DERIV_HOLD)/logs/10_hold_eco.log; echo "phys: 10_hold_eco failed, see $(DERIV_HOLD)/logs/10_hold_eco.log"; exit 1; }
	@cat $(DERIV_HOLD)/reports/10_hold_eco.rpt

$(DERIV_HOLD)/10_hold_eco.def $(DERIV_HOLD)/10_hold_eco.v $(DERIV_HOLD)/10_hold_eco.spef: $(DERIV_HOLD)/10_hold_eco.odb ;

# The final layout stands under the names of the flow's last stage, so that the views, the own checks and the
# pair are made by the release's rules; the sub-make takes these files as they are, and what it builds from
# them by date is removed whenever they change.
DERIV_LAYOUT := $(DERIV_DIR)/layout
DERIV_LAYOUT_FILES := $(DERIV_LAYOUT)/9_finish.odb $(DERIV_LAYOUT)/9_finish.def $(DERIV_LAYOUT)/9_finish.v \
  $(DERIV_LAYOUT)/9_finish.spef $(DERIV_LAYOUT)/6_scan_chains.txt $(DERIV_LAYOUT)/2_scan_swap.def
DERIV_MAKE = $(MAKE) --no-print-directory MACRO=$(DERIV_TOP) PHYS_DIR=$(DERIV_LAYOUT) PHYS_SETTINGS=$(DERIV_SETTINGS) \
  FINAL_DIR=$(DERIV_FINAL) VIEWS_DIR=$(DERIV_VIEWS) $(foreach file,$(DERIV_LAYOUT_FILES),-o $(file))

$(DERIV_LAYOUT)/9_finish.%: $(DERIV_HOLD)/10_hold_eco.%
	@mkdir -p $(@D)/reports
	rm -rf $(DERIV_FINAL)/$(DERIV_TOP).gds $(DERIV_VIEWS)
	cp $< $@

$(DERIV_LAYOUT)/6_scan_chains.txt $(DERIV_LAYOUT)/2_scan_swap.def: $(DERIV_LAYOUT)/%: $(DERIV_PHYS)/%
	@mkdir -p $(@D)
	cp $< $@

ifneq ($(FINAL_DIR),$(DERIV_FINAL))
$(DERIV_FINAL)/$(DERIV_TOP).def: $(DERIV_HOLD)/10_hold_eco.def
	@mkdir -p $(@D)
	cp $< $@
endif

.PHONY: deriv-hold-eco deriv-layout deriv-final
deriv-hold-eco: deriv-route
	$(MAKE) --no-print-directory $(DERIV_HOLD)/10_hold_eco.odb

deriv-layout: deriv-hold-eco
	$(MAKE) --no-print-directory $(DERIV_LAYOUT_FILES) $(DERIV_FINAL)/$(DERIV_TOP).def

deriv-final: deriv-layout
	$(DERIV_MAKE) $(DERIV_FINAL)/$(DERIV_TOP).gds

# sign-off of the derivative and of its pair; the pair's levels check reads the derivative's report of the same run
.PHONY: signoff-deriv signoff-deriv-checks signoff-pair-deriv release-deriv release-pair-deriv

signoff-deriv: deriv-synth deriv-final deriv-bench-source
	$(SIGNOFF) run signoff/rau_4bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rau_4bank.full

signoff-deriv-checks: deriv-checks deriv-latency deriv-latency-negative deriv-fourstate deriv-equiv

signoff-pair-deriv: signoff-deriv deriv-pair-layout deriv-bench-source
	$(MAKE) --no-print-directory deriv-pair-array-latency
	$(SIGNOFF) run signoff/rau_pair_4bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rau_pair_4bank.full

release-deriv:
	$(SIGNOFF) run signoff/rau_4bank.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/rau_4bank.release

release-pair-deriv:
	$(SIGNOFF) run signoff/rau_pair_4bank.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/rau_pair_4bank.release

# four-state starts of the patched RTL at four banks, the derivative's function without its wrapper, which only
# sets the bank count
.PHONY: deriv-fourstate
deriv-fourstate: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory test-fourstate TESTS_RTL="$(abspath $(filter-out %/rau_pair.sv,$(ECO2_RTL_FILES)))" \
	  FOURSTATE_BANKS=4 TESTS_BUILD=$(abspath $(DERIV_DIR)/fourstate)

# the routed netlist against the patched RTL at four banks, scan held off and the scan outputs left out
DERIV_EQUIV_DIR := $(DERIV_DIR)/equiv

.PHONY: deriv-equiv
deriv-equiv: deriv-layout
	$(MAKE) --no-print-directory $(DERIV_EQUIV_DIR)/pass

$(DERIV_EQUIV_DIR)/pass: RTL_FILES = $(DERIV_RTL_FILES)
$(DERIV_EQUIV_DIR)/pass: $(DERIV_LAYOUT)/9_finish.v $(DERIV_SYNTH) $(DERIV_RTL_FILES) $(EQUIV_SCRIPTS) $(EQUIV_LAYOUT_JOB)
	$(call prove_equal,$(DERIV_TOP),$(@D),$(DERIV_LAYOUT)/9_finish.v,$(DERIV_DIR)/synth/stages,$(EQUIV_LAYOUT_JOB),,scan_out)
