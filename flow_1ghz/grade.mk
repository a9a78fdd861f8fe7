# the 1 GHz speed grade: the release 1.2 function, laid out again for a 1,000 ps clock in the same outline and pins
GRADE_DIR ?= build/rau_1ghz
GRADE_FUNC_SDC := constraints/rau_1ghz_func.sdc
GRADE_VIEWS_SDC := constraints/rau_1ghz_views.sdc
GRADE_SETTINGS := flow_1ghz/settings.tcl
GRADE_SYNTH := $(GRADE_DIR)/synth/rau.synth.v
GRADE_PHYS := $(GRADE_DIR)/phys
GRADE_FINAL := $(GRADE_DIR)/final
GRADE_VIEWS := $(GRADE_DIR)/views

# synthesis maps to LVT and SLVT logic cells; flip-flops stay LVT
GRADE_SYNTH_LIBS := $(call kit_libs,LVT,SS) $(filter-out %SEQ_SLVT_SS_nldm_220123.lib,$(call kit_libs,SLVT,SS)) $(SRAM_LIBS)
GRADE_SYNTH_LEFS := $(SYNTH_LEFS) $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: grade-synth grade-place grade-cts grade-global-route grade-route grade-final

grade-synth: $(GRADE_SYNTH)

$(eval $(call content_stamp,rau_1ghz.synth,$(ECO_SRC)/applied $(ECO_RTL_FILES) $(GRADE_FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) NUM_BANKS=$(NUM_BANKS) $(GRADE_SYNTH_LIBS) $(GRADE_SYNTH_LEFS)))

$(GRADE_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(GRADE_SYNTH): SYNTH_LIBS = $(GRADE_SYNTH_LIBS)
$(GRADE_SYNTH): SYNTH_LEFS = $(GRADE_SYNTH_LEFS)
$(GRADE_SYNTH): $(STAMPS)/rau_1ghz.synth
	$(call synthesize,rau,$(@D),$(GRADE_FUNC_SDC),NUM_BANKS=$(NUM_BANKS),)

# the pins of release 1.1, from the final DEF that the frozen flow rebuilds byte for byte
GRADE_PINS := $(GRADE_DIR)/release_pins.txt
RELEASE_FINAL_DEF := build/rau/final/rau.def

$(GRADE_PINS): $(RELEASE_FINAL_DEF) scripts/release_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/release_pins.py $< $@

# the layout flow of the release, with the grade's netlist, constraints, settings and pins, in a folder of its own
GRADE_FLOW_MAKE = $(MAKE) --no-print-directory PHYS_DIR=$(GRADE_PHYS) RAU_NETLIST=$(GRADE_SYNTH) \
  RAU_FUNC_SDC=$(GRADE_FUNC_SDC) PHYS_SETTINGS=$(GRADE_SETTINGS) PHYS_PINS=$(GRADE_PINS) FINAL_DIR=$(GRADE_PHYS)/final

grade-place: $(GRADE_SYNTH) $(GRADE_PINS)
	$(GRADE_FLOW_MAKE) place

grade-cts: $(GRADE_SYNTH) $(GRADE_PINS)
	$(GRADE_FLOW_MAKE) cts

grade-global-route: $(GRADE_SYNTH) $(GRADE_PINS)
	$(GRADE_FLOW_MAKE) global-route

grade-route: $(GRADE_SYNTH) $(GRADE_PINS)
	$(GRADE_FLOW_MAKE) $(GRADE_PHYS)/9_finish.odb

# the last hold misses are mended on the routed and extracted database, as a stage of its own
GRADE_PHYS_STAMP := $(subst /,_,$(GRADE_PHYS))
GRADE_ECO_ENV = PHYS_DIR=$(abspath $(GRADE_PHYS)) RAU_FUNC_SDC=$(abspath $(GRADE_FUNC_SDC)) \
  PHYS_SETTINGS=$(abspath $(GRADE_SETTINGS)) $(if $(PHYS_HOOK),PHYS_HOOK=$(abspath $(PHYS_HOOK)))

$(eval $(call content_stamp,$(GRADE_PHYS_STAMP).10_hold_eco,flow_1ghz/hold_eco.tcl $(GRADE_SETTINGS) $(PHYS_COMMON) \
  $(FLOW_DIR)/corners.tcl $(GRADE_FUNC_SDC) $(SDC_HELPER) $(PHYS_HOOK) $(STAMPS)/$(GRADE_PHYS_STAMP).9_finish,$(PHYS_WORDS)))

$(GRADE_PHYS)/10_hold_eco.odb: $(STAMPS)/$(GRADE_PHYS_STAMP).10_hold_eco
	@mkdir -p $(GRADE_PHYS)/logs $(GRADE_PHYS)/reports
	@echo "phys: 10_hold_eco"
	@$(GRADE_ECO_ENV) $(PHYS_RUN) flow_1ghz/hold_eco.tcl > $(GRADE_PHYS)/logs/10_hold_eco.log 2>&1 || \
	  { tail -n 40 $(GRADE_PHYS)/logs/10_hold_eco.log; echo "phys: 10_hold_eco failed, see $(GRADE_PHYS)/logs/10_hold_eco.log"; exit 1; }
	@cat $(GRADE_PHYS)/reports/10_hold_eco.rpt

$(GRADE_PHYS)/10_hold_eco.def $(GRADE_PHYS)/10_hold_eco.v $(GRADE_PHYS)/10_hold_eco.spef: $(GRADE_PHYS)/10_hold_eco.odb ;

# The grade's final layout stands under the names of the flow's last stage, so that the views, the own checks and
# the pair are made by the release's rules; the sub-make takes these files as they are, and what it builds from
# them by date is removed whenever they change.
GRADE_LAYOUT := $(GRADE_DIR)/layout
GRADE_LAYOUT_FILES := $(GRADE_LAYOUT)/9_finish.odb $(GRADE_LAYOUT)/9_finish.def $(GRADE_LAYOUT)/9_finish.v \
  $(GRADE_LAYOUT)/9_finish.spef $(GRADE_LAYOUT)/6_scan_chains.txt $(GRADE_LAYOUT)/2_scan_swap.def
GRADE_MAKE = $(MAKE) --no-print-directory PHYS_DIR=$(GRADE_LAYOUT) RAU_FUNC_SDC=$(GRADE_FUNC_SDC) \
  FINAL_DIR=$(GRADE_FINAL) VIEWS_DIR=$(GRADE_VIEWS) VIEWS_SDC=$(GRADE_VIEWS_SDC) PAIR_FUNC_SDC=$(GRADE_PAIR_FUNC_SDC) \
  PAIR_DIR=$(GRADE_DIR)/pair PAIR_FINAL_DIR=$(GRADE_DIR)/rau_pair/final \
  PAIR_LATENCY=$(GRADE_DIR)/rau_pair/timing/array_latency.tcl $(foreach file,$(GRADE_LAYOUT_FILES),-o $(file))
GRADE_PAIR_FUNC_SDC := constraints/rau_pair_1ghz_func.sdc

$(GRADE_LAYOUT)/9_finish.%: $(GRADE_PHYS)/10_hold_eco.%
	@mkdir -p $(@D)/reports
	rm -rf $(GRADE_FINAL)/rau.gds $(GRADE_DIR)/pair/flat $(GRADE_DIR)/rau_pair/timing $(GRADE_VIEWS)/check/pair \
	  $(GRADE_VIEWS)/rau.v $(GRADE_VIEWS)/rau.spef $(GRADE_VIEWS)/rau_*.spef $(GRADE_VIEWS)/rau_pins.csv
	cp $< $@

$(GRADE_LAYOUT)/6_scan_chains.txt $(GRADE_LAYOUT)/2_scan_swap.def: $(GRADE_LAYOUT)/%: $(GRADE_PHYS)/%
	@mkdir -p $(@D)
	cp $< $@

# in the sub-make, the flow's rule for this file would take it from the layout folder as well
ifneq ($(FINAL_DIR),$(GRADE_FINAL))
$(GRADE_FINAL)/rau.def: $(GRADE_PHYS)/10_hold_eco.def
	@mkdir -p $(@D)
	cp $< $@
endif

.PHONY: grade-hold-eco grade-layout
grade-hold-eco: grade-route
	$(MAKE) --no-print-directory $(GRADE_PHYS)/10_hold_eco.odb

grade-layout: grade-hold-eco
	$(MAKE) --no-print-directory $(GRADE_LAYOUT_FILES) $(GRADE_FINAL)/rau.def

grade-final: grade-layout
	$(GRADE_MAKE) $(GRADE_FINAL)/rau.gds

# hand-off views: the grade's constraints go out under the names of the release's
.PHONY: grade-views grade-pair-layout grade-checks grade-views-pins grade-views-pins-negative grade-equiv grade-early

$(GRADE_VIEWS)/rau_func.sdc: $(GRADE_FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(GRADE_VIEWS)/rau_views.sdc: $(GRADE_VIEWS_SDC)
	@mkdir -p $(@D)
	cp $< $@

grade-views: grade-final
	$(GRADE_MAKE) views

grade-pair-layout: grade-views
	$(GRADE_MAKE) pair-layout

# the own checks of the release on the grade's layout, its views and its pair
grade-checks: grade-final grade-views grade-pair-layout grade-views-pins grade-views-pins-negative grade-equiv
	$(GRADE_MAKE) phys-check-final clock-tree-check clock-tree-check-negative views-check views-check-negative \
	  pair-flat-timing pair-flat-timing-negative
	$(PYTHON) scripts/check_targets.py --start $(GRADE_LAYOUT)/2_scan_swap.def --layout $(GRADE_FINAL)/rau.def \
	  --netlist $(GRADE_LAYOUT)/9_finish.v --liberty $(foreach corner,SS TT FF,$(GRADE_VIEWS)/rau_$(corner).lib)
	$(MAKE) --no-print-directory scan-sim scan-sim-negative SCAN_NETLIST=$(GRADE_LAYOUT)/9_finish.v \
	  SCAN_CHAINS=$(GRADE_LAYOUT)/6_scan_chains.txt SCAN_BUILD=$(GRADE_DIR)/scan

# a drop-in for the release: the abstract's pins and the pin order must equal release 1.1's
grade-views-pins: grade-views views
	$(PYTHON) scripts/compare_pins.py $(VIEWS_DIR)/rau.lef $(GRADE_VIEWS)/rau.lef $(VIEWS_DIR)/rau_pins.csv $(GRADE_VIEWS)/rau_pins.csv

grade-views-pins-negative: grade-views views
	@mkdir -p $(GRADE_DIR)/negative
	$(PYTHON) scripts/compare_pins.py --move-pin "thru_e_data[7]" $(GRADE_VIEWS)/rau.lef $(GRADE_DIR)/negative/rau.lef
	@if $(PYTHON) scripts/compare_pins.py $(VIEWS_DIR)/rau.lef $(GRADE_DIR)/negative/rau.lef $(VIEWS_DIR)/rau_pins.csv \
	    $(GRADE_VIEWS)/rau_pins.csv > $(GRADE_DIR)/negative/pins.log 2>&1; then \
	  cat $(GRADE_DIR)/negative/pins.log; echo "grade-views-pins-negative: the moved pin passed"; exit 1; \
	fi
	@grep -q "thru_e_data\[7\]" $(GRADE_DIR)/negative/pins.log || \
	  { cat $(GRADE_DIR)/negative/pins.log; echo "grade-views-pins-negative: no fault reported for thru_e_data[7]"; exit 1; }
	@echo "grade-views-pins-negative: the moved pin was rejected"

# the routed netlist against the patched RTL, scan held off and the scan outputs left out
GRADE_EQUIV_DIR := $(GRADE_DIR)/equiv

grade-equiv: grade-final
	$(MAKE) --no-print-directory $(GRADE_EQUIV_DIR)/pass

$(GRADE_EQUIV_DIR)/pass: RTL_FILES = $(ECO_RTL_FILES)
$(GRADE_EQUIV_DIR)/pass: $(GRADE_LAYOUT)/9_finish.v $(GRADE_SYNTH) $(ECO_RTL_FILES) $(EQUIV_SCRIPTS) $(EQUIV_LAYOUT_JOB)
	$(call prove_equal,rau,$(@D),$(GRADE_LAYOUT)/9_finish.v,$(GRADE_DIR)/synth/stages,$(EQUIV_LAYOUT_JOB),NUM_BANKS=$(NUM_BANKS),scan_out)

# the grade's constraints on its synthesized netlist, as every landing runs them
grade-early: $(GRADE_SYNTH)
	$(SIGNOFF) run signoff/rau_1ghz.toml --early $(GRADE_SYNTH) --out build/signoff/rau_1ghz.early

# worst paths at SS under the grade's constraints: the delivered 850 MHz layout of release 1.2, as the grade's plan
# reads it, and the grade's own final layout
.PHONY: grade-study
grade-study: $(GRADE_DIR)/study/eco_final_SS.rpt $(GRADE_DIR)/study/grade_final_SS.rpt

# $(call grade_paths,REPORT,DATABASE,PARASITICS)
define grade_paths
@mkdir -p $(@D)
@PATHS_CORNER=SS PATHS_DB=$(abspath $(2)) PATHS_SPEF=$(abspath $(3)) PATHS_SDC=$(abspath $(GRADE_FUNC_SDC)) \
  PATHS_REPORT=$(abspath $(1)) $(PNR_BATCH) scripts/timing_paths.tcl > $(basename $(1)).log 2>&1 || \
  { tail -n 20 $(basename $(1)).log; exit 1; }
@$(PYTHON) scripts/path_groups.py $(1)
endef

$(GRADE_DIR)/study/eco_final_SS.rpt: $(ECO_PHYS)/eco_final.odb $(ECO_PHYS)/eco_final.spef $(GRADE_FUNC_SDC) scripts/timing_paths.tcl
	$(call grade_paths,$@,$(ECO_PHYS)/eco_final.odb,$(ECO_PHYS)/eco_final.spef)

$(GRADE_DIR)/study/grade_final_SS.rpt: $(GRADE_LAYOUT)/9_finish.odb $(GRADE_LAYOUT)/9_finish.spef $(GRADE_FUNC_SDC) scripts/timing_paths.tcl
	$(call grade_paths,$@,$(GRADE_LAYOUT)/9_finish.odb,$(GRADE_LAYOUT)/9_finish.spef)

# sign-off of the grade and of its pair; the pair's levels check reads the grade's report of the same run
.PHONY: signoff-grade signoff-grade-checks signoff-pair-grade release-grade release-pair-grade

signoff-grade: grade-synth grade-final
	$(SIGNOFF) run signoff/rau_1ghz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rau_1ghz.full

signoff-grade-checks: grade-checks

signoff-pair-grade: signoff-grade grade-pair-layout
	$(GRADE_MAKE) pair-array-latency
	$(SIGNOFF) run signoff/rau_pair_1ghz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rau_pair_1ghz.full

release-grade:
	$(SIGNOFF) run signoff/rau_1ghz.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/rau_1ghz.release

release-pair-grade:
	$(SIGNOFF) run signoff/rau_pair_1ghz.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/rau_pair_1ghz.release

# the picture beside the grade's run record, drawn from its final DEF
.PHONY: grade-image
grade-image: grade-final
	$(GRADE_MAKE) layout-image
	mkdir -p runs/images
	convert $(GRADE_LAYOUT)/rau_routed.png -resize 600x -colors 64 runs/images/rau_1ghz_routed.png
