FLOW_DIR ?= flow
PHYS_DIR ?= build/phys
RAU_NETLIST ?= build/rau/synth/rau.synth.v
RAU_FUNC_SDC ?= constraints/rau_func.sdc
PYTHON ?= python3
OPENROAD ?= openroad
PHYS_RUN = $(if $(PNR_BATCH),$(PNR_BATCH),$(PNR) -exit)

PHYS_ENV = RAU_NETLIST=$(abspath $(RAU_NETLIST)) RAU_FUNC_SDC=$(abspath $(RAU_FUNC_SDC)) PHYS_DIR=$(abspath $(PHYS_DIR))
PHYS_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/constraints.tcl $(FLOW_DIR)/checks.tcl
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

$(eval $(call phys_stage,1_floorplan,floorplan.tcl,$(RAU_NETLIST) $(PHYS_TIMING) $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pdn.tcl,))
$(eval $(call phys_stage,2_scan_swap,scan_swap.tcl,,1_floorplan))
$(eval $(call phys_stage,3_place,place.tcl,$(PHYS_TIMING),2_scan_swap))
$(eval $(call phys_stage,4_scan_stitch,scan_stitch.tcl,,3_place))
$(eval $(call phys_stage,5_repair,repair.tcl,$(PHYS_TIMING),4_scan_stitch))

# clock tree and routing, outside the landing checks
$(eval $(call phys_stage,6_cts,cts.tcl,$(PHYS_TIMING) $(FLOW_DIR)/corners.tcl,5_repair))

.PHONY: floorplan place cts phys-check phys-check-negative layout-image

floorplan: $(PHYS_DIR)/1_floorplan.odb

place: $(PHYS_DIR)/5_repair.odb
	@grep -h "^phys:" $(PHYS_DIR)/reports/*.rpt 2>/dev/null || true

PHYS_CHECK_ARGS = --settings $(FLOW_DIR)/settings.tcl --start $(PHYS_DIR)/2_scan_swap.def --chains $(PHYS_DIR)/scan_chains.txt

cts: $(PHYS_DIR)/6_cts.odb
	@grep -h "^phys:" $(PHYS_DIR)/reports/6_*.rpt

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

layout-image: $(PHYS_DIR)/5_repair.odb
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(PHYS_DIR)/5_repair.def) IMAGE=$(abspath $(PHYS_DIR)/rau_placed.png) \
	  $(OPENROAD) -exit scripts/layout_image.tcl
