ROOT ?= $(abspath .)
CHECK_BUILD ?= $(ROOT)/build/checks
FLOORPLAN_CHECK := python3 $(ROOT)/flow/checks/check_floorplan.py
TILE_PLACED_DEF ?= $(ROOT)/build/flow/thin_tile/thin_tile.placed.def
TOP_PLACED_DEF ?= $(ROOT)/build/flow/merlot_aoi/merlot_aoi.placed.def
TILE_LEF ?= $(ROOT)/build/flow/thin_tile/thin_tile.lef

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad check-floorplan-top-bad

check-floorplan: check-floorplan-tile check-floorplan-top

# the tile's outline is fixed, and was sized for 58% at the floorplan
check-floorplan-tile:
	$(FLOORPLAN_CHECK) $(TILE_PLACED_DEF) $(ROOT)/flow/thin_tile/config.mk --utilization 58

check-floorplan-top:
	$(FLOORPLAN_CHECK) $(TOP_PLACED_DEF) $(ROOT)/flow/merlot_aoi/config.mk --lef $(TILE_LEF)

# a record pin moved off the spine edge must fail the pin side check
check-floorplan-bad:
	mkdir -p $(CHECK_BUILD)
	python3 $(ROOT)/tests/cases/move_tile_pin.py $(TILE_PLACED_DEF) rec_valid $(CHECK_BUILD)/pin_moved.def
	$(FLOORPLAN_CHECK) $(CHECK_BUILD)/pin_moved.def $(ROOT)/flow/thin_tile/config.mk --utilization 58 > $(CHECK_BUILD)/pin_moved.log; \
	  status=$$?; cat $(CHECK_BUILD)/pin_moved.log; test $$status -eq 1
	grep -q '^FAIL pins_edge: .*rec_valid' $(CHECK_BUILD)/pin_moved.log
	@echo "the moved pin failed the floorplan check, as it must"

# tiles 1 and 2 with their indices swapped must fail the row order, since tiles are found by index
TILE_INDEX = ^( *- [^ ]*)$(1)([^ 0-9]*) thin_tile
check-floorplan-top-bad:
	mkdir -p $(CHECK_BUILD)
	sed -E -e 's/$(call TILE_INDEX,1)/\1X\2 thin_tile/' -e 's/$(call TILE_INDEX,2)/\11\2 thin_tile/' \
	  -e 's/$(call TILE_INDEX,X)/\12\2 thin_tile/' $(TOP_PLACED_DEF) > $(CHECK_BUILD)/tiles_swapped.def
	$(FLOORPLAN_CHECK) $(CHECK_BUILD)/tiles_swapped.def $(ROOT)/flow/merlot_aoi/config.mk --lef $(TILE_LEF) \
	  > $(CHECK_BUILD)/tiles_swapped.log; status=$$?; cat $(CHECK_BUILD)/tiles_swapped.log; test $$status -eq 1
	grep -q '^FAIL channels/north:' $(CHECK_BUILD)/tiles_swapped.log
	@echo "the swapped tiles failed the floorplan check, as they must"
