ECO_BUILD ?= $(ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_SOURCE_FILES = $(sort $(shell cd $(ROOT) && git ls-files rtl 2>/dev/null || find rtl -type f))

# patched copy of the released rtl; the bench, model and cases are read from the sources
$(ECO_BUILD)/src.stamp: FORCE
	$(call stamp,$(addprefix $(ROOT)/,$(ECO_SOURCE_FILES)) $(ECO_PATCHES),echo $(ECO_SOURCE_FILES) $(notdir $(ECO_PATCHES)))

# a patch must apply without fuzz, so that it changes exactly the lines it was written against
$(ECO_SRC)/ready: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ROOT) && tar cf - $(ECO_SOURCE_FILES) | tar xf - -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do patch -p1 -s -F 0 -d $(ECO_SRC) --no-backup-if-mismatch < $$file || exit 1; done
	touch $@

ECO_TOP_RTL = $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_TILE_VIEWS ?= $(TILE_VIEWS)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/ready

# the patched top synthesized as the release's, on the release's tile views
$(ECO_BUILD)/merlot_aoi/synth/inputs.stamp: $(ECO_SRC)/ready $(ECO_TILE_VIEWS) FORCE
	$(call stamp,$(ECO_TOP_RTL) $(merlot_aoi_SDCS) $(ECO_TILE_VIEWS) $(ROOT)/tools/synth.tcl $(ROOT)/tools/flow.mk,echo $(notdir $(SLOW_LIBS)))

$(ECO_BUILD)/merlot_aoi/synth/merlot_aoi.v: $(ECO_BUILD)/merlot_aoi/synth/inputs.stamp
	rm -rf $(ECO_BUILD)/merlot_aoi/synth/stages
	cd $(ECO_BUILD)/merlot_aoi/synth && $(call SYNTH_RUN,merlot_aoi,$(ECO_TOP_RTL),$(call constraints,merlot_aoi),$(filter %_slow.lib,$(ECO_TILE_VIEWS)),$@) \
	  > synth.log 2>&1 || (tail -30 synth.log; false)
	@head -20 $(ECO_BUILD)/merlot_aoi/synth/synth_results.txt

eco-synth: $(ECO_BUILD)/merlot_aoi/synth/merlot_aoi.v
