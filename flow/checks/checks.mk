ROOT ?= $(abspath .)
CHECK_BUILD ?= $(ROOT)/build/checks
FLOORPLAN_CHECK := python3 $(ROOT)/flow/checks/check_floorplan.py
TILE_PLACED_DEF ?= $(ROOT)/build/flow/thin_tile/thin_tile.placed.def
TOP_PLACED_DEF ?= $(ROOT)/build/flow/merlot_aoi/merlot_aoi.placed.def
TILE_LEF ?= $(ROOT)/build/flow/thin_tile/thin_tile.lef

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-bad

check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile:
	$(FLOORPLAN_CHECK) $(TILE_PLACED_DEF) $(ROOT)/flow/thin_tile/config.mk

check-floorplan-top:
	$(FLOORPLAN_CHECK) $(TOP_PLACED_DEF) $(ROOT)/flow/merlot_aoi/config.mk --lef $(TILE_LEF)

# a record pin moved off the spine edge must fail the pin side check
check-floorplan-bad:
	mkdir -p $(CHECK_BUILD)
	python3 $(ROOT)/tests/cases/move_tile_pin.py $(TILE_PLACED_DEF) rec_valid $(CHECK_BUILD)/pin_moved.def
	$(FLOORPLAN_CHECK) $(CHECK_BUILD)/pin_moved.def $(ROOT)/flow/thin_tile/config.mk > $(CHECK_BUILD)/pin_moved.log; \
	  status=$$?; cat $(CHECK_BUILD)/pin_moved.log; test $$status -eq 1
	grep -q '^FAIL pins_edge: .*rec_valid' $(CHECK_BUILD)/pin_moved.log
	@echo "the moved pin failed the floorplan check, as it must"
