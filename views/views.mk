VIEWS_DIR ?= build/rau/views
VIEWS_CORNERS := SS TT FF
VIEWS_THREADS ?= $(THREADS)
VIEWS_SDC := constraints/rau_views.sdc
VIEWS_TOLERANCE ?= 10
VIEWS_STAMP = $(subst /,_,$(VIEWS_DIR))

# the integrator's constraints, whose design-wide derates the check applies to the models
VIEWS_TOP_SDC ?= $(PAIR_FUNC_SDC)

# the last layout stage, and the final DEF that sign-off reads
VIEWS_ODB ?= $(PHYS_DIR)/9_finish.odb
VIEWS_SPEF ?= $(PHYS_DIR)/9_finish.spef
VIEWS_NETLIST ?= $(PHYS_DIR)/9_finish.v
VIEWS_DEF ?= $(FINAL_DIR)/$(MACRO).def

# kit views of one corner, both flavors as the flow reads them, and the typical SRAM views at every corner
views_liberty = $(call kit_libs,LVT,$(1)) $(call kit_libs,SLVT,$(1)) $(SRAM_LIBS)
VIEWS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEFS)

VIEWS_FILES := $(VIEWS_DIR)/$(MACRO).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(MACRO)_$(corner).lib) \
  $(VIEWS_DIR)/$(MACRO).v $(VIEWS_DIR)/$(MACRO).spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(MACRO)_$(corner).spef) \
  $(VIEWS_DIR)/$(MACRO)_func.sdc $(VIEWS_DIR)/$(MACRO)_shift.sdc \
  $(VIEWS_DIR)/$(MACRO)_views.sdc $(VIEWS_DIR)/$(MACRO)_pins.csv

.PHONY: views views-check views-check-negative

views: $(VIEWS_FILES)

# abstract
$(eval $(call content_stamp,$(VIEWS_STAMP).lef,$(VIEWS_ODB) views/abstract.tcl views/abstract_layers.py,$(TOOL_VERSIONS)))

$(VIEWS_DIR)/$(MACRO).lef: $(STAMPS)/$(VIEWS_STAMP).lef | $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: abstract"
	@VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(abspath $(VIEWS_DIR)/logs/$(MACRO).full.lef) \
	  $(VIEWS_PNR) views/abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }
	$(PYTHON) views/abstract_layers.py $(VIEWS_DIR)/logs/$(MACRO).full.lef $@ --supply-layer M9 --blocked-layers M1 M2 M3 M4 M5 M6 M7 M8

# timing models, each in a router session of its own corner
# $(call views_write,CORNER,SDC,MODEL)
views_write = VIEWS_MACRO=$(MACRO) VIEWS_CORNER=$(1) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
  VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_SDC=$(abspath $(2)) VIEWS_LIBERTY="$(call views_liberty,$(1))" \
  VIEWS_REPORT=$(abspath $(dir $(3))logs/$(basename $(notdir $(3))).rpt) VIEWS_OUT=$(abspath $(3)) \
  $(VIEWS_PNR) views/liberty.tcl > $(dir $(3))logs/$(basename $(notdir $(3))).log 2>&1 || \
  { tail -n 20 $(dir $(3))logs/$(basename $(notdir $(3))).log; exit 1; }

define views_model
$$(eval $$(call content_stamp,$(VIEWS_STAMP).lib_$(1),$(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC) $(SDC_HELPER) views/liberty.tcl,$(TOOL_VERSIONS) $(call views_liberty,$(1))))

$(VIEWS_DIR)/$(MACRO)_$(1).lib: $(STAMPS)/$(VIEWS_STAMP).lib_$(1) | $(VIEWS_ODB) $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: timing model at $(1)"
	@$$(call views_write,$(1),$(VIEWS_SDC),$$@)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# netlist, parasitics and constraints as the layout used them
$(VIEWS_DIR)/$(MACRO).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(MACRO).spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# the kit has one set of extraction rules, so the parasitics of SS, TT and FF are one extraction under three names
$(VIEWS_DIR)/$(MACRO)_%.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# a derivative keeps the release's ports and clock, so its constraints are the release's under its own name
$(VIEWS_DIR)/$(MACRO)_%.sdc: constraints/rau_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# pin order
$(VIEWS_DIR)/$(MACRO)_pins.csv: $(VIEWS_DEF) views/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) views/pin_order.py $< $@

# every port arc of each model, timed in a top of its own under the integrator's derates, against flat timing of the
# final layout at its corner; the flat side is timed once and kept as a table
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
views_check_run = VIEWS_MACRO=$(MACRO) VIEWS_CORNER=$(1) VIEWS_SIDE=$(2) $(3) VIEWS_FLAT_TABLE=$(abspath $(VIEWS_CHECK_DIR)/$(1).flat) \
  VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_TOP_SDC=$(abspath $(VIEWS_TOP_SDC)) VIEWS_LEFS="$(VIEWS_LEFS)" \
  VIEWS_LIBERTY="$(call views_liberty,$(1))" VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
  VIEWS_SDC=$(abspath $(VIEWS_SDC)) $(VIEWS_PNR) scripts/check_views.tcl

# $(call views_check_model,CORNER,MODEL,REPORT): runs the model side, and leaves its log beside the report
views_check_model = $(call views_check_run,$(1),model,VIEWS_MODEL=$(abspath $(2)) VIEWS_REPORT=$(abspath $(3))) \
  > $(basename $(3)).log 2>&1

define views_check
$$(eval $$(call content_stamp,$(VIEWS_STAMP).check_flat_$(1),$(VIEWS_DEF) $(VIEWS_SPEF) $(VIEWS_SDC) $(SDC_HELPER) scripts/check_views.tcl,$(TOOL_VERSIONS) $(call views_liberty,$(1))))
$$(eval $$(call content_stamp,$(VIEWS_STAMP).check_$(1),$(VIEWS_DIR)/$(MACRO)_$(1).lib $(VIEWS_TOP_SDC) scripts/check_views.tcl,$(TOOL_VERSIONS) $(VIEWS_TOLERANCE)))

$(VIEWS_CHECK_DIR)/$(1).flat: $(STAMPS)/$(VIEWS_STAMP).check_flat_$(1) | $(VIEWS_DEF)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call views_check_run,$(1),flat) > $(VIEWS_CHECK_DIR)/$(1).flat.log 2>&1 || \
	  { tail -n 20 $(VIEWS_CHECK_DIR)/$(1).flat.log; exit 1; }

$(VIEWS_CHECK_DIR)/$(1).pass: $(STAMPS)/$(VIEWS_STAMP).check_$(1) $(VIEWS_CHECK_DIR)/$(1).flat | $(VIEWS_DIR)/$(MACRO)_$(1).lib
	@rm -f $$@
	@$(call views_check_model,$(1),$(VIEWS_DIR)/$(MACRO)_$(1).lib,$(VIEWS_CHECK_DIR)/$(1).rpt); \
	  status=$$$$?; grep "^views:" $(VIEWS_CHECK_DIR)/$(1).log || tail -n 20 $(VIEWS_CHECK_DIR)/$(1).log; \
	  if [ $$$$status -ne 0 ]; then grep "FAIL" $(VIEWS_CHECK_DIR)/$(1).rpt | head -n 20; exit 1; fi
	@touch $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check,$(corner))))

views-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(corner).pass)

# two models that the check must reject: the TT model with the hold of thru_w_data[0] raised by 20 ps, and an SS model
# written from the constraints without their derate lines, whose setup and hold arcs then lack the macro's derates
VIEWS_NEGATIVE_DIR := $(VIEWS_CHECK_DIR)/negative
VIEWS_UNDERATED_DIR := $(VIEWS_NEGATIVE_DIR)/underated

$(eval $(call content_stamp,$(VIEWS_STAMP).underated_SS,$(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC) $(SDC_HELPER) views/liberty.tcl,$(TOOL_VERSIONS) $(call views_liberty,SS)))

$(VIEWS_UNDERATED_DIR)/$(MACRO)_SS.lib: $(STAMPS)/$(VIEWS_STAMP).underated_SS | $(VIEWS_ODB) $(VIEWS_SPEF)
	@mkdir -p $(@D)/logs
	grep -v "set_timing_derate" $(VIEWS_SDC) > $(@D)/$(MACRO)_views.sdc
	@echo "views: timing model at SS without derates"
	@$(call views_write,SS,$(@D)/$(MACRO)_views.sdc,$@)

views-check-negative: $(VIEWS_DIR)/$(MACRO)_TT.lib $(VIEWS_CHECK_DIR)/TT.flat $(VIEWS_UNDERATED_DIR)/$(MACRO)_SS.lib \
    $(VIEWS_CHECK_DIR)/SS.flat
	@mkdir -p $(VIEWS_NEGATIVE_DIR)
	$(PYTHON) views/shift_arc.py $(VIEWS_DIR)/$(MACRO)_TT.lib $(VIEWS_NEGATIVE_DIR)/$(MACRO)_TT.lib "thru_w_data[0]" hold_rising 20
	@if $(call views_check_model,TT,$(VIEWS_NEGATIVE_DIR)/$(MACRO)_TT.lib,$(VIEWS_NEGATIVE_DIR)/TT.rpt); then \
	  grep "^views:" $(VIEWS_NEGATIVE_DIR)/TT.log; echo "views-check-negative: the shifted model passed"; exit 1; \
	fi
	@grep -q "^thru_w_data\[0\] .*hold .*FAIL" $(VIEWS_NEGATIVE_DIR)/TT.rpt || \
	  { tail -n 20 $(VIEWS_NEGATIVE_DIR)/TT.log; echo "views-check-negative: no failure reported for thru_w_data[0]"; exit 1; }
	@grep "FAIL" $(VIEWS_NEGATIVE_DIR)/TT.rpt
	@echo "views-check-negative: the shifted model was rejected"
	@if $(call views_check_model,SS,$(VIEWS_UNDERATED_DIR)/$(MACRO)_SS.lib,$(VIEWS_UNDERATED_DIR)/SS.rpt); then \
	  grep "^views:" $(VIEWS_UNDERATED_DIR)/SS.log; echo "views-check-negative: the model without derates passed"; exit 1; \
	fi
	@grep -q " setup .*FAIL" $(VIEWS_UNDERATED_DIR)/SS.rpt && grep -q " hold .*FAIL" $(VIEWS_UNDERATED_DIR)/SS.rpt || \
	  { tail -n 20 $(VIEWS_UNDERATED_DIR)/SS.log; echo "views-check-negative: no setup and hold failures without derates"; exit 1; }
	@grep "^views:" $(VIEWS_UNDERATED_DIR)/SS.log
	@echo "views-check-negative: the model without derates was rejected on $$(grep -c FAIL $(VIEWS_UNDERATED_DIR)/SS.rpt) arcs"
