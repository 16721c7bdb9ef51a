ROOT ?= $(abspath .)
BUILD ?= $(ROOT)/build/flow
TILE_REFERENCE ?=
COMPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_XOR := $(COMPARE_PYTHON) $(ROOT)/flow/scripts/gds_xor.py

TILE_COMPARE_NETLIST ?= $(BUILD)/thin_tile/synth/thin_tile.v
TILE_COMPARE_DEF ?= $(BUILD)/thin_tile/final.def
TILE_COMPARE_GDS ?= $(BUILD)/thin_tile/final.gds
TILE_COMPARE_REPORT ?= $(BUILD)/thin_tile/compare.txt
REFERENCE_TILE = $(TILE_REFERENCE)/thin_tile

# $(1) part, $(2) current file, $(3) reference file
define compare_bytes
echo "$(1):"; sha256sum $(2) $(3) | sed 's/^/  /'; \
if cmp $(2) $(3); then echo "pass $(1): equal bytes"; else echo "FAIL $(1): the bytes differ"; status=1; fi
endef

.PHONY: tile-compare tile-compare-bad

# the files are not prerequisites, so that a comparison never starts the flow
tile-compare:
	@test -n "$(TILE_REFERENCE)" || { echo "tile-compare: TILE_REFERENCE must name a reference build's flow folder"; exit 1; }
	@test -d "$(REFERENCE_TILE)" || { echo "tile-compare: the reference tile $(REFERENCE_TILE) is missing"; exit 1; }
	@test "$$(realpath $(REFERENCE_TILE))" != "$$(realpath $(BUILD)/thin_tile)" \
	  || { echo "tile-compare: the reference $(TILE_REFERENCE) is the current build itself"; exit 1; }
	@missing=0; for file in $(TILE_COMPARE_NETLIST) $(TILE_COMPARE_DEF) $(TILE_COMPARE_GDS) \
	  $(REFERENCE_TILE)/synth/thin_tile.v $(REFERENCE_TILE)/final.def $(REFERENCE_TILE)/final.gds; do \
	  test -f $$file || { echo "tile-compare: $$file is missing"; missing=1; }; done; \
	  exit $$missing
	@status=0; { \
	  echo "thin_tile against the reference $(TILE_REFERENCE)"; \
	  $(call compare_bytes,netlist,$(TILE_COMPARE_NETLIST),$(REFERENCE_TILE)/synth/thin_tile.v); \
	  $(call compare_bytes,def,$(TILE_COMPARE_DEF),$(REFERENCE_TILE)/final.def); \
	  echo "gds:"; \
	  if $(GDS_XOR) $(TILE_COMPARE_GDS) $(REFERENCE_TILE)/final.gds; \
	  then echo "pass gds: every layer's XOR is empty"; else echo "FAIL gds: the layouts differ or could not be compared"; status=1; fi; \
	  if [ $$status -eq 0 ]; then echo "TILE COMPARE PASS"; else echo "TILE COMPARE FAIL"; fi; \
	} > $(TILE_COMPARE_REPORT) 2>&1; \
	  cat $(TILE_COMPARE_REPORT); exit $$status

COMPARE_BAD_DIR ?= $(ROOT)/build/compare_bad
COMPARE_MAKE = $(MAKE) --no-print-directory tile-compare TILE_REFERENCE=$(TILE_REFERENCE)

# the longest wire of the tile's own routing on M3 (30/0) left out of a copy; the copy is read back to
# see that exactly this one shape is gone
define DROP_WIRE
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
wires = layout.top_cell().shapes(layout.find_layer(30, 0))
before = wires.size()
longest = max(wires.each(), key=lambda shape: max(shape.bbox().width(), shape.bbox().height()))
print(f"left out on 30/0: {longest}")
wires.erase(longest)
layout.write(sys.argv[2])

copy = db.Layout()
copy.read(sys.argv[2])
after = copy.top_cell().shapes(copy.find_layer(30, 0)).size()
print(f"top cell shapes on 30/0: {before} before, {after} in the copy")
sys.exit(after != before - 1)
endef
export DROP_WIRE

# a GDS copy without one wire and a DEF copy with one digit changed must each fail the comparison
tile-compare-bad:
	@test -n "$(TILE_REFERENCE)" || { echo "tile-compare-bad: TILE_REFERENCE must name a reference build's flow folder"; exit 1; }
	rm -rf $(COMPARE_BAD_DIR) && mkdir -p $(COMPARE_BAD_DIR)
	$(COMPARE_PYTHON) -c "$$DROP_WIRE" $(TILE_COMPARE_GDS) $(COMPARE_BAD_DIR)/wire_dropped.gds
	$(COMPARE_MAKE) TILE_COMPARE_GDS=$(COMPARE_BAD_DIR)/wire_dropped.gds TILE_COMPARE_REPORT=$(COMPARE_BAD_DIR)/gds.txt \
	  > $(COMPARE_BAD_DIR)/gds.log 2>&1; status=$$?; cat $(COMPARE_BAD_DIR)/gds.log; test $$status -ne 0
	grep -q '^GDS XOR FAIL: 1 of [0-9]* layers differ (30/0)' $(COMPARE_BAD_DIR)/gds.txt
	grep -q '^pass def:' $(COMPARE_BAD_DIR)/gds.txt
	@echo "the GDS without one wire failed the comparison, as it must"

	sed '0,/ PLACED ( \([0-9]*\)0 /s// PLACED ( \11 /' $(TILE_COMPARE_DEF) > $(COMPARE_BAD_DIR)/digit_changed.def
	test "$$(cmp -l $(TILE_COMPARE_DEF) $(COMPARE_BAD_DIR)/digit_changed.def | wc -l)" -eq 1
	$(COMPARE_MAKE) TILE_COMPARE_DEF=$(COMPARE_BAD_DIR)/digit_changed.def TILE_COMPARE_REPORT=$(COMPARE_BAD_DIR)/def.txt \
	  > $(COMPARE_BAD_DIR)/def.log 2>&1; status=$$?; cat $(COMPARE_BAD_DIR)/def.log; test $$status -ne 0
	grep -q '^FAIL def:' $(COMPARE_BAD_DIR)/def.txt
	grep -q '^pass gds:' $(COMPARE_BAD_DIR)/def.txt
	@echo "the DEF with one digit changed failed the comparison, as it must"
