# The idle-flush fix as a functional ECO on the two delivered five-bank macros (release 1.5):
#   rau_eco2      on release 1.2's routed database (build/eco/layout, 850 MHz)
#   rau_1ghz_eco  on release 1.3's routed speed grade (build/rau_1ghz/layout, 1 GHz)
# Each level resynthesizes the copy with both patches (flow_eco2/source.mk) with the settings of the level it
# starts from, runs the stages of release 1.2's ECO (flow_eco/layout.mk: cone edits, scan links of the new flops,
# placement with every other cell locked, incremental route, finish) in a sub-make on that level's routed database,
# then the speed grade's hold repair stage (flow_1ghz/hold_eco.tcl) on the routed and extracted result. The final
# layout stands under the names of the flow's last stage, so that the GDS, the hand-off views, the own checks and
# the pair are made by the release's rules in a sub-make, as for releases 1.2 and 1.3. The macro stays rau.

# synthesis of the copy with both patches: the release's 850 MHz settings, and the grade's libraries and constraints
ECO2L_SYNTH := build/rau_eco2/synth/rau.synth.v
GECO_SYNTH := build/rau_1ghz_eco/synth/rau.synth.v

.PHONY: eco2-synth 1ghz-eco-synth
eco2-synth: $(ECO2L_SYNTH)
1ghz-eco-synth: $(GECO_SYNTH)

$(eval $(call content_stamp,rau_eco2.synth,$(ECO2_SRC)/applied $(ECO2_RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) NUM_BANKS=$(NUM_BANKS) $(SYNTH_LIBS) $(SYNTH_LEFS)))

$(ECO2L_SYNTH): RTL_FILES = $(ECO2_RTL_FILES)
$(ECO2L_SYNTH): $(STAMPS)/rau_eco2.synth
	$(call synthesize,rau,$(@D),$(FUNC_SDC),NUM_BANKS=$(NUM_BANKS),)

$(eval $(call content_stamp,rau_1ghz_eco.synth,$(ECO2_SRC)/applied $(ECO2_RTL_FILES) $(GRADE_FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) NUM_BANKS=$(NUM_BANKS) $(GRADE_SYNTH_LIBS) $(GRADE_SYNTH_LEFS)))

$(GECO_SYNTH): RTL_FILES = $(ECO2_RTL_FILES)
$(GECO_SYNTH): SYNTH_LIBS = $(GRADE_SYNTH_LIBS)
$(GECO_SYNTH): SYNTH_LEFS = $(GRADE_SYNTH_LEFS)
$(GECO_SYNTH): $(STAMPS)/rau_1ghz_eco.synth
	$(call synthesize,rau,$(@D),$(GRADE_FUNC_SDC),NUM_BANKS=$(NUM_BANKS),)

# what each level starts from: the routed database under the flow's last stage names, the stamp of the stage that
# wrote it, the make goal that rebuilds it (byte for byte, make signoff-frozen) and the netlist it was synthesized
# from; the settings read over the flow's, the functional constraints, the Liberty that cone_diff reads cell
# functions from, and what the views, the checks and the pair take in place of the release's
ECO2L_NAME := rau_eco2
ECO2L_DIR := build/rau_eco2
ECO2L_START := $(ECO_LAYOUT)
ECO2L_START_FILES := $(ECO_LAYOUT_FILES)
ECO2L_START_DEF := $(ECO_FINAL)/rau.def
ECO2L_START_STAMP := $(STAMPS)/$(subst /,_,$(ECO_PHYS)).eco_final
ECO2L_START_GOAL := $(ECO_LAYOUT_FILES) $(ECO_FINAL)/rau.def
ECO2L_OLD_SYNTH := $(ECO_SYNTH)
ECO2L_SETTINGS := flow_eco2/settings.tcl
ECO2L_FUNC_SDC := $(FUNC_SDC)
ECO2L_LIBERTY := $(call kit_libs,LVT,SS)
ECO2L_MAKE_VARS :=

GECO_NAME := rau_1ghz_eco
GECO_DIR := build/rau_1ghz_eco
GECO_START := $(GRADE_LAYOUT)
GECO_START_FILES := $(GRADE_LAYOUT_FILES)
GECO_START_DEF := $(GRADE_FINAL)/rau.def
GECO_START_STAMP := $(STAMPS)/$(GRADE_PHYS_STAMP).10_hold_eco
GECO_START_GOAL := grade-layout
GECO_OLD_SYNTH := $(GRADE_SYNTH)
GECO_SETTINGS := $(GRADE_SETTINGS)
GECO_FUNC_SDC := $(GRADE_FUNC_SDC)
# the grade's cones hold SLVT cells
GECO_LIBERTY := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS)
GECO_MAKE_VARS := RAU_FUNC_SDC=$(GRADE_FUNC_SDC) VIEWS_SDC=$(GRADE_VIEWS_SDC) PAIR_FUNC_SDC=$(GRADE_PAIR_FUNC_SDC)

# The data registers of the bank queues take their next state through the line divider, which the patches leave
# alone but synthesis may build in another structure; where the SAT sweep gives up on them, they keep their routed
# cones, and the equivalence of the routed netlist with the RTL (eco2-equiv, 1ghz-eco-equiv) proves them.
ECO2_KEEP_UNPROVEN := --keep-unproven u_queue[.]g_entry

# folders of each level
# $(call eco2_folders,PREFIX)
define eco2_folders
$(1)_PHYS := $($(1)_DIR)/phys
$(1)_HOLD := $($(1)_DIR)/hold
$(1)_LAYOUT := $($(1)_DIR)/layout
$(1)_FINAL := $($(1)_DIR)/final
$(1)_VIEWS := $($(1)_DIR)/views
$(1)_PAIR := $($(1)_DIR)/pair
$(1)_PAIR_LATENCY := $($(1)_DIR)/rau_pair/timing/array_latency.tcl
$(1)_LAYOUT_FILES := $($(1)_DIR)/layout/9_finish.odb $($(1)_DIR)/layout/9_finish.def $($(1)_DIR)/layout/9_finish.v \
  $($(1)_DIR)/layout/9_finish.spef $($(1)_DIR)/layout/6_scan_chains.txt $($(1)_DIR)/layout/2_scan_swap.def
$(1)_SUMMARY := $($(1)_DIR)/reports/summary.rpt
endef
$(eval $(call eco2_folders,ECO2L))
$(eval $(call eco2_folders,GECO))

# The ECO stages of release 1.2, made by flow_eco/layout.mk in a sub-make on the level's start. The start's files
# and the netlist it came from are taken as they are, so that the sub-make never rebuilds them by the frozen flow's
# rules for PHYS_DIR; the parent make rebuilds them first by their own rules. So is the stamp of the stage that
# wrote the start: the grade's stamp rule, read with this level's PHYS_SETTINGS, would hash another list of inputs
# and make the parent redo release 1.3's hold stage. The cone edits are cone_diff's,
# with every net that the routed start already computes read from it rather than copied, and the new netlist's
# names marked r15_ (release 1.5), so that they never meet a name of release 1.2's ECO (flow_eco2/cone_reuse.py);
# the 40 new flops join the 16 chains by an assignment that keeps them beside their logic (flow_eco2/scan_link.tcl).
# $(call eco2_stage_make,PREFIX)
eco2_stage_make = $(MAKE) --no-print-directory ECO_PHYS_DIR=$($(1)_PHYS) PHYS_DIR=$($(1)_START) \
  ECO_OLD_SYNTH=$($(1)_OLD_SYNTH) ECO_NEW_SYNTH=$($(1)_SYNTH) ECO_START_STAMP=$($(1)_START_STAMP) \
  ECO_LIBERTY="$($(1)_LIBERTY)" PHYS_SETTINGS=$($(1)_SETTINGS) RAU_FUNC_SDC=$($(1)_FUNC_SDC) \
  ECO_CONE_DIFF=flow_eco2/cone_reuse.py ECO_CONE_ARGS="--routed $($(1)_START)/9_finish.v --prefix r15_ $(ECO2_KEEP_UNPROVEN)" \
  ECO_SCAN_LINK=flow_eco2/scan_link.tcl \
  ECO_CONE_INPUTS="flow_eco/cone_diff.py flow_eco2/cone_reuse.py $($(1)_START)/9_finish.v" \
  $(foreach file,$($(1)_START_FILES) $($(1)_OLD_SYNTH) $($(1)_START_STAMP),-o $(file))
ECO2L_STAGE_MAKE = $(call eco2_stage_make,ECO2L)
GECO_STAGE_MAKE = $(call eco2_stage_make,GECO)

# The final layout's make: the release's rules for the GDS, the views, the own checks and the pair, in the level's
# folders; the layout files are taken as they are, and what is built from them by date is removed when they change.
# The pair's netlist is release 1.1's, which the parent makes: read with the grade's PAIR_FUNC_SDC, its stamp
# would hash other constraints and resynthesize it with them, so the sub-make takes that stamp as it is.
# $(call eco2_final_make,PREFIX)
eco2_final_make = $(MAKE) --no-print-directory PHYS_DIR=$($(1)_LAYOUT) FINAL_DIR=$($(1)_FINAL) VIEWS_DIR=$($(1)_VIEWS) \
  PAIR_DIR=$($(1)_PAIR) PAIR_FINAL_DIR=$($(1)_DIR)/rau_pair/final PAIR_LATENCY=$($(1)_PAIR_LATENCY) \
  $($(1)_MAKE_VARS) $(foreach file,$($(1)_LAYOUT_FILES) $(STAMPS)/rau_pair.synth,-o $(file))
ECO2L_MAKE = $(call eco2_final_make,ECO2L)
GECO_MAKE = $(call eco2_final_make,GECO)

# the grade's constraints go out under the names of the release's, as for release 1.3
$(GECO_VIEWS)/rau_func.sdc: $(GRADE_FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(GECO_VIEWS)/rau_views.sdc: $(GRADE_VIEWS_SDC)
	@mkdir -p $(@D)
	cp $< $@

# The synthesized netlist that sign-off compares rau_eco2's routed netlist with. The routed netlist keeps the line
# divider cones of release 1.2's layout for 560 bank queue registers (ECO2_KEEP_UNPROVEN), which the SAT sweep of
# sign-off's equivalence check could not prove against the divider of the 850 MHz resynthesis in 2.5 hours. The
# netlist given is built as an ECO in the same way: release 1.2's synthesized netlist, which release 1.2's sign-off
# proved equal to that layout, with the cone edits of the two patches computed against it by cone_reuse.py and
# applied by flow_eco2/reference.tcl. The level's RTL check and eco2-equiv prove the routed netlist against the RTL.
# The sweep proves rau_1ghz_eco's resynthesized divider equal to release 1.3's (no register kept unproven), and its
# sign-off reads the resynthesized netlist itself.
ECO2L_REFERENCE_DIR := $(ECO2L_DIR)/reference
ECO2L_REFERENCE := $(ECO2L_REFERENCE_DIR)/rau.synth.v
ECO2L_SIGNOFF_INPUTS := $(ECO2L_REFERENCE)
GECO_SIGNOFF_INPUTS :=

.PHONY: eco2-reference
eco2-reference: $(ECO2L_REFERENCE)

$(eval $(call content_stamp,rau_eco2.reference,flow_eco2/reference.tcl flow_eco2/cone_reuse.py flow_eco/cone_diff.py \
  flow_eco/eco_common.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/scan.tcl $(ECO2L_OLD_SYNTH) \
  $(ECO2L_SYNTH),$(TOOL_VERSIONS) $(ECO2L_LIBERTY) $(ECO2_KEEP_UNPROVEN)))

$(ECO2L_REFERENCE): $(STAMPS)/rau_eco2.reference $(ECO2L_OLD_SYNTH) $(ECO2L_SYNTH)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "reference netlist of rau_eco2 in $(@D)"
	@REFERENCE_STEP=start REFERENCE_DIR=$(abspath $(@D)) REFERENCE_START=$(abspath $(ECO2L_OLD_SYNTH)) \
	  $(PHYS_RUN) flow_eco2/reference.tcl > $(@D)/start.log 2>&1 || { tail -n 20 $(@D)/start.log; exit 1; }
	@$(PYTHON) flow_eco2/cone_reuse.py --old $(ECO2L_OLD_SYNTH) --new $(ECO2L_SYNTH) --edits $(@D)/edits.tcl \
	  --work $(@D)/cones --liberty $(ECO2L_LIBERTY) --routed $(@D)/start.v --prefix r15_ $(ECO2_KEEP_UNPROVEN) \
	  > $(@D)/cone_reuse.log 2>&1 || { tail -n 20 $(@D)/cone_reuse.log; exit 1; }
	@grep -h -e "points compared" -e "keep their routed cones" -e "cells copied" $(@D)/cone_reuse.log
	@REFERENCE_STEP=edit REFERENCE_DIR=$(abspath $(@D)) REFERENCE_START=$(abspath $(ECO2L_OLD_SYNTH)) \
	  REFERENCE_EDITS=$(abspath $(@D)/edits.tcl) $(PHYS_RUN) flow_eco2/reference.tcl > $(@D)/edit.log 2>&1 || \
	  { tail -n 20 $(@D)/edit.log; exit 1; }
	@grep -h "^reference:" $(@D)/edit.log

# the clock slew stage's target over the tree's nets, 5 ps inside the specification's limit of 60 ps
ECO2_CLOCK_SLEW_TARGET := 55.0

# the rules of one level
# $(call eco2_level,PREFIX,TARGET PREFIX)
define eco2_level
# cone edits and ECO stages (sub-make), then the hold repair on the routed and extracted database
.PHONY: $(2)-edits $(2)-stages $(2)-hold $(2)-layout $(2)-final $(2)-views $(2)-pair-layout $(2)-pair-faults \
  $(2)-checks $(2)-views-pins $(2)-views-pins-negative $(2)-equiv $(2)-early $(2)-bench $(2)-start

$(2)-start: $($(1)_START_GOAL)

$(2)-edits: $(2)-start $($(1)_SYNTH)
	$($(1)_STAGE_MAKE) $($(1)_PHYS)/eco_edits.tcl

$(2)-stages: $(2)-start $($(1)_SYNTH)
	$($(1)_STAGE_MAKE) eco-layout

# The clock slew stage reads the ECO's final database and its extraction and writes 9_clock_slew in the level's
# hold folder (flow_eco2/clock_slew.tcl says what it mends and how).
$$(eval $$(call content_stamp,$(subst /,_,$($(1)_HOLD)).9_clock_slew,flow_eco2/clock_slew.tcl $($(1)_SETTINGS) \
  $(PHYS_COMMON) $(FLOW_DIR)/corners.tcl $($(1)_FUNC_SDC) $(SDC_HELPER) $(PHYS_HOOK) \
  $(STAMPS)/$(subst /,_,$($(1)_PHYS)).eco_final,$(PHYS_WORDS) CLOCK_SLEW_TARGET=$(ECO2_CLOCK_SLEW_TARGET)))

$($(1)_HOLD)/9_clock_slew.odb: $(STAMPS)/$(subst /,_,$($(1)_HOLD)).9_clock_slew
	@mkdir -p $($(1)_HOLD)/logs $($(1)_HOLD)/reports
	@echo "$($(1)_NAME): 9_clock_slew"
	@PHYS_DIR=$(abspath $($(1)_HOLD)) RAU_FUNC_SDC=$(abspath $($(1)_FUNC_SDC)) PHYS_SETTINGS=$(abspath $($(1)_SETTINGS)) \
	  $(if $(PHYS_HOOK),PHYS_HOOK=$(abspath $(PHYS_HOOK))) CLOCK_SLEW_START=$(abspath $($(1)_PHYS))/eco_final \
	  CLOCK_SLEW_TARGET=$(ECO2_CLOCK_SLEW_TARGET) $(PHYS_RUN) flow_eco2/clock_slew.tcl \
	  > $($(1)_HOLD)/logs/9_clock_slew.log 2>&1 || { tail -n 40 $($(1)_HOLD)/logs/9_clock_slew.log; \
	  echo "$($(1)_NAME): 9_clock_slew failed, see $($(1)_HOLD)/logs/9_clock_slew.log"; exit 1; }
	@grep "clock slew: [0-9]" $($(1)_HOLD)/reports/9_clock_slew.rpt

$($(1)_HOLD)/9_clock_slew.spef $($(1)_HOLD)/9_clock_slew.def: $($(1)_HOLD)/9_clock_slew.odb ;

# The repair stage reads 9_finish.odb and 9_finish.spef of its folder and writes 10_hold_eco there; in the level's
# hold folder these are links to the clock slew stage's database and its extraction.
$$(eval $$(call content_stamp,$(subst /,_,$($(1)_HOLD)).10_hold_eco,flow_1ghz/hold_eco.tcl $($(1)_SETTINGS) \
  $(PHYS_COMMON) $(FLOW_DIR)/corners.tcl $($(1)_FUNC_SDC) $(SDC_HELPER) $(PHYS_HOOK) \
  $(STAMPS)/$(subst /,_,$($(1)_HOLD)).9_clock_slew,$(PHYS_WORDS)))

$($(1)_HOLD)/10_hold_eco.odb: $(STAMPS)/$(subst /,_,$($(1)_HOLD)).10_hold_eco $($(1)_HOLD)/9_clock_slew.odb
	@mkdir -p $($(1)_HOLD)/logs $($(1)_HOLD)/reports
	@echo "$($(1)_NAME): 10_hold_eco"
	@ln -sfn 9_clock_slew.odb $($(1)_HOLD)/9_finish.odb
	@ln -sfn 9_clock_slew.spef $($(1)_HOLD)/9_finish.spef
	@PHYS_DIR=$(abspath $($(1)_HOLD)) RAU_FUNC_SDC=$(abspath $($(1)_FUNC_SDC)) PHYS_SETTINGS=$(abspath $($(1)_SETTINGS)) \
	  $(if $(PHYS_HOOK),PHYS_HOOK=$(abspath $(PHYS_HOOK))) $(PHYS_RUN) flow_1ghz/hold_eco.tcl \
	  > $($(1)_HOLD)/logs/10_hold_eco.log 2>&1 || { tail -n 40 $($(1)_HOLD)/logs/10_hold_eco.log; \
	  echo "$($(1)_NAME): 10_hold_eco failed, see $($(1)_HOLD)/logs/10_hold_eco.log"; exit 1; }
	@cat $($(1)_HOLD)/reports/10_hold_eco.rpt

$($(1)_HOLD)/10_hold_eco.def $($(1)_HOLD)/10_hold_eco.v $($(1)_HOLD)/10_hold_eco.spef: $($(1)_HOLD)/10_hold_eco.odb ;

$(2)-hold: $(2)-stages
	$(MAKE) --no-print-directory $($(1)_HOLD)/10_hold_eco.odb

# timing of the repaired layout with the flow's constraints, one session a mode, as the ECO stages time theirs
$(foreach mode,func shift,$(call eco2_timing,$(1),$(mode))
)

# the final layout under the flow's last stage names
$($(1)_LAYOUT)/9_finish.%: $($(1)_HOLD)/10_hold_eco.%
	@mkdir -p $$(@D)/reports
	rm -rf $($(1)_FINAL)/rau.gds $($(1)_PAIR)/flat $($(1)_DIR)/rau_pair/timing $($(1)_VIEWS)/check/pair \
	  $($(1)_VIEWS)/rau.v $($(1)_VIEWS)/rau.spef $($(1)_VIEWS)/rau_*.spef $($(1)_VIEWS)/rau_pins.csv
	cp $$< $$@

$($(1)_LAYOUT)/6_scan_chains.txt: $($(1)_PHYS)/eco_scan_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@

# the placement that the floorplan check compares keep-outs and chains against
$($(1)_LAYOUT)/2_scan_swap.def: $($(1)_START)/2_scan_swap.def
	@mkdir -p $$(@D)
	cp $$< $$@

ifneq ($(FINAL_DIR),$($(1)_FINAL))
$($(1)_FINAL)/rau.def: $($(1)_HOLD)/10_hold_eco.def
	@mkdir -p $$(@D)
	cp $$< $$@
endif

$($(1)_SUMMARY): flow_eco2/level_summary.py flow_eco/summary.py $($(1)_START_DEF) $($(1)_PHYS)/eco_final.def \
    $($(1)_HOLD)/9_clock_slew.def $($(1)_HOLD)/10_hold_eco.def $($(1)_HOLD)/reports/timing_final_func.rpt $($(1)_HOLD)/reports/timing_final_shift.rpt
	@mkdir -p $$(@D)
	@$(PYTHON) flow_eco2/level_summary.py --name $($(1)_NAME) --start $($(1)_START_DEF) --eco $($(1)_PHYS)/eco_final.def \
	  --slew $($(1)_HOLD)/9_clock_slew.def --final $($(1)_HOLD)/10_hold_eco.def --eco-reports $($(1)_PHYS)/reports --hold-reports $($(1)_HOLD)/reports --out $$@
	@cat $$@

$(2)-layout: $(2)-hold
	$(MAKE) --no-print-directory $($(1)_LAYOUT_FILES) $($(1)_FINAL)/rau.def $($(1)_SUMMARY)

$(2)-final: $(2)-layout
	$($(1)_MAKE) $($(1)_FINAL)/rau.gds

$(2)-views: $(2)-final
	$($(1)_MAKE) views

# the pair's planted faults, with their paths moved into the copy with both patches
$(1)_PAIR_FAULTS := $(patsubst tests/pair_faults/%,$($(1)_DIR)/pair_faults/%,$(wildcard tests/pair_faults/*.patch))

$(2)-pair-faults: $$($(1)_PAIR_FAULTS)

$($(1)_DIR)/pair_faults/%.patch: tests/pair_faults/%.patch
	@mkdir -p $$(@D)
	sed -e 's|^--- a/rtl/|--- a/$(ECO2_SRC)/rtl/|' -e 's|^+++ b/rtl/|+++ b/$(ECO2_SRC)/rtl/|' $$< > $$@

$(2)-pair-layout: $(2)-views $(2)-pair-faults $(PAIR_SYNTH)
	$($(1)_MAKE) pair-layout

# the own checks of the release on the level's layout, its views and its pair
# the clock tree check comes last, so that a tree over a limit still leaves every other check run
$(2)-checks: $(2)-final $(2)-views $(2)-pair-layout $(2)-views-pins $(2)-views-pins-negative $(2)-equiv
	$($(1)_MAKE) phys-check-final views-check views-check-negative pair-flat-timing pair-flat-timing-negative
	$(PYTHON) scripts/check_targets.py --start $($(1)_LAYOUT)/2_scan_swap.def --layout $($(1)_FINAL)/rau.def \
	  --netlist $($(1)_LAYOUT)/9_finish.v --liberty $(foreach corner,SS TT FF,$($(1)_VIEWS)/rau_$(corner).lib)
	$(MAKE) --no-print-directory scan-sim scan-sim-negative SCAN_NETLIST=$($(1)_LAYOUT)/9_finish.v \
	  SCAN_CHAINS=$($(1)_LAYOUT)/6_scan_chains.txt SCAN_BUILD=$($(1)_DIR)/scan
	$($(1)_MAKE) clock-tree-check-negative clock-tree-check

# the ECO leaves the pins alone: the abstract's pins and the pin order must equal release 1.1's
$(2)-views-pins: $(2)-views views
	$(PYTHON) scripts/compare_pins.py $(VIEWS_DIR)/rau.lef $($(1)_VIEWS)/rau.lef $(VIEWS_DIR)/rau_pins.csv \
	  $($(1)_VIEWS)/rau_pins.csv

# a copy of the level's abstract with one pin moved by one track must be rejected
$(2)-views-pins-negative: $(2)-views views
	@mkdir -p $($(1)_DIR)/negative
	$(PYTHON) scripts/compare_pins.py --move-pin "thru_e_data[7]" $($(1)_VIEWS)/rau.lef $($(1)_DIR)/negative/rau.lef
	@if $(PYTHON) scripts/compare_pins.py $(VIEWS_DIR)/rau.lef $($(1)_DIR)/negative/rau.lef $(VIEWS_DIR)/rau_pins.csv \
	    $($(1)_VIEWS)/rau_pins.csv > $($(1)_DIR)/negative/pins.log 2>&1; then \
	  cat $($(1)_DIR)/negative/pins.log; echo "$(2)-views-pins-negative: the moved pin passed"; exit 1; \
	fi
	@grep -q "thru_e_data\[7\]" $($(1)_DIR)/negative/pins.log || \
	  { cat $($(1)_DIR)/negative/pins.log; echo "$(2)-views-pins-negative: no fault reported for thru_e_data[7]"; exit 1; }
	@echo "$(2)-views-pins-negative: the moved pin was rejected"

# the routed netlist, hold repair included, against the RTL with both patches, scan held off and the scan outputs
# left out, as for release 1.2's ECO
$(2)-equiv: $(2)-layout
	$(MAKE) --no-print-directory $($(1)_DIR)/equiv/pass

$($(1)_DIR)/equiv/pass: RTL_FILES = $(ECO2_RTL_FILES)
$($(1)_DIR)/equiv/pass: $($(1)_LAYOUT)/9_finish.v $($(1)_SYNTH) $(ECO2_RTL_FILES) $(EQUIV_SCRIPTS) $(EQUIV_LAYOUT_JOB)
	$$(call prove_equal,rau,$$(@D),$($(1)_LAYOUT)/9_finish.v,$($(1)_DIR)/synth/stages,$(EQUIV_LAYOUT_JOB),NUM_BANKS=$(NUM_BANKS),scan_out)

# the level's constraints on its resynthesized netlist, and its bench on the copy with both patches
$(2)-early: $($(1)_SYNTH)
	$(SIGNOFF) run signoff/$($(1)_NAME).toml --early $($(1)_SYNTH) --out build/signoff/$($(1)_NAME).early

$(2)-bench: eco2-source
	$(SIGNOFF) run signoff/$($(1)_NAME).toml --only lock,design,bench --out build/signoff/$($(1)_NAME).bench

# sign-off of the level and of its pair; the pair's levels check reads the level's report of the same run
.PHONY: signoff-$(2) signoff-$(2)-checks signoff-pair-$(2) release-$(2) release-pair-$(2)

signoff-$(2): $(2)-final $($(1)_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/$($(1)_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$($(1)_NAME).full

signoff-$(2)-checks: $(2)-checks

signoff-pair-$(2): signoff-$(2) $(2)-pair-layout
	$($(1)_MAKE) pair-array-latency
	$(SIGNOFF) run signoff/$(subst rau_,rau_pair_,$($(1)_NAME)).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  --out build/signoff/$(subst rau_,rau_pair_,$($(1)_NAME)).full

release-$(2): $($(1)_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/$($(1)_NAME).toml -j $(SIGNOFF_JOBS) --release --out build/signoff/$($(1)_NAME).release

release-pair-$(2):
	$(SIGNOFF) run signoff/$(subst rau_,rau_pair_,$($(1)_NAME)).toml -j $(SIGNOFF_JOBS) --release \
	  --out build/signoff/$(subst rau_,rau_pair_,$($(1)_NAME)).release
endef

# $(call eco2_timing,PREFIX,MODE)
define eco2_timing
$$(eval $$(call content_stamp,$(subst /,_,$($(1)_HOLD)).timing_final_$(2),$(ECO_TIMING) $($(1)_SETTINGS) \
  $($(1)_FUNC_SDC) $($(1)_PHYS)/eco_edits.tcl $(STAMPS)/$(subst /,_,$($(1)_HOLD)).10_hold_eco,$(ECO_WORDS)))

$($(1)_HOLD)/reports/timing_final_$(2).rpt: $(STAMPS)/$(subst /,_,$($(1)_HOLD)).timing_final_$(2) \
    $($(1)_HOLD)/10_hold_eco.odb
	@mkdir -p $($(1)_HOLD)/logs $($(1)_HOLD)/reports
	@ECO_EDITS=$(abspath $($(1)_PHYS)/eco_edits.tcl) RAU_FUNC_SDC=$(abspath $($(1)_FUNC_SDC)) \
	  SHIFT_SDC=$(abspath $(SHIFT_SDC)) PHYS_SETTINGS=$(abspath $($(1)_SETTINGS)) \
	  ECO_LAYOUT=$(abspath $($(1)_HOLD)/10_hold_eco.odb) ECO_PARASITICS=$(abspath $($(1)_HOLD)/10_hold_eco.spef) \
	  ECO_MODE=$(2) ECO_REPORT=$(abspath $$@) $(PHYS_RUN) flow_eco/timing.tcl > $($(1)_HOLD)/logs/timing_final_$(2).log 2>&1 || \
	  { tail -n 40 $($(1)_HOLD)/logs/timing_final_$(2).log; exit 1; }
endef

$(eval $(call eco2_level,ECO2L,eco2))
$(eval $(call eco2_level,GECO,1ghz-eco))

# pictures beside the run record, drawn from each level's final DEF
.PHONY: eco2-image 1ghz-eco-image
eco2-image 1ghz-eco-image: %-image: %-final scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath build/$(if $(filter eco2,$*),rau_eco2,rau_1ghz_eco)/final/rau.def) \
	  IMAGE=$(abspath build/$(if $(filter eco2,$*),rau_eco2,rau_1ghz_eco)/rau_routed.png) $(OPENROAD) -exit scripts/layout_image.tcl
	mkdir -p runs/images
	convert build/$(if $(filter eco2,$*),rau_eco2,rau_1ghz_eco)/rau_routed.png -resize 600x -colors 64 \
	  runs/images/$(if $(filter eco2,$*),rau_eco2,rau_1ghz_eco)_routed.png
