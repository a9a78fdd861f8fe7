# The delivered function: the frozen RTL and testbench, copied, with the exception-status patch, the idle-flush
# patch, the pending-sums patch and the clean-idle patch applied to the RTL, and the testbench patches to the
# testbench. Every delivered level (rau_eco2, rau_1ghz_eco and the four-bank derivative) reads this copy.
ECO2_DIR ?= build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/exceptions.patch eco/idle_flush.patch eco/pending_sums.patch eco/clean_idle.patch \
  $(wildcard eco/idle_flush_tb.patch) $(wildcard eco/pending_sums_tb.patch) $(wildcard eco/clean_idle_tb.patch)
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco2-source

eco2-source: $(ECO2_SRC)/applied

$(eval $(call content_stamp,eco2.source,$(RTL_FILES) $(ECO_TB_FILES) $(ECO2_PATCHES),))

$(ECO2_SRC)/applied: $(STAMPS)/eco2.source
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb $(ECO2_SRC)/
	@rm -f $(ECO2_DIR)/patch.log
	@for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch" >> $(ECO2_DIR)/patch.log; \
	  patch --batch --forward -p1 -d $(ECO2_SRC) < $$patch >> $(ECO2_DIR)/patch.log 2>&1 || \
	    { cat $(ECO2_DIR)/patch.log; echo "eco2-source: $$patch did not apply"; exit 1; }; \
	done
	@! grep -q -e "^Hunk .* with fuzz" -e "offset" $(ECO2_DIR)/patch.log || \
	  { cat $(ECO2_DIR)/patch.log; echo "eco2-source: a patch applied only with offset or fuzz"; exit 1; }
	@touch $@

$(ECO2_RTL_FILES): $(ECO2_SRC)/applied ;
