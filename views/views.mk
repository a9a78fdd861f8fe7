VIEWS_DIR ?= build/rau/views
VIEWS_CORNERS := SS TT FF
VIEWS_THREADS ?= $(THREADS)
VIEWS_SDC := constraints/rau_views.sdc
VIEWS_TOLERANCE ?= 10

# the last layout stage, and the final DEF that sign-off reads
VIEWS_ODB ?= $(PHYS_DIR)/9_finish.odb
VIEWS_SPEF ?= $(PHYS_DIR)/9_finish.spef
VIEWS_NETLIST ?= $(PHYS_DIR)/9_finish.v
VIEWS_DEF ?= $(FINAL_DIR)/rau.def

# kit views of one corner, both flavors as the flow reads them, and the typical SRAM views at every corner
views_liberty = $(call kit_libs,LVT,$(1)) $(call kit_libs,SLVT,$(1)) $(SRAM_LIBS)
VIEWS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEFS)

VIEWS_FILES := $(VIEWS_DIR)/rau.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rau_$(corner).lib) \
  $(VIEWS_DIR)/rau.v $(VIEWS_DIR)/rau.spef $(VIEWS_DIR)/rau_func.sdc $(VIEWS_DIR)/rau_shift.sdc \
  $(VIEWS_DIR)/rau_views.sdc $(VIEWS_DIR)/rau_pins.csv

.PHONY: views views-check views-check-negative

views: $(VIEWS_FILES)

# abstract
$(eval $(call content_stamp,rau.views.lef,$(VIEWS_ODB) views/abstract.tcl views/abstract_layers.py,$(TOOL_VERSIONS)))

$(VIEWS_DIR)/rau.lef: $(STAMPS)/rau.views.lef | $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: abstract"
	@VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(abspath $(VIEWS_DIR)/logs/rau.full.lef) \
	  $(VIEWS_PNR) views/abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }
	$(PYTHON) views/abstract_layers.py $(VIEWS_DIR)/logs/rau.full.lef $@ --supply-layer M9 --blocked-layers M1 M2 M3 M4 M5 M6 M7 M8

# timing models, each in a router session of its own corner
define views_model
$$(eval $$(call content_stamp,rau.views.lib_$(1),$(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC) $(SDC_HELPER) views/liberty.tcl,$(TOOL_VERSIONS) $(call views_liberty,$(1))))

$(VIEWS_DIR)/rau_$(1).lib: $(STAMPS)/rau.views.lib_$(1) | $(VIEWS_ODB) $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: timing model at $(1)"
	@VIEWS_CORNER=$(1) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
	  VIEWS_SDC=$(abspath $(VIEWS_SDC)) VIEWS_LIBERTY="$(call views_liberty,$(1))" \
	  VIEWS_REPORT=$(abspath $(VIEWS_DIR)/logs/rau_$(1).rpt) VIEWS_OUT=$(abspath $$@) \
	  $(VIEWS_PNR) views/liberty.tcl > $(VIEWS_DIR)/logs/rau_$(1).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/rau_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# netlist, parasitics and constraints as the layout used them
$(VIEWS_DIR)/rau.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rau.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# pin order
$(VIEWS_DIR)/rau_pins.csv: $(VIEWS_DEF) views/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) views/pin_order.py $< $@

# each model against flat timing of the final layout at its corner
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
views_check_run = VIEWS_CORNER=$(1) VIEWS_MODEL=$(abspath $(2)) VIEWS_REPORT=$(abspath $(3)) VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
  VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBERTY="$(call views_liberty,$(1))" VIEWS_DEF=$(abspath $(VIEWS_DEF)) \
  VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_SDC=$(abspath $(VIEWS_SDC)) $(VIEWS_PNR) scripts/check_views.tcl

define views_check
$$(eval $$(call content_stamp,rau.views.check_$(1),$(VIEWS_DIR)/rau_$(1).lib $(VIEWS_DEF) $(VIEWS_SPEF) $(VIEWS_SDC) $(SDC_HELPER) scripts/check_views.tcl,$(TOOL_VERSIONS) $(VIEWS_TOLERANCE) $(call views_liberty,$(1))))

$(VIEWS_CHECK_DIR)/$(1).pass: $(STAMPS)/rau.views.check_$(1) | $(VIEWS_DIR)/rau_$(1).lib $(VIEWS_DEF)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $$@
	@$(call views_check_run,$(1),$(VIEWS_DIR)/rau_$(1).lib,$(VIEWS_CHECK_DIR)/$(1).rpt) > $(VIEWS_CHECK_DIR)/$(1).log 2>&1; \
	  status=$$$$?; grep "^views:" $(VIEWS_CHECK_DIR)/$(1).log || tail -n 20 $(VIEWS_CHECK_DIR)/$(1).log; \
	  if [ $$$$status -ne 0 ]; then grep "FAIL" $(VIEWS_CHECK_DIR)/$(1).rpt | head -n 20; exit 1; fi
	@touch $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check,$(corner))))

views-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(corner).pass)

# a copy of the TT model with the hold of thru_w_data[0] raised by 20 ps must fail the check
views-check-negative: $(VIEWS_DIR)/rau_TT.lib | $(VIEWS_DEF)
	@mkdir -p $(VIEWS_CHECK_DIR)/negative
	$(PYTHON) views/shift_arc.py $(VIEWS_DIR)/rau_TT.lib $(VIEWS_CHECK_DIR)/negative/rau_TT.lib "thru_w_data[0]" hold_rising 20
	@if $(call views_check_run,TT,$(VIEWS_CHECK_DIR)/negative/rau_TT.lib,$(VIEWS_CHECK_DIR)/negative/TT.rpt) \
	    > $(VIEWS_CHECK_DIR)/negative/TT.log 2>&1; then \
	  grep "^views:" $(VIEWS_CHECK_DIR)/negative/TT.log; echo "views-check-negative: the shifted model passed"; exit 1; \
	fi
	@grep -q "^thru_w_data\[0\] .*hold .*FAIL" $(VIEWS_CHECK_DIR)/negative/TT.rpt || \
	  { tail -n 20 $(VIEWS_CHECK_DIR)/negative/TT.log; echo "views-check-negative: no failure reported for thru_w_data[0]"; exit 1; }
	@grep "FAIL" $(VIEWS_CHECK_DIR)/negative/TT.rpt
	@echo "views-check-negative: the shifted model was rejected"
