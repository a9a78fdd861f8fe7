PAIR_DIR ?= build/pair
PAIR_TOP ?= rau_pair
PAIR_FINAL_DIR ?= build/rau_pair/final
PAIR_NETLIST ?= $(PAIR_SYNTH)
RAU_VIEWS_DIR ?= $(VIEWS_DIR)

# the macro's abstract as delivered with its views, which holds the supply pins on M9 and blocks the layers below
PAIR_RAU_LEF ?= $(RAU_VIEWS_DIR)/$(MACRO).lef
PAIR_SCRIPTS := flow_pair/settings.tcl
PAIR_ENV = FLOW_HOME=$(FLOW_HOME) PAIR_DIR=$(abspath $(PAIR_DIR)) PAIR_RAU_LEF=$(abspath $(PAIR_RAU_LEF)) \
  PAIR_NETLIST=$(abspath $(PAIR_NETLIST)) PAIR_TOP=$(PAIR_TOP) PAIR_MACRO=$(MACRO) PAIR_THREADS=$(THREADS)

# $(call pair_stage,STAGE,SCRIPT,OTHER INPUTS)
define pair_stage
$(PAIR_DIR)/$(1).def: flow_pair/$(2) $(3) $(PAIR_SCRIPTS)
	@mkdir -p $(PAIR_DIR)
	@echo "pair: $(1)"
	@$(PAIR_ENV) $(PNR_BATCH) flow_pair/$(2) > $(PAIR_DIR)/$(1).log 2>&1 || \
	  { tail -n 30 $(PAIR_DIR)/$(1).log; echo "pair: $(1) failed, see $(PAIR_DIR)/$(1).log"; exit 1; }
	@grep -h -e "^outline:" -e "^pins:" -e "^power:" -e "^ports:" -e "^route:" $(PAIR_DIR)/$(1).log || true
endef

$(eval $(call pair_stage,1_floorplan,floorplan.tcl,$(PAIR_NETLIST) $(PAIR_RAU_LEF) flow_pair/pins.tcl flow_pair/pdn.tcl))
$(eval $(call pair_stage,2_place,place.tcl,$(PAIR_DIR)/1_floorplan.def))
$(eval $(call pair_stage,3_route,route.tcl,$(PAIR_DIR)/2_place.def))
$(eval $(call pair_stage,4_finish,finish.tcl,$(PAIR_DIR)/3_route.def))

$(PAIR_DIR)/4_finish.v $(PAIR_DIR)/4_finish.spef: $(PAIR_DIR)/4_finish.def

# final layout: the DEF as written, and the GDS with the macro's own GDS placed twice as a cell
$(PAIR_FINAL_DIR)/$(PAIR_TOP).def: $(PAIR_DIR)/4_finish.def
	@mkdir -p $(@D)
	cp $< $@

$(PAIR_FINAL_DIR)/$(PAIR_TOP).gds: $(PAIR_FINAL_DIR)/$(PAIR_TOP).def $(FINAL_DIR)/$(MACRO).gds scripts/def_to_gds.py
	$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS) $(abspath $(PAIR_RAU_LEF))" \
	  -rd cells="$(KIT_GDS) $(abspath $(FINAL_DIR)/$(MACRO).gds)" -rd top=$(PAIR_TOP)

.PHONY: pair-layout pair-flat-timing pair-signoff pair-image

# the picture beside the pair's run record, drawn from the final DEF with the macro as its abstract
pair-image: $(PAIR_FINAL_DIR)/$(PAIR_TOP).def $(PAIR_RAU_LEF) scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) EXTRA_LEFS=$(abspath $(PAIR_RAU_LEF)) \
	  IMAGE=$(abspath $(PAIR_DIR)/$(PAIR_TOP)_routed.png) $(OPENROAD) -exit scripts/layout_image.tcl
	mkdir -p runs/images
	convert $(PAIR_DIR)/$(PAIR_TOP)_routed.png -resize 800x -colors 64 runs/images/$(PAIR_TOP)_routed.png

pair-layout: $(PAIR_FINAL_DIR)/$(PAIR_TOP).def $(PAIR_FINAL_DIR)/$(PAIR_TOP).gds

# timing of the pair at each corner and mode, flat with the routed macro netlist and parasitics in both instances,
# and with the macro's timing views in their place
PAIR_FLAT_RUNS := SS.func SS.shift TT.func FF.func FF.shift
PAIR_VIEW_RUNS := SS.func TT.func FF.func
PAIR_FLAT_DIR := $(PAIR_DIR)/flat
# the through-bus registers in the macro's netlist, whose east and west columns form the shared edge
PAIR_THROUGH ?= u_through
PAIR_TIMING_ENV = FLOW_HOME=$(FLOW_HOME) PAIR_TOP=$(PAIR_TOP) PAIR_MACRO=$(MACRO) PAIR_THROUGH=$(PAIR_THROUGH) \
  PAIR_NETLIST=$(abspath $(PAIR_DIR)/4_finish.v) PAIR_SPEF=$(abspath $(PAIR_DIR)/4_finish.spef) \
  RAU_NETLIST=$(abspath $(PHYS_DIR)/9_finish.v) RAU_SPEF=$(abspath $(PHYS_DIR)/9_finish.spef) \
  RAU_VIEWS_DIR=$(abspath $(RAU_VIEWS_DIR)) PAIR_RAU_LEF=$(abspath $(PAIR_RAU_LEF)) \
  PAIR_ARRAY_LATENCY=$(abspath $(PAIR_LATENCY)) PAIR_THREADS=$(THREADS)
PAIR_TIMING_INPUTS := $(PAIR_DIR)/4_finish.v $(PAIR_DIR)/4_finish.spef scripts/pair_flat_timing.tcl \
  $(PAIR_FUNC_SDC) $(PAIR_SHIFT_SDC)

# $(call pair_timing,REPORT,CORNER.MODE,VIEWS,OTHER ENVIRONMENT); besides the report it writes a table of the shared
# edge's slack by bit (REPORT with .edge)
pair_sdc = $(abspath $(if $(filter shift,$(1)),$(PAIR_SHIFT_SDC),$(PAIR_FUNC_SDC)))
define pair_timing
@mkdir -p $(@D)
@$(PAIR_TIMING_ENV) $(4) PAIR_CORNER=$(basename $(2)) PAIR_MODE=$(subst .,,$(suffix $(2))) PAIR_VIEWS=$(3) \
  PAIR_SDC=$(call pair_sdc,$(subst .,,$(suffix $(2)))) PAIR_REPORT=$(abspath $(1)) \
  $(PNR_BATCH) scripts/pair_flat_timing.tcl > $(basename $(1)).log 2>&1 || \
  { grep -h -e "^flat:" -e "^views:" -e "Error" $(basename $(1)).log; exit 1; }
endef

$(PAIR_FLAT_DIR)/flat.%.rpt: $(PAIR_TIMING_INPUTS) $(PHYS_DIR)/9_finish.v $(PHYS_DIR)/9_finish.spef
	$(call pair_timing,$@,$*,0)

$(PAIR_FLAT_DIR)/views.%.rpt: $(PAIR_TIMING_INPUTS) $(PAIR_RAU_LEF) $(RAU_VIEWS_DIR)/$(MACRO)_SS.lib \
    $(RAU_VIEWS_DIR)/$(MACRO)_TT.lib $(RAU_VIEWS_DIR)/$(MACRO)_FF.lib
	$(call pair_timing,$@,$*,1)

pair-flat-timing: $(patsubst %,$(PAIR_FLAT_DIR)/flat.%.rpt,$(PAIR_FLAT_RUNS)) \
    $(patsubst %,$(PAIR_FLAT_DIR)/views.%.rpt,$(PAIR_VIEW_RUNS))
	@grep -h -e "^flat:" -e "^views:" $^

pair-signoff: pair-layout $(PAIR_SYNTH)
	$(SIGNOFF) run signoff/rau_pair.toml --out build/signoff/rau_pair.full

# the script must reject a pair whose shared edge has one bit cut between the instances
PAIR_NEGATIVE_DIR := $(PAIR_FLAT_DIR)/negative
.PHONY: pair-flat-timing-negative
pair-flat-timing-negative: $(PAIR_TIMING_INPUTS) $(PHYS_DIR)/9_finish.v $(PHYS_DIR)/9_finish.spef
	@mkdir -p $(PAIR_NEGATIVE_DIR)
	@awk 'declared == 0 && /^ wire /{print " wire shared_edge_cut;"; declared = 1} \
	  /^ $(MACRO) u_east /{inside = 1} inside && /\.thru_w_data\(\{/{bus = 1} \
	  bus && /\}\),$$/{sub(/[^ ,]+ ?\}\),$$/, "shared_edge_cut}),"); bus = 0; inside = 0} {print}' \
	  $(PAIR_DIR)/4_finish.v > $(PAIR_NEGATIVE_DIR)/4_finish.v
	@if $(PAIR_TIMING_ENV) PAIR_NETLIST=$(abspath $(PAIR_NEGATIVE_DIR)/4_finish.v) PAIR_CORNER=FF PAIR_MODE=func \
	    PAIR_SDC=$(call pair_sdc,func) PAIR_VIEWS=0 PAIR_REPORT=$(abspath $(PAIR_NEGATIVE_DIR)/flat.rpt) \
	    $(PNR_BATCH) scripts/pair_flat_timing.tcl > $(PAIR_NEGATIVE_DIR)/flat.log 2>&1; then \
	  echo "pair-flat-timing-negative: the cut shared edge passed"; exit 1; \
	fi
	@grep -q "shared edge: 271 setup paths, 272 expected" $(PAIR_NEGATIVE_DIR)/flat.log || \
	  { tail -n 20 $(PAIR_NEGATIVE_DIR)/flat.log; echo "pair-flat-timing-negative: no cut reported"; exit 1; }
	@echo "pair-flat-timing-negative: the cut shared edge was rejected"

# source latency of the array clock in the pair's constraints: the mean clock arrival at the registers of both
# instances, timed flat at each corner
PAIR_LATENCY ?= build/rau_pair/timing/array_latency.tcl
PAIR_LATENCY_CORNERS := SS TT FF
PAIR_LATENCY_PARTS := $(foreach corner,$(PAIR_LATENCY_CORNERS),$(basename $(PAIR_LATENCY)).$(corner).tcl)

$(PAIR_LATENCY_PARTS): $(basename $(PAIR_LATENCY)).%.tcl: $(PAIR_DIR)/4_finish.v $(PAIR_DIR)/4_finish.spef \
    $(PHYS_DIR)/9_finish.v $(PHYS_DIR)/9_finish.spef scripts/pair_array_latency.tcl $(PAIR_FUNC_SDC) $(SDC_HELPER)
	@mkdir -p $(@D)
	@FLOW_HOME=$(FLOW_HOME) PAIR_CORNER=$* PAIR_TOP=$(PAIR_TOP) PAIR_NETLIST=$(abspath $(PAIR_DIR)/4_finish.v) \
	  PAIR_SPEF=$(abspath $(PAIR_DIR)/4_finish.spef) RAU_NETLIST=$(abspath $(PHYS_DIR)/9_finish.v) \
	  RAU_SPEF=$(abspath $(PHYS_DIR)/9_finish.spef) SDC_HELPER=$(SDC_HELPER) PAIR_THREADS=$(THREADS) \
	  PAIR_LATENCY_OUT=$(abspath $@) $(PNR_BATCH) scripts/pair_array_latency.tcl > $(basename $@).log 2>&1 || \
	  { tail -n 20 $(basename $@).log; exit 1; }
	@grep -h "^array latency:" $(basename $@).log

$(PAIR_LATENCY): $(PAIR_LATENCY_PARTS)
	cat $^ > $@

.PHONY: pair-array-latency
pair-array-latency: $(PAIR_LATENCY)

# every timing of the pair reads it through the constraints
$(patsubst %,$(PAIR_FLAT_DIR)/flat.%.rpt,$(PAIR_FLAT_RUNS)) $(patsubst %,$(PAIR_FLAT_DIR)/views.%.rpt,$(PAIR_VIEW_RUNS)): \
    $(PAIR_LATENCY)
pair-signoff signoff-pair: $(PAIR_LATENCY)

# the shared edge with the views of VIEWS_DIR against flat timing of the netlist and parasitics delivered with them,
# bit by bit in setup and hold at every corner
VIEWS_PAIR_DIR = $(VIEWS_CHECK_DIR)/pair
VIEWS_PAIR_ENV = RAU_NETLIST=$(abspath $(VIEWS_DIR)/$(MACRO).v) RAU_SPEF=$(abspath $(VIEWS_DIR)/$(MACRO).spef) \
  RAU_VIEWS_DIR=$(abspath $(VIEWS_DIR)) PAIR_RAU_LEF=$(abspath $(VIEWS_DIR)/$(MACRO).lef)

$(VIEWS_PAIR_DIR)/flat.%.func.rpt: $(PAIR_TIMING_INPUTS) $(VIEWS_DIR)/$(MACRO).v $(VIEWS_DIR)/$(MACRO).spef $(PAIR_LATENCY)
	$(call pair_timing,$@,$*.func,0,$(VIEWS_PAIR_ENV))

$(VIEWS_PAIR_DIR)/views.%.func.rpt: $(PAIR_TIMING_INPUTS) $(VIEWS_DIR)/$(MACRO).lef $(VIEWS_DIR)/$(MACRO)_%.lib $(PAIR_LATENCY)
	$(call pair_timing,$@,$*.func,1,$(VIEWS_PAIR_ENV))

$(VIEWS_PAIR_DIR)/%.pass: $(VIEWS_PAIR_DIR)/flat.%.func.rpt $(VIEWS_PAIR_DIR)/views.%.func.rpt views/compare_edge.py
	@rm -f $@
	@$(PYTHON) views/compare_edge.py $(VIEWS_PAIR_DIR)/flat.$*.func.edge $(VIEWS_PAIR_DIR)/views.$*.func.edge \
	  $(VIEWS_PAIR_DIR)/$*.rpt --corner $* --tolerance $(VIEWS_TOLERANCE) || \
	  { grep "FAIL" $(VIEWS_PAIR_DIR)/$*.rpt | head -n 20; exit 1; }
	@touch $@

# the runs stay for the reports, although only the comparison names them
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PAIR_DIR)/flat.$(corner).func.rpt $(VIEWS_PAIR_DIR)/views.$(corner).func.rpt)

.PHONY: views-check-pair views-check-pair-negative
views-check-pair: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PAIR_DIR)/$(corner).pass)
views-check: views-check-pair

# the SS model written without derates must fail the shared edge as it fails the port arcs
VIEWS_PAIR_NEGATIVE_DIR = $(VIEWS_UNDERATED_DIR)/pair

$(VIEWS_PAIR_NEGATIVE_DIR)/views.SS.func.rpt: $(PAIR_TIMING_INPUTS) $(VIEWS_DIR)/$(MACRO).lef $(VIEWS_UNDERATED_DIR)/$(MACRO)_SS.lib \
    $(PAIR_LATENCY)
	$(call pair_timing,$@,SS.func,1,$(VIEWS_PAIR_ENV) RAU_VIEWS_DIR=$(abspath $(VIEWS_UNDERATED_DIR)))

views-check-pair-negative: $(VIEWS_PAIR_DIR)/flat.SS.func.rpt $(VIEWS_PAIR_NEGATIVE_DIR)/views.SS.func.rpt
	@if $(PYTHON) views/compare_edge.py $(VIEWS_PAIR_DIR)/flat.SS.func.edge $(VIEWS_PAIR_NEGATIVE_DIR)/views.SS.func.edge \
	    $(VIEWS_PAIR_NEGATIVE_DIR)/SS.rpt --corner SS --tolerance $(VIEWS_TOLERANCE); then \
	  echo "views-check-pair-negative: the shared edge passed with the model without derates"; exit 1; \
	fi
	@echo "views-check-pair-negative: the model without derates was rejected on the shared edge"
views-check-negative: views-check-pair-negative
