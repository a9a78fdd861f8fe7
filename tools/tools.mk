SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PNR_BATCH = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version)

SYNTH_SCRIPTS := tools/synth.tcl
EQUIV_SCRIPTS := tools/equiv.sh scripts/drop_ports.py
EQUIV_SYNTH_JOB := tools/eqcheck/synth.yaml.in
EQUIV_LAYOUT_JOB := tools/eqcheck/layout.yaml.in
EQUIV_WALL ?= 1800

# synthesis of one level: top, output folder, constraints, parameters, black boxes
define synthesize
@echo "synthesis of $(1) into $(2)"
@mkdir -p $(2)
@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_PARAMETERS='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_KEEP_NETS='$(6)' \
SYNTH_RTL='$(RTL_FILES)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_THREADS=$(THREADS) \
$(SYNTH) $(SYNTH_SCRIPTS) > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; false; }
@grep -h -e 'FLOW-040' -e 'Warning' $(2)/synth.log || true
endef

# equivalence of a netlist with the RTL: top, work folder, netlist, stages of synthesis, job, parameters, ports to drop
define prove_equal
@echo "equivalence of $(3) with the RTL in $(2)"
@EQUIV_LIBS='$(EQUIV_LIBS)' RTL_FILES='$(RTL_FILES)' PARAMETERS='$(6)' THREADS=$(THREADS) WALL_SECONDS=$(EQUIV_WALL) \
tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(7)
endef
