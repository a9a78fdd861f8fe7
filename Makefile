SHELL := bash
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_BANKS ?= 5
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF ?= signoff

# build/ is a link to a cache on the development machines and a plain folder elsewhere
$(shell [ -d build ] || { [ -L build ] && mkdir -p "$$(readlink build)"; } || mkdir -p build)
STAMPS := build/stamps

# sources
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/rau_func.sdc
SHIFT_SDC := constraints/rau_shift.sdc
PAIR_FUNC_SDC := constraints/rau_pair_func.sdc
PAIR_SHIFT_SDC := constraints/rau_pair_shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

# kit views, slow corner first, SRAMs last
KIT := $(FLOW_HOME)/platforms/asap7
kit_libs = $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SRAM_LIBS := $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram7_256x34.lib
SRAM_LEFS := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_256x34.lef
SYNTH_LIBS := $(call kit_libs,LVT,SS) $(SRAM_LIBS)
SYNTH_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SRAM_LEFS)
EQUIV_LIBS := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(call kit_libs,RVT,SS) $(SRAM_LIBS)

# stage outputs
RAU_SYNTH := build/rau/synth/rau.synth.v
PAIR_SYNTH := build/rau_pair/synth/rau_pair.synth.v
RAU_NETLIST := $(RAU_SYNTH)
RAU_FUNC_SDC := $(FUNC_SDC)

# a stage that depends on $(STAMPS)/NAME is redone when the content of its inputs or the words change
# $(call content_stamp,NAME,INPUT FILES,WORDS)
define content_stamp
$(STAMPS)/$(1): $(filter-out FORCE,$(2)) FORCE
	@scripts/stamp $$@ $(2) -- $(3)
endef

# sign-off runs record their figures and use 12 cores unless a line sets fewer; set before the includes, whose
# rule templates expand them when they are read
SIGNOFF_RECORD ?= --record
SIGNOFF_JOBS ?= 12

include $(sort $(wildcard tools/*.mk))
-include flow/flow.mk
-include model/model.mk
-include tests/tests.mk
-include tests/scan/scan.mk
-include views/views.mk
-include flow_pair/pair.mk
-include flow_eco/eco.mk
-include flow_1ghz/grade.mk
-include flow_eco2/source.mk
-include flow_eco2/eco2.mk
-include flow_4bank/derivative.mk
-include flow_4bank/handoff.mk
-include tb_4bank/bench.mk
-include tests/idle_flush/idle_flush.mk
-include tests/pending_sums/pending_sums.mk
-include tests/clean_idle/clean_idle.mk

# the last netlist of the layout flow, and what the early sign-off of each level reads
PLACED_NETLIST ?= $(if $(PHYS_DIR),$(PHYS_DIR)/5_repair.v,build/rau/place/rau.placed.v)
EARLY_RAU ?= $(if $(PHYS_DIR),$(PHYS_DIR)/5_repair.def,$(RAU_SYNTH))
EARLY_PAIR ?= $(PAIR_SYNTH)
LAYOUT_TARGETS := $(if $(wildcard flow/flow.mk),place equiv-placed)
CHECK_TARGETS := $(if $(wildcard flow/flow.mk),phys-check phys-check-negative) $(if $(wildcard tests/tests.mk),tests)

# the last layout stage writes its netlist and DEF beside the database
ifneq ($(PHYS_DIR),)
$(PHYS_DIR)/5_repair.v $(PHYS_DIR)/5_repair.def: $(PHYS_DIR)/5_repair.odb
endif

.PHONY: all ci synth equiv equiv-placed early bench clean help FORCE
FORCE:

# everything that a clean checkout builds: the layout to GDS and the hand-off views included
all: synth equiv $(LAYOUT_TARGETS) early $(if $(wildcard views/views.mk),final views)

ci: bench synth equiv $(LAYOUT_TARGETS) early $(CHECK_TARGETS) targets scan-sim scan-sim-negative

help:
	@echo "make synth         synthesis of rau and rau_pair (NUM_BANKS=$(NUM_BANKS))"
	@echo "make equiv         equivalence of the synthesized rau with the RTL"
	@echo "make equiv-placed  equivalence of the placed rau with the RTL, scan held off"
	@echo "make early         early sign-off of the constraints on both levels"
	@echo "make bench         sign-off of the design files and the testbench"
	@echo "make model         protocol and pipeline models"
	@echo "make all           every stage above, the layout to GDS and the hand-off views"
	@echo "make views         hand-off views of rau: LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, pin order"
	@echo "make signoff       the levels of release 1.6 (rau_eco2, rau_1ghz_eco, rau_4bank and their pairs) from the sources,"
	@echo "                   the sign-off command on each and the own checks, after the digests of releases 1.1 to 1.3"
	@echo "make release       the release bars on the signed-off layouts of those six levels"
	@echo "make eco-synth     the exception-status patch applied to a copy of the frozen RTL, and synthesized"
	@echo "make eco-layout    the ECO on the routed macro of release 1.1"
	@echo "make eco-checks    the own checks on the ECO layout, its views and its pair"
	@echo "make grade-final   the 1 GHz speed grade to GDS, the hold repair on the routed database included"
	@echo "make grade-checks  the own checks on the speed grade, its views and its pair"
	@echo "make ci            the checks of every landing"

# synthesis
synth: $(RAU_SYNTH) $(PAIR_SYNTH)

$(eval $(call content_stamp,rau.synth,$(RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) NUM_BANKS=$(NUM_BANKS) $(SYNTH_LIBS) $(SYNTH_LEFS)))

$(RAU_SYNTH): $(STAMPS)/rau.synth
	$(call synthesize,rau,$(@D),$(FUNC_SDC),NUM_BANKS=$(NUM_BANKS),)

# the shared edge keeps its RTL names, so that reports on its abutted nets name them
PAIR_KEEP_NETS := middle_data[*] middle_side[*]

$(eval $(call content_stamp,rau_pair.synth,$(RTL_FILES) $(PAIR_FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) NUM_BANKS=$(NUM_BANKS) $(SYNTH_LIBS) $(SYNTH_LEFS) $(PAIR_KEEP_NETS)))

# rau is a hardened macro inside the pair, so it stays a black box here
$(PAIR_SYNTH): $(STAMPS)/rau_pair.synth
	$(call synthesize,rau_pair,$(@D),$(PAIR_FUNC_SDC),,rau,$(PAIR_KEEP_NETS))

# equivalence
equiv: build/rau/equiv/synth/pass

$(eval $(call content_stamp,rau.equiv,$(RAU_SYNTH) $(RTL_FILES) $(EQUIV_SCRIPTS) $(EQUIV_SYNTH_JOB),$(TOOL_VERSIONS) NUM_BANKS=$(NUM_BANKS) $(EQUIV_LIBS)))

build/rau/equiv/synth/pass: $(STAMPS)/rau.equiv
	$(call prove_equal,rau,$(@D),$(RAU_SYNTH),build/rau/synth/stages,$(EQUIV_SYNTH_JOB),NUM_BANKS=$(NUM_BANKS))

equiv-placed: build/rau/equiv/placed/pass

$(eval $(call content_stamp,rau.equiv_placed,$(PLACED_NETLIST) $(RAU_SYNTH) $(RTL_FILES) $(EQUIV_SCRIPTS) $(EQUIV_LAYOUT_JOB),$(TOOL_VERSIONS) NUM_BANKS=$(NUM_BANKS) $(EQUIV_LIBS)))

# the scan outputs are driven by the chains only in the layout, so they are compared in neither design
build/rau/equiv/placed/pass: $(STAMPS)/rau.equiv_placed
	$(call prove_equal,rau,$(@D),$(PLACED_NETLIST),build/rau/synth/stages,$(EQUIV_LAYOUT_JOB),NUM_BANKS=$(NUM_BANKS),scan_out)

# sign-off
# where the macro views exist, the pair's constraints stop without the array latency, so it is measured first
early: $(EARLY_RAU) $(EARLY_PAIR) $(if $(wildcard $(VIEWS_DIR)/rau_SS.lib),$(PAIR_LATENCY))
	$(SIGNOFF) run signoff/rau.toml --early $(EARLY_RAU) --out build/signoff/rau.early
	$(SIGNOFF) run signoff/rau_pair.toml --early $(EARLY_PAIR) --out build/signoff/rau_pair.early

bench:
	$(SIGNOFF) run signoff/rau.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

clean:
	rm -rf build/rau build/rau_pair build/signoff $(STAMPS)

# the picture in the README, drawn from the final routed layout and reduced
.PHONY: readme-image
readme-image: layout-image
	convert $(PHYS_DIR)/rau_routed.png -resize 600x -colors 64 doc/images/rau_routed.png

# layout targets that sign-off does not measure: utilization, threshold-voltage mix, aspect ratio, pin pairs
.PHONY: targets
targets: $(PHYS_DIR)/5_repair.odb
	$(PYTHON) scripts/check_targets.py --start $(PHYS_DIR)/2_scan_swap.def --layout $(PHYS_DIR)/5_repair.def --netlist $(PHYS_DIR)/5_repair.v

# every level from the committed sources to GDS, the sign-off command on each, and the project's own checks;
# the macro's run comes first, since the pair's levels check reads it
.PHONY: signoff signoff-rau signoff-checks signoff-pair final-targets
final-targets: final views
	$(PYTHON) scripts/check_targets.py --start $(PHYS_DIR)/2_scan_swap.def --layout $(FINAL_DIR)/rau.def --netlist $(PHYS_DIR)/9_finish.v \
	  --liberty $(foreach corner,SS TT FF,$(VIEWS_DIR)/rau_$(corner).lib)


# The levels that chip integration takes are the idle-flush and pending-sums patches on release 1.2's macro
# (rau_eco2), on release 1.3's grade (rau_1ghz_eco) and in the four-bank derivative (rau_4bank), with their pairs.
# Every layout is built first, and the three release layouts that the patches start from are checked against their
# digests. The three lines then
# run side by side, each sign-off run on SIGNOFF_LINE_JOBS cores, the macro's run before its pair's, since the
# pair's levels check reads its report. A macro's run needs 15 to 24 GB in its first 25 minutes, and about 8 GB
# while its RTL check runs on one core, so the lines start their macro runs some 15 minutes apart: the derivative's
# line at once, the ECO line after its own checks, the grade's line after its own checks and the idle-flush tests.
# Each line goes on past a failed step (-k), so that every run is made and the line still fails at its end.
# The superseded levels (rau, rau_eco, rau_1ghz and their pairs) keep their own targets below and are not run here.
SIGNOFF_LINE_JOBS ?= 5
DERIV_SIGNOFF_LAYOUTS := deriv-synth deriv-final deriv-views deriv-pair-layout deriv-bench-source
FIVE_BANK_SIGNOFF_LAYOUTS := synth final views eco-synth eco-final grade-layout \
  eco2-synth eco2-final eco2-views eco2-pair-layout eco2-reference 1ghz-eco-synth 1ghz-eco-final 1ghz-eco-views 1ghz-eco-pair-layout

.PHONY: signoff-lock signoff-layouts-five signoff-layouts-deriv
signoff-lock:
	@mkdir -p build
	@$(SIGNOFF) lock > build/lock.log 2>&1; status=$$?; cat build/lock.log; \
	  [ $$status -eq 0 ] && grep -q "^LOCK PASS" build/lock.log || \
	  { echo "the locked limits were not compared and found equal in this checkout"; exit 1; }

# each chain's goals one after the other: the later ones read files of the earlier ones that no rule of this make
# names, since sub-makes build them
signoff-layouts-five:
	$(MAKE) --no-print-directory -j1 $(FIVE_BANK_SIGNOFF_LAYOUTS)

signoff-layouts-deriv:
	$(MAKE) --no-print-directory -j1 $(DERIV_SIGNOFF_LAYOUTS)

signoff: signoff-lock
	@echo "layouts started $$(date '+%F %T')"
	$(MAKE) --no-print-directory eco-source eco2-source
	$(MAKE) --no-print-directory -j2 signoff-layouts-five signoff-layouts-deriv
	@echo "layouts ended $$(date '+%F %T')"
	$(MAKE) --no-print-directory signoff-frozen
	$(MAKE) --no-print-directory -j3 signoff-line-deriv signoff-line-eco2 signoff-line-1ghz-eco \
	  SIGNOFF_JOBS=$(SIGNOFF_LINE_JOBS)

.PHONY: signoff-line-deriv signoff-line-eco2 signoff-line-1ghz-eco
signoff-line-deriv: signoff-lock
	@echo "line rau_4bank started $$(date '+%F %T')"
	$(MAKE) --no-print-directory -k -j1 signoff-deriv signoff-deriv-checks signoff-pair-deriv
	@echo "line rau_4bank ended $$(date '+%F %T')"

signoff-line-eco2: signoff-lock
	@echo "line rau_eco2 started $$(date '+%F %T')"
	$(MAKE) --no-print-directory -k -j1 signoff-eco2-checks signoff-eco2 signoff-pair-eco2
	@echo "line rau_eco2 ended $$(date '+%F %T')"

signoff-line-1ghz-eco: signoff-lock
	@echo "line rau_1ghz_eco started $$(date '+%F %T')"
	$(MAKE) --no-print-directory -k -j1 signoff-1ghz-eco-checks test-idle-flush test-idle-flush-negative \
	  test-idle-flush-mutants test-pending-sums test-pending-sums-negative \
	  test-pending-sums-mutants signoff-1ghz-eco signoff-pair-1ghz-eco
	@echo "line rau_1ghz_eco ended $$(date '+%F %T')"

# the superseded levels, one line after the other, as releases 1.1 to 1.3 signed them off
.PHONY: signoff-superseded
signoff-superseded: signoff-lock
	$(MAKE) --no-print-directory synth final views pair-layout eco-synth eco-final eco-views eco-pair-layout \
	  grade-synth grade-final grade-views grade-pair-layout
	$(MAKE) --no-print-directory -j1 signoff-frozen signoff-checks signoff-rau signoff-pair signoff-eco-checks \
	  signoff-eco signoff-pair-eco signoff-grade-checks signoff-grade signoff-pair-grade

signoff-rau: synth final views
	$(SIGNOFF) run signoff/rau.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rau.full

# the chains are linked again after the clock tree, so the shift simulation reads the final netlist
signoff-checks: synth final views pair-layout
	$(MAKE) final-targets phys-check-final clock-tree-check clock-tree-check-negative views-check views-check-negative \
	  pair-flat-timing pair-flat-timing-negative tests
	$(MAKE) scan-sim scan-sim-negative SCAN_NETLIST=$(PHYS_DIR)/9_finish.v SCAN_CHAINS=$(PHYS_DIR)/6_scan_chains.txt \
	  SCAN_BUILD=build/scan/final

signoff-pair: signoff-rau pair-layout
	$(SIGNOFF) run signoff/rau_pair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rau_pair.full

# the frozen macro must come out of the frozen flow exactly as release 1.1 did, the ECO layout exactly as
# release 1.2 delivered it, and the grade's layout exactly as release 1.3 delivered it; the second digest was
# taken from a build of the release 1.2 commit (e8e6063), the third from a build of the release 1.3 commit (3d86c39)
RELEASE_1_1_DEF_SHA256 := 895699504c573cec5fbc0f27810c9997b322a33b2bb8755eebfca62d8aaf3007
RELEASE_1_2_DEF_SHA256 := 2555d8a8f0c2ab44c7db95e6b14382e259ffbb7f8772af26fdbf30d10b77ca11
RELEASE_1_3_GRADE_DEF_SHA256 := 068e10af4402dc8ea1fac6d67839d6075daf42faa5a016a086ea8f87d1d42f5a

.PHONY: signoff-frozen signoff-eco signoff-eco-checks signoff-pair-eco
signoff-frozen: $(FINAL_DIR)/rau.def $(ECO_FINAL)/rau.def grade-layout
	@printf '%s  %s\n' $(RELEASE_1_1_DEF_SHA256) $(FINAL_DIR)/rau.def $(RELEASE_1_2_DEF_SHA256) $(ECO_FINAL)/rau.def \
	  $(RELEASE_1_3_GRADE_DEF_SHA256) $(GRADE_FINAL)/rau.def | \
	  sha256sum --check

# the exception-status ECO on that macro, its own checks and its pair
signoff-eco: eco-synth eco-final
	$(SIGNOFF) run signoff/rau_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rau_eco.full

signoff-eco-checks: eco-checks

signoff-pair-eco: signoff-eco eco-pair-layout
	$(ECO_MAKE) pair-array-latency
	$(SIGNOFF) run signoff/rau_pair_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rau_pair_eco.full

# the release bars on the layouts that the sign-off above left and recorded; a pair's run reads its macro's report
# of that sign-off, and each level can be run alone once its own sign-off has recorded its figures
.PHONY: release release-superseded release-rau release-pair release-eco release-pair-eco
release: release-eco2 release-pair-eco2 release-1ghz-eco release-pair-1ghz-eco release-deriv release-pair-deriv

release-superseded: release-rau release-pair release-eco release-pair-eco release-grade release-pair-grade

release-rau:
	$(SIGNOFF) run signoff/rau.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/rau.release

release-pair:
	$(SIGNOFF) run signoff/rau_pair.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/rau_pair.release

release-eco:
	$(SIGNOFF) run signoff/rau_eco.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/rau_eco.release

release-pair-eco:
	$(SIGNOFF) run signoff/rau_pair_eco.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/rau_pair_eco.release
