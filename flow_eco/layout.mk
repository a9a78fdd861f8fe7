ECO_PHYS_DIR ?= $(ECO_DIR)/phys
ECO_EDITS := $(ECO_PHYS_DIR)/eco_edits.tcl
ECO_STAMP := $(subst /,_,$(ECO_PHYS_DIR))
ECO_WORDS = $(TOOL_VERSIONS) FLOW_HOME=$(FLOW_HOME) NUM_BANKS=$(NUM_BANKS)
ECO_COMMON := flow_eco/eco_common.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/scan.tcl $(PHYS_SETTINGS)
ECO_TIMING := flow_eco/timing.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/constraints.tcl \
  $(RAU_FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER)
ECO_LIBERTY = $(call kit_libs,LVT,SS)
# A later ECO runs these stages in a sub-make on another start: its routed database in PHYS_DIR, the stamp of the
# stage that wrote it, the synthesized netlists compared, and a settings file read over the flow's.
ECO_OLD_SYNTH ?= $(RAU_SYNTH)
ECO_NEW_SYNTH ?= $(ECO_SYNTH)
ECO_START_STAMP ?= $(STAMPS)/$(PHYS_STAMP).9_finish
# the script that writes the cone edits, the files its edits follow from, and its further arguments
ECO_CONE_DIFF ?= flow_eco/cone_diff.py
ECO_CONE_INPUTS ?= flow_eco/cone_diff.py
ECO_CONE_ARGS ?=

ECO_ENV = PHYS_DIR=$(abspath $(PHYS_DIR)) ECO_PHYS_DIR=$(abspath $(ECO_PHYS_DIR)) ECO_EDITS=$(abspath $(ECO_EDITS)) \
  RAU_FUNC_SDC=$(abspath $(RAU_FUNC_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
  $(if $(PHYS_HOOK),PHYS_HOOK=$(abspath $(PHYS_HOOK))) $(if $(PHYS_SETTINGS),PHYS_SETTINGS=$(abspath $(PHYS_SETTINGS)))

# the cones that differ between the release netlist and the patched one, with the cells to copy
$(eval $(call content_stamp,$(ECO_STAMP).edits,$(ECO_CONE_INPUTS) $(ECO_OLD_SYNTH) $(ECO_NEW_SYNTH),$(ECO_LIBERTY) $(ECO_CONE_ARGS)))

$(ECO_EDITS): $(STAMPS)/$(ECO_STAMP).edits $(ECO_OLD_SYNTH) $(ECO_NEW_SYNTH)
	@mkdir -p $(ECO_PHYS_DIR)/logs
	@echo "eco: comparing the register cones"
	@$(PYTHON) $(ECO_CONE_DIFF) --old $(ECO_OLD_SYNTH) --new $(ECO_NEW_SYNTH) --edits $@ --work $(ECO_PHYS_DIR)/cones \
	  --liberty $(ECO_LIBERTY) $(ECO_CONE_ARGS) > $(ECO_PHYS_DIR)/logs/cone_diff.log 2>&1 || { tail -n 20 $(ECO_PHYS_DIR)/logs/cone_diff.log; exit 1; }
	@grep -v -e "^cone_diff: take" -e "^cone_reuse: read" $(ECO_PHYS_DIR)/logs/cone_diff.log

# each stage reads the database of the stage before and is redone when a script or input changes content
# $(call eco_stage,STAGE,SCRIPT,OTHER INPUTS,STAGE BEFORE)
# The scan links may be made by another script, which a later ECO with more new flops than chains needs.
ECO_SCAN_LINK ?= flow_eco/scan_link.tcl
define eco_stage
$$(eval $$(call content_stamp,$(ECO_STAMP).$(1),$(2) $(3) $(ECO_COMMON) $(if $(4),$(STAMPS)/$(ECO_STAMP).$(4)),$(ECO_WORDS)))

$(ECO_PHYS_DIR)/$(1).odb: $(STAMPS)/$(ECO_STAMP).$(1) $(if $(4),$(ECO_PHYS_DIR)/$(4).odb)
	@mkdir -p $(ECO_PHYS_DIR)/logs $(ECO_PHYS_DIR)/reports
	@echo "eco: $(1)"
	@$(ECO_ENV) $(PHYS_RUN) $(2) > $(ECO_PHYS_DIR)/logs/$(1).log 2>&1 || \
	  { tail -n 40 $(ECO_PHYS_DIR)/logs/$(1).log; echo "eco: $(1) failed, see $(ECO_PHYS_DIR)/logs/$(1).log"; exit 1; }
	@grep -h "^eco:" $(ECO_PHYS_DIR)/logs/$(1).log | grep -v "^eco: register" || true
endef

$(ECO_PHYS_DIR)/eco_1_netlist.odb: $(PHYS_DIR)/9_finish.odb
$(eval $(call eco_stage,eco_1_netlist,flow_eco/netlist_edit.tcl,$(ECO_EDITS) $(ECO_START_STAMP),))
$(eval $(call eco_stage,eco_2_scan,$(ECO_SCAN_LINK),$(ECO_EDITS) $(PHYS_DIR)/6_scan_chains.txt,eco_1_netlist))
$(eval $(call eco_stage,eco_3_place,flow_eco/place.tcl,,eco_2_scan))
$(eval $(call eco_stage,eco_4_route,flow_eco/route.tcl,$(FLOW_DIR)/corners.tcl $(RAU_FUNC_SDC) $(SDC_HELPER) $(PHYS_HOOK),eco_3_place))
$(eval $(call eco_stage,eco_final,flow_eco/finish.tcl,$(ECO_TIMING) $(PHYS_HOOK),eco_4_route))

ECO_FINAL_FILES := $(addprefix $(ECO_PHYS_DIR)/eco_final.,def v spef)
$(ECO_FINAL_FILES): $(ECO_PHYS_DIR)/eco_final.odb ;
$(ECO_PHYS_DIR)/eco_scan_chains.txt: $(ECO_PHYS_DIR)/eco_2_scan.odb ;

# timing of the frozen layout and of the ECO layout, one session for each mode
# $(call eco_timing,NAME,DATABASE,PARASITICS,MODE)
define eco_timing
$$(eval $$(call content_stamp,$(ECO_STAMP).timing_$(1)_$(4),$(ECO_TIMING) $(ECO_EDITS) $(if $(filter start,$(1)),$(ECO_START_STAMP),$(STAMPS)/$(ECO_STAMP).eco_final),$(ECO_WORDS)))

$(ECO_PHYS_DIR)/reports/timing_$(1)_$(4).rpt: $(STAMPS)/$(ECO_STAMP).timing_$(1)_$(4) $(2) $(ECO_EDITS)
	@mkdir -p $(ECO_PHYS_DIR)/logs $(ECO_PHYS_DIR)/reports
	@$(ECO_ENV) ECO_LAYOUT=$(abspath $(2)) ECO_PARASITICS=$(abspath $(3)) ECO_MODE=$(4) ECO_REPORT=$(abspath $$@) \
	  $(PHYS_RUN) flow_eco/timing.tcl > $(ECO_PHYS_DIR)/logs/timing_$(1)_$(4).log 2>&1 || \
	  { tail -n 40 $(ECO_PHYS_DIR)/logs/timing_$(1)_$(4).log; exit 1; }
endef

$(foreach mode,func shift,$(eval $(call eco_timing,start,$(PHYS_DIR)/9_finish.odb,$(PHYS_DIR)/9_finish.spef,$(mode))))
$(foreach mode,func shift,$(eval $(call eco_timing,final,$(ECO_PHYS_DIR)/eco_final.odb,$(ECO_PHYS_DIR)/eco_final.spef,$(mode))))
ECO_TIMING_REPORTS := $(foreach name,start final,$(foreach mode,func shift,$(ECO_PHYS_DIR)/reports/timing_$(name)_$(mode).rpt))

ECO_SUMMARY := $(ECO_PHYS_DIR)/reports/eco_summary.rpt

$(ECO_SUMMARY): flow_eco/summary.py $(ECO_TIMING_REPORTS) $(ECO_FINAL_FILES) $(PHYS_DIR)/9_finish.def
	@$(PYTHON) flow_eco/summary.py --start $(PHYS_DIR)/9_finish.def --final $(ECO_PHYS_DIR)/eco_final.def \
	  --reports $(ECO_PHYS_DIR)/reports --out $@
	@cat $@

.PHONY: eco-layout eco-edits eco-netlist eco-scan eco-place eco-route eco-finish eco-timing

eco-layout: $(ECO_SUMMARY)

eco-edits: $(ECO_EDITS)
eco-netlist: $(ECO_PHYS_DIR)/eco_1_netlist.odb
eco-scan: $(ECO_PHYS_DIR)/eco_2_scan.odb
eco-place: $(ECO_PHYS_DIR)/eco_3_place.odb
eco-route: $(ECO_PHYS_DIR)/eco_4_route.odb
eco-finish: $(ECO_PHYS_DIR)/eco_final.odb
eco-timing: $(ECO_TIMING_REPORTS)

# the ECO netlist against the patched RTL, scan held off and the scan outputs left out as for the release layout
ECO_EQUIV_DIR := $(ECO_PHYS_DIR)/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/pass

$(ECO_EQUIV_DIR)/pass: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_EQUIV_DIR)/pass: $(ECO_FINAL_FILES) $(ECO_SYNTH) $(ECO_RTL_FILES) $(EQUIV_SCRIPTS) $(EQUIV_LAYOUT_JOB)
	$(call prove_equal,rau,$(@D),$(ECO_PHYS_DIR)/eco_final.v,$(ECO_DIR)/synth/stages,$(EQUIV_LAYOUT_JOB),NUM_BANKS=$(NUM_BANKS),scan_out)
