FLOW_DIR ?= flow
PHYS_DIR ?= build/phys
RAU_NETLIST ?= build/rau/synth/rau.synth.v
RAU_FUNC_SDC ?= constraints/rau_func.sdc
RAU_SHIFT_SDC ?= constraints/rau_shift.sdc
PYTHON ?= python3
OPENROAD ?= openroad
PHYS_RUN = $(if $(PNR_BATCH),$(PNR_BATCH),$(PNR) -exit)

PHYS_ENV = RAU_NETLIST=$(abspath $(RAU_NETLIST)) RAU_FUNC_SDC=$(abspath $(RAU_FUNC_SDC)) PHYS_DIR=$(abspath $(PHYS_DIR)) \
  $(if $(PHYS_HOOK),PHYS_HOOK=$(abspath $(PHYS_HOOK))) $(if $(PHYS_SETTINGS),PHYS_SETTINGS=$(abspath $(PHYS_SETTINGS))) \
  $(if $(PHYS_PINS),PHYS_PINS=$(abspath $(PHYS_PINS)))
PHYS_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/constraints.tcl $(FLOW_DIR)/checks.tcl $(PHYS_SETTINGS)
PHYS_TIMING := $(RAU_FUNC_SDC) $(SDC_HELPER)
PHYS_WORDS = $(TOOL_VERSIONS) FLOW_HOME=$(FLOW_HOME) NUM_BANKS=$(NUM_BANKS)
PHYS_STAMP := $(subst /,_,$(PHYS_DIR))

# each stage is redone when its scripts, the inputs it reads or the stamp of the stage before change content
# $(call phys_stage,STAGE,SCRIPT,OTHER INPUTS,STAGE BEFORE)
define phys_stage
$$(eval $$(call content_stamp,$(PHYS_STAMP).$(1),$(FLOW_DIR)/$(2) $(3) $(PHYS_COMMON) $(if $(4),$(STAMPS)/$(PHYS_STAMP).$(4)),$(PHYS_WORDS)))

$(PHYS_DIR)/$(1).odb: $(STAMPS)/$(PHYS_STAMP).$(1) $(if $(4),$(PHYS_DIR)/$(4).odb)
	@mkdir -p $(PHYS_DIR)/logs $(PHYS_DIR)/reports
	@echo "phys: $(1)"
	@$(PHYS_ENV) $(PHYS_RUN) $(FLOW_DIR)/$(2) > $(PHYS_DIR)/logs/$(1).log 2>&1 || \
	  { tail -n 40 $(PHYS_DIR)/logs/$(1).log; echo "phys: $(1) failed, see $(PHYS_DIR)/logs/$(1).log"; exit 1; }
endef

$(eval $(call phys_stage,1_floorplan,floorplan.tcl,$(RAU_NETLIST) $(PHYS_TIMING) $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pins_table.tcl $(FLOW_DIR)/pdn.tcl $(PHYS_PINS),))
$(eval $(call phys_stage,2_scan_swap,scan_swap.tcl,,1_floorplan))
$(eval $(call phys_stage,3_place,place.tcl,$(PHYS_TIMING),2_scan_swap))
$(eval $(call phys_stage,4_scan_stitch,scan_stitch.tcl,$(FLOW_DIR)/scan.tcl,3_place))
$(eval $(call phys_stage,5_repair,repair.tcl,$(PHYS_TIMING),4_scan_stitch))

# clock tree and routing, outside the landing checks
# the router's own settings for these stages come in through the hook file that the tool include names
PHYS_ROUTE := $(PHYS_TIMING) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/ports.tcl $(PHYS_HOOK)
$(eval $(call phys_stage,6_cts,cts.tcl,$(PHYS_ROUTE) $(FLOW_DIR)/scan.tcl,5_repair))
$(eval $(call phys_stage,7_global_route,global_route.tcl,$(PHYS_ROUTE),6_cts))
$(eval $(call phys_stage,8_detailed_route,detailed_route.tcl,$(PHYS_ROUTE),7_global_route))
$(eval $(call phys_stage,9_finish,finish.tcl,$(PHYS_ROUTE),8_detailed_route))

$(PHYS_DIR)/9_finish.def $(PHYS_DIR)/9_finish.spef $(PHYS_DIR)/9_finish.v: $(PHYS_DIR)/9_finish.odb ;

# final layout for sign-off: the DEF as written, and the GDS merged with the kit's cell layouts
FINAL_DIR ?= build/rau/final
# the macro's name, which the final layout and its views take
MACRO ?= rau
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEFS)
KIT_GDS = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT ?= klayout

$(FINAL_DIR)/$(MACRO).def: $(PHYS_DIR)/9_finish.def
	@mkdir -p $(@D)
	cp $< $@

$(FINAL_DIR)/$(MACRO).gds: $(FINAL_DIR)/$(MACRO).def scripts/def_to_gds.py
	$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd top=$(MACRO)

# the clock tree of the final layout at SS, TT and FF, SRAM clock pins included: insertion and skew in the
# functional mode, and the slew at every pin of the tree in the functional and shift modes
CLOCK_CHECK_RUN = CLOCK_CHECK_DEF=$(abspath $(FINAL_DIR)/$(MACRO).def) CLOCK_CHECK_SPEF=$(abspath $(PHYS_DIR)/9_finish.spef) \
  RAU_FUNC_SDC=$(abspath $(RAU_FUNC_SDC)) RAU_SHIFT_SDC=$(abspath $(RAU_SHIFT_SDC)) \
  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/clock_tree_check.tcl

.PHONY: floorplan place cts global-route route final clock-tree-check clock-tree-check-negative phys-check phys-check-negative layout-image

floorplan: $(PHYS_DIR)/1_floorplan.odb

place: $(PHYS_DIR)/5_repair.odb
	@grep -h "^phys:" $(PHYS_DIR)/reports/*.rpt 2>/dev/null || true

cts: $(PHYS_DIR)/6_cts.odb
	@grep -h "^phys:" $(PHYS_DIR)/reports/6_*.rpt

global-route: $(PHYS_DIR)/7_global_route.odb
	@grep -h "^phys:" $(PHYS_DIR)/reports/7_*.rpt

route: $(PHYS_DIR)/8_detailed_route.odb
	@grep -h "^phys:" $(PHYS_DIR)/reports/8_*.rpt

final: $(FINAL_DIR)/$(MACRO).def $(FINAL_DIR)/$(MACRO).gds
	@grep -h "^phys:" $(PHYS_DIR)/reports/9_*.rpt

clock-tree-check: $(FINAL_DIR)/$(MACRO).def $(PHYS_DIR)/9_finish.spef
	status=0; for mode in func shift; do \
	  CLOCK_CHECK_MODE=$$mode $(CLOCK_CHECK_RUN) 2>&1 | tee $(PHYS_DIR)/reports/clock_tree_check_$$mode.log | grep "^clock tree:"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# a skew limit of 20 ps and a slew limit of 10 ps, which the tree cannot meet, must fail the check in both modes
CLOCK_NEGATIVE_LOG = $(PHYS_DIR)/reports/clock_tree_check_negative
clock-tree-check-negative: $(FINAL_DIR)/$(MACRO).def $(PHYS_DIR)/9_finish.spef
	@if CLOCK_MAX_SKEW=20 CLOCK_MAX_SLEW=10 CLOCK_CHECK_MODE=func $(CLOCK_CHECK_RUN) > $(CLOCK_NEGATIVE_LOG).log 2>&1; then \
	  grep "^clock tree:" $(CLOCK_NEGATIVE_LOG).log; \
	  echo "clock-tree-check-negative: a skew limit of 20 ps and a slew limit of 10 ps passed"; exit 1; \
	fi
	@if CLOCK_MAX_SLEW=10 CLOCK_CHECK_MODE=shift $(CLOCK_CHECK_RUN) > $(CLOCK_NEGATIVE_LOG)_shift.log 2>&1; then \
	  grep "^clock tree:" $(CLOCK_NEGATIVE_LOG)_shift.log; \
	  echo "clock-tree-check-negative: a slew limit of 10 ps passed in the shift mode"; exit 1; \
	fi
	@grep -q "^clock tree: FAIL.* skew .* over 20.0 ps" $(CLOCK_NEGATIVE_LOG).log || \
	  { tail -n 20 $(CLOCK_NEGATIVE_LOG).log; echo "clock-tree-check-negative: no skew failure reported"; exit 1; }
	@grep -q "^clock tree: FAIL.* func slew .* over 10.0 ps" $(CLOCK_NEGATIVE_LOG).log || \
	  { tail -n 20 $(CLOCK_NEGATIVE_LOG).log; echo "clock-tree-check-negative: no func slew failure reported"; exit 1; }
	@grep -q "^clock tree: FAIL.* shift slew .* over 10.0 ps" $(CLOCK_NEGATIVE_LOG)_shift.log || \
	  { tail -n 20 $(CLOCK_NEGATIVE_LOG)_shift.log; echo "clock-tree-check-negative: no shift slew failure reported"; exit 1; }
	@grep -h "^clock tree: FAIL" $(CLOCK_NEGATIVE_LOG).log $(CLOCK_NEGATIVE_LOG)_shift.log
	@echo "clock-tree-check-negative: the tighter limits were rejected"

PHYS_CHECK_ARGS = --settings $(FLOW_DIR)/settings.tcl --start $(PHYS_DIR)/2_scan_swap.def --chains $(PHYS_DIR)/scan_chains.txt

phys-check: $(PHYS_DIR)/5_repair.odb
	$(PYTHON) scripts/check_floorplan.py $(PHYS_CHECK_ARGS) --placed $(PHYS_DIR)/5_repair.def

# the check must reject a copy with one east pin moved, the first data SRAM unmirrored, the first tag SRAM
# turned away from its channel and one chain link cut
phys-check-negative: $(PHYS_DIR)/5_repair.odb
	@mkdir -p $(PHYS_DIR)/negative
	$(PYTHON) scripts/break_layout.py $(PHYS_DIR)/5_repair.def $(PHYS_DIR)/negative/5_repair.def
	@if $(PYTHON) scripts/check_floorplan.py $(PHYS_CHECK_ARGS) --placed $(PHYS_DIR)/negative/5_repair.def \
	    > $(PHYS_DIR)/negative/check.log 2>&1; then \
	  cat $(PHYS_DIR)/negative/check.log; echo "phys-check-negative: the broken layout passed"; exit 1; \
	fi
	@for fault in "thru_e_data\[7\]" "orientation" "tag_ram.* pins face" "chain"; do \
	  grep -q -e "$$fault" $(PHYS_DIR)/negative/check.log || \
	    { cat $(PHYS_DIR)/negative/check.log; echo "phys-check-negative: no fault reported for $$fault"; exit 1; }; \
	done
	@echo "phys-check-negative: the broken layout was rejected"

# the same check on the final layout, with the chains as linked again after the clock tree
.PHONY: phys-check-final
phys-check-final: $(FINAL_DIR)/$(MACRO).def
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.tcl --start $(PHYS_DIR)/2_scan_swap.def \
	  --chains $(PHYS_DIR)/6_scan_chains.txt --placed $(FINAL_DIR)/$(MACRO).def

layout-image: $(FINAL_DIR)/$(MACRO).def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(FINAL_DIR)/$(MACRO).def) IMAGE=$(abspath $(PHYS_DIR)/rau_routed.png) \
	  $(OPENROAD) -exit scripts/layout_image.tcl