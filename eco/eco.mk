ECO_BUILD ?= $(ROOT)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_SOURCE_FILES = $(sort $(shell cd $(ROOT) && git ls-files rtl tb model tests/cases tests/models 2>/dev/null || \
  find rtl tb model tests/cases tests/models -type f -not -name '*.pyc'))

# patched copy of the released sources; the patched model writes the copy's cases again
$(ECO_BUILD)/src.stamp: FORCE
	$(call stamp,$(addprefix $(ROOT)/,$(ECO_SOURCE_FILES)) $(ECO_PATCHES),echo $(ECO_SOURCE_FILES) $(notdir $(ECO_PATCHES)))

$(ECO_SRC)/ready: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ROOT) && tar cf - $(ECO_SOURCE_FILES) | tar xf - -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$file || exit 1; done
	python3 $(ECO_SRC)/model/gen_cases.py --output $(ECO_SRC)/tests/cases > $(ECO_SRC)/gen_cases.log 2>&1 \
	  || { tail -20 $(ECO_SRC)/gen_cases.log; exit 1; }
	touch $@

ECO_TILE_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))
ECO_TOP_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/ready

# the patched tile synthesized as the release was: equivalence of the ECO's netlist is proved against it
$(ECO_BUILD)/thin_tile/synth/inputs.stamp: $(ECO_SRC)/ready FORCE
	$(call stamp,$(ECO_TILE_RTL) $(thin_tile_SDCS) $(ROOT)/tools/synth.tcl $(ROOT)/tools/flow.mk,echo $(notdir $(SLOW_LIBS)))

$(ECO_BUILD)/thin_tile/synth/thin_tile.v: $(ECO_BUILD)/thin_tile/synth/inputs.stamp
	rm -rf $(ECO_BUILD)/thin_tile/synth/stages
	cd $(ECO_BUILD)/thin_tile/synth && $(call SYNTH_RUN,thin_tile,$(ECO_TILE_RTL),$(call constraints,thin_tile),,$@) > synth.log 2>&1 \
	  || (tail -30 synth.log; false)
	@head -20 $(ECO_BUILD)/thin_tile/synth/synth_results.txt

eco-synth: $(ECO_BUILD)/thin_tile/synth/thin_tile.v

# the layout of the ECO: the tile's patch on its routed database, then the top with the new tile
include $(ROOT)/eco/layout.mk

# the own checks and sign-off of the ECO
include $(ROOT)/eco/checks.mk
