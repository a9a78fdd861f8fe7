FLOW_DIR ?= flow
PHYS_DIR ?= build/phys
RAU_NETLIST ?= build/rau/synth/rau.synth.v
RAU_FUNC_SDC ?= constraints/rau_func.sdc
PYTHON ?= python3
OPENROAD ?= openroad
PHYS_RUN = $(if $(PNR_BATCH),$(PNR_BATCH),$(PNR) -exit)

PHYS_STAGES := 1_floorplan 2_scan_swap 3_place 4_scan_stitch 5_repair
PHYS_ENV = RAU_NETLIST=$(abspath $(RAU_NETLIST)) RAU_FUNC_SDC=$(abspath $(RAU_FUNC_SDC)) PHYS_DIR=$(abspath $(PHYS_DIR))
PHYS_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/constraints.tcl $(FLOW_DIR)/checks.tcl

define phys_stage
$(PHYS_DIR)/$(1).odb: $(FLOW_DIR)/$(2) $(3) $(PHYS_COMMON)
	@mkdir -p $(PHYS_DIR)/logs $(PHYS_DIR)/reports
	@echo "phys: $(1)"
	@$(PHYS_ENV) $(PHYS_RUN) $(FLOW_DIR)/$(2) > $(PHYS_DIR)/logs/$(1).log 2>&1 || \
	  { tail -n 40 $(PHYS_DIR)/logs/$(1).log; echo "phys: $(1) failed, see $(PHYS_DIR)/logs/$(1).log"; exit 1; }
endef

$(eval $(call phys_stage,1_floorplan,floorplan.tcl,$(RAU_NETLIST) $(RAU_FUNC_SDC) $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pdn.tcl))
$(eval $(call phys_stage,2_scan_swap,scan_swap.tcl,$(PHYS_DIR)/1_floorplan.odb))
$(eval $(call phys_stage,3_place,place.tcl,$(PHYS_DIR)/2_scan_swap.odb))
$(eval $(call phys_stage,4_scan_stitch,scan_stitch.tcl,$(PHYS_DIR)/3_place.odb))
$(eval $(call phys_stage,5_repair,repair.tcl,$(PHYS_DIR)/4_scan_stitch.odb $(RAU_FUNC_SDC)))

.PHONY: floorplan place phys-check phys-check-negative layout-image

floorplan: $(PHYS_DIR)/1_floorplan.odb

place: $(PHYS_DIR)/5_repair.odb
	@grep -h "^phys:" $(PHYS_DIR)/reports/*.rpt 2>/dev/null || true

PHYS_CHECK_ARGS = --settings $(FLOW_DIR)/settings.tcl --start $(PHYS_DIR)/2_scan_swap.def --chains $(PHYS_DIR)/scan_chains.txt

phys-check: $(PHYS_DIR)/5_repair.odb
	$(PYTHON) scripts/check_floorplan.py $(PHYS_CHECK_ARGS) --placed $(PHYS_DIR)/5_repair.def

# the check must reject a copy with one east pin moved, the first data SRAM unmirrored and one chain link cut
phys-check-negative: $(PHYS_DIR)/5_repair.odb
	@mkdir -p $(PHYS_DIR)/negative
	$(PYTHON) scripts/break_layout.py $(PHYS_DIR)/5_repair.def $(PHYS_DIR)/negative/5_repair.def
	@if $(PYTHON) scripts/check_floorplan.py $(PHYS_CHECK_ARGS) --placed $(PHYS_DIR)/negative/5_repair.def \
	    > $(PHYS_DIR)/negative/check.log 2>&1; then \
	  cat $(PHYS_DIR)/negative/check.log; echo "phys-check-negative: the broken layout passed"; exit 1; \
	fi
	@for fault in "thru_e_data\[7\]" "orientation" "chain"; do \
	  grep -q "$$fault" $(PHYS_DIR)/negative/check.log || \
	    { cat $(PHYS_DIR)/negative/check.log; echo "phys-check-negative: no fault reported for $$fault"; exit 1; }; \
	done
	@echo "phys-check-negative: the broken layout was rejected"

layout-image: $(PHYS_DIR)/5_repair.odb
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(PHYS_DIR)/5_repair.def) IMAGE=$(abspath $(PHYS_DIR)/rau_placed.png) \
	  $(OPENROAD) -exit scripts/layout_image.tcl
