# exception-status ECO on the routed macro of release 1.1
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/exceptions.patch
ECO_TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.v))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth/rau.synth.v

.PHONY: eco-source eco-synth

# the frozen RTL and testbench, copied and patched
eco-source: $(ECO_SRC)/applied

$(eval $(call content_stamp,eco.source,$(RTL_FILES) $(ECO_TB_FILES) $(ECO_PATCH),))

$(ECO_SRC)/applied: $(STAMPS)/eco.source
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	patch --batch --forward -p1 -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_DIR)/patch.log || { cat $(ECO_DIR)/patch.log; exit 1; }
	@touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

# the patched copy, synthesized with the settings of the release
eco-synth: $(ECO_SYNTH)

$(eval $(call content_stamp,eco.synth,$(ECO_SRC)/applied $(ECO_RTL_FILES) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPTS),$(TOOL_VERSIONS) NUM_BANKS=$(NUM_BANKS) $(SYNTH_LIBS) $(SYNTH_LEFS)))

$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(STAMPS)/eco.synth
	$(call synthesize,rau,$(@D),$(FUNC_SDC),NUM_BANKS=$(NUM_BANKS),)

# layout stages of the ECO
-include flow_eco/layout.mk
