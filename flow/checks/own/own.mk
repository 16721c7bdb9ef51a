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
OWN_TILE_NETLIST ?= $(OWN_FLOW)/thin_tile/results/asap7/thin_tile/base/6_final.v
OWN_TOP_NETLIST ?= $(OWN_FLOW)/merlot_aoi/results/asap7/merlot_aoi/base/6_final.v
OWN_RTL ?= $(ROOT)/rtl
OWN_CELL_LEFS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

.PHONY: own-checks-a own-checks-a-bad own-scan own-scan-bad own-xstate own-xstate-bad own-slvt own-slvt-bad

own-checks-a: own-scan own-xstate own-slvt

own-checks-a-bad: own-scan-bad own-xstate-bad own-slvt-bad

# scan shift through every chain of both levels' final netlists
OWN_SCAN = python3 $(OWN_DIR)/scan_chains.py $(addprefix --lef ,$(OWN_CELL_LEFS)) \
  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --threads $(OWN_THREADS)

own-scan:
	$(OWN_SCAN) --tile $(OWN_TILE_NETLIST) --top $(OWN_TOP_NETLIST) --build $(OWN_BUILD)/scan

# a tile chain that skips a flop, and a flop whose scan enable is tied low, must fail
own-scan-bad:
	mkdir -p $(OWN_BUILD)
	python3 $(OWN_TESTS)/scan_break.py $(OWN_TILE_NETLIST) $(OWN_BUILD)/scan_skip.v --fault skip
	$(OWN_SCAN) --tile $(OWN_BUILD)/scan_skip.v --build $(OWN_BUILD)/scan_skip > $(OWN_BUILD)/scan_skip.log; \
	  status=$$?; cat $(OWN_BUILD)/scan_skip.log; test $$status -eq 1
	grep -q '^FAIL scan_shift' $(OWN_BUILD)/scan_skip.log
	python3 $(OWN_TESTS)/scan_break.py $(OWN_TILE_NETLIST) $(OWN_BUILD)/scan_enable.v --fault enable --name 'u_ctrl.beat[0]'
	$(OWN_SCAN) --tile $(OWN_BUILD)/scan_enable.v --build $(OWN_BUILD)/scan_enable > $(OWN_BUILD)/scan_enable.log; \
	  status=$$?; cat $(OWN_BUILD)/scan_enable.log; test $$status -eq 1
	grep -q '^FAIL scan_shift' $(OWN_BUILD)/scan_enable.log
	@echo "the broken chains failed the scan shift, as they must"

# control outputs known after reset, from an unknown start, on the rtl and the final netlists
OWN_XSTATE = python3 $(OWN_DIR)/xstate.py --threads $(OWN_THREADS) --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell
own_tile_rtl = $(1)/lib/*.sv $(1)/tile/*.sv
own_top_rtl = $(call own_tile_rtl,$(1)) $(1)/top/*.sv

own-xstate:
	$(OWN_XSTATE) --build $(OWN_BUILD)/xstate \
	  --run "thin_tile rtl" xstate_tile_tb "$(call own_tile_rtl,$(OWN_RTL)) $(OWN_DIR)/xstate_tile_tb.sv" \
	  --run "merlot_aoi rtl" xstate_top_tb "$(call own_top_rtl,$(OWN_RTL)) $(OWN_DIR)/xstate_top_tb.sv" \
	  --run "thin_tile netlist" xstate_tile_tb "$(OWN_TILE_NETLIST) $(OWN_DIR)/xstate_tile_tb.sv" \
	  --run "merlot_aoi netlist" xstate_top_tb "$(OWN_TOP_NETLIST) $(OWN_TILE_NETLIST) $(OWN_DIR)/xstate_top_tb.sv"

# a copy of the rtl whose output valid register has lost its reset must fail
own-xstate-bad:
	mkdir -p $(OWN_BUILD)
	python3 $(OWN_TESTS)/drop_reset.py $(OWN_RTL) $(OWN_BUILD)/rtl_reset_dropped
	$(OWN_XSTATE) --build $(OWN_BUILD)/xstate_bad \
	  --run "merlot_aoi rtl" xstate_top_tb "$(call own_top_rtl,$(OWN_BUILD)/rtl_reset_dropped) $(OWN_DIR)/xstate_top_tb.sv" \
	  > $(OWN_BUILD)/xstate_bad.log; status=$$?; cat $(OWN_BUILD)/xstate_bad.log; test $$status -eq 1
	grep -q '^FAIL xstate' $(OWN_BUILD)/xstate_bad.log
	@echo "the rtl without the reset failed the unknown-state check, as it must"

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
