ROOT ?= $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
OWN_DIR := $(ROOT)/flow/checks/own
OWN_TESTS := $(ROOT)/tests/own
OWN_BUILD ?= $(ROOT)/build/own_a
OWN_THREADS ?= 4

OWN_FLOW := $(ROOT)/build/flow
OWN_TILE_DEF ?= $(OWN_FLOW)/thin_tile/final.def
OWN_TOP_DEF ?= $(OWN_FLOW)/merlot_aoi/final.def
OWN_TILE_LEF ?= $(OWN_FLOW)/thin_tile/thin_tile.lef
OWN_CELL_LEFS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

.PHONY: own-checks-a own-checks-a-bad own-slvt own-slvt-bad

own-checks-a: own-slvt

own-checks-a-bad: own-slvt-bad

# slvt share of each level's cells
OWN_SLVT = python3 $(OWN_DIR)/slvt_share.py $(addprefix --lef ,$(OWN_CELL_LEFS) $(OWN_TILE_LEF))

own-slvt:
	$(OWN_SLVT) thin_tile=$(OWN_TILE_DEF) merlot_aoi=$(OWN_TOP_DEF)

# a tile with two fifths of its cells swapped to slvt must fail
own-slvt-bad:
	mkdir -p $(OWN_BUILD)
	python3 $(OWN_TESTS)/slvt_swap.py $(OWN_TILE_DEF) $(OWN_BUILD)/slvt_swapped.def
	$(OWN_SLVT) thin_tile=$(OWN_BUILD)/slvt_swapped.def > $(OWN_BUILD)/slvt_swapped.log; \
	  status=$$?; cat $(OWN_BUILD)/slvt_swapped.log; test $$status -eq 1
	grep -q '^FAIL slvt_share' $(OWN_BUILD)/slvt_swapped.log
	@echo "the swapped tile failed the slvt share, as it must"
