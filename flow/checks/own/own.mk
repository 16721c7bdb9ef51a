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
.PHONY: own-grt-overflow own-grt-overflow-bad own-selection own-selection-bad own-spares own-spares-bad

# each check runs whatever the one before gave
own-checks-a:
	@status=0; for check in own-scan own-xstate own-slvt own-grt-overflow own-selection own-spares; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status

own-checks-a-bad: own-scan-bad own-xstate-bad own-slvt-bad own-grt-overflow-bad own-selection-bad own-spares-bad

# spare groups of each level, each with one spare flop
OWN_TILE_SPARES := 16
OWN_TOP_SPARES := 28

# scan shift through every chain of both levels' final netlists
OWN_SCAN = python3 $(OWN_DIR)/scan_chains.py $(addprefix --lef ,$(OWN_CELL_LEFS)) \
  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --threads $(OWN_THREADS) \
  --spare-flops thin_tile=$(OWN_TILE_SPARES) --spare-flops merlot_aoi=$(OWN_TOP_SPARES)

own-scan:
	$(OWN_SCAN) --tile $(OWN_TILE_NETLIST) --top $(OWN_TOP_NETLIST) --build $(OWN_BUILD)/scan

# a tile chain that skips a functional flop, a flop whose scan enable is tied low, and a spare flop on
# the clock must fail
own-scan-bad:
	mkdir -p $(OWN_BUILD)
	python3 $(OWN_TESTS)/scan_break.py $(OWN_TILE_NETLIST) $(OWN_BUILD)/scan_skip.v --fault skip
	$(OWN_SCAN) --tile $(OWN_BUILD)/scan_skip.v --build $(OWN_BUILD)/scan_skip > $(OWN_BUILD)/scan_skip.log; \
	  status=$$?; cat $(OWN_BUILD)/scan_skip.log; test $$status -eq 1
	grep -q '^FAIL scan_shift' $(OWN_BUILD)/scan_skip.log
	grep -q '^thin_tile: 1 functional scan flops on no chain' $(OWN_BUILD)/scan_skip.log
	python3 $(OWN_TESTS)/scan_break.py $(OWN_TILE_NETLIST) $(OWN_BUILD)/scan_enable.v --fault enable --name 'u_ctrl.beat[0]'
	$(OWN_SCAN) --tile $(OWN_BUILD)/scan_enable.v --build $(OWN_BUILD)/scan_enable > $(OWN_BUILD)/scan_enable.log; \
	  status=$$?; cat $(OWN_BUILD)/scan_enable.log; test $$status -eq 1
	grep -q '^FAIL scan_shift' $(OWN_BUILD)/scan_enable.log
	python3 $(OWN_TESTS)/scan_break.py $(OWN_TILE_NETLIST) $(OWN_BUILD)/scan_spare_clock.v --fault spare-clock
	$(OWN_SCAN) --tile $(OWN_BUILD)/scan_spare_clock.v --build $(OWN_BUILD)/scan_spare_clock \
	  > $(OWN_BUILD)/scan_spare_clock.log; status=$$?; cat $(OWN_BUILD)/scan_spare_clock.log; test $$status -eq 1
	grep -q '^FAIL scan_shift' $(OWN_BUILD)/scan_spare_clock.log
	grep -q '^thin_tile: spare flip-flop .* has CLK on net .* not by a tie cell$$' $(OWN_BUILD)/scan_spare_clock.log
	@echo "the broken chains and the clocked spare failed the scan shift, as they must"

# distance from every cell to the nearest spare of each kind, on both levels' final layouts
OWN_SPARES = python3 $(OWN_DIR)/spare_reach.py $(addprefix --lef ,$(OWN_CELL_LEFS) $(OWN_TILE_LEF)) \
  --groups thin_tile=$(OWN_TILE_SPARES) --groups merlot_aoi=$(OWN_TOP_SPARES)

own-spares:
	$(OWN_SPARES) thin_tile=$(OWN_TILE_DEF) merlot_aoi=$(OWN_TOP_DEF)

# $(1) level, $(2) its layout, $(3) planned groups
define own_spares_drop
	python3 $(OWN_TESTS)/spare_drop.py $(2) $(OWN_BUILD)/spares_dropped_$(1).def
	$(OWN_SPARES) $(1)=$(OWN_BUILD)/spares_dropped_$(1).def > $(OWN_BUILD)/spares_dropped_$(1).log; \
	  status=$$?; cat $(OWN_BUILD)/spares_dropped_$(1).log; test $$status -eq 1
	grep -q '^FAIL spare_reach' $(OWN_BUILD)/spares_dropped_$(1).log
	grep -q '^$(1): $(shell echo $$(($(3) - 1))) spare groups, $(3) planned$$' $(OWN_BUILD)/spares_dropped_$(1).log
	grep -q '^$(1): .* um from the nearest spare flop$$' $(OWN_BUILD)/spares_dropped_$(1).log
endef

# each level without the group whose loss leaves a cell furthest from a spare must fail, on the count
# and on the distance
own-spares-bad:
	mkdir -p $(OWN_BUILD)
	$(call own_spares_drop,thin_tile,$(OWN_TILE_DEF),$(OWN_TILE_SPARES))
	$(call own_spares_drop,merlot_aoi,$(OWN_TOP_DEF),$(OWN_TOP_SPARES))
	@echo "the layouts short of a spare group failed the spare reach, as they must"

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

# the first global route of both levels, before any repair, without overflow on any layer
own_grt_log = $(OWN_FLOW)/$(1)/logs/asap7/$(1)/base/5_1_grt.log
OWN_GRT = python3 $(OWN_DIR)/grt_overflow.py

own-grt-overflow:
	$(OWN_GRT) thin_tile=$(call own_grt_log,thin_tile) merlot_aoi=$(call own_grt_log,merlot_aoi)

# the top's log with one more track over on M4 must fail
own-grt-overflow-bad:
	mkdir -p $(OWN_BUILD)
	python3 $(OWN_TESTS)/grt_overflow_add.py $(call own_grt_log,merlot_aoi) $(OWN_BUILD)/grt_over.log
	$(OWN_GRT) merlot_aoi=$(OWN_BUILD)/grt_over.log > $(OWN_BUILD)/grt_over.out; \
	  status=$$?; cat $(OWN_BUILD)/grt_over.out; test $$status -eq 1
	grep -q '^FAIL grt_overflow' $(OWN_BUILD)/grt_over.out
	@echo "the log with one more track over failed the overflow check, as it must"

# the feeders' group selections in the top's synthesized and final netlists: tree nodes, gated selects,
# terms and kept nets (rules in flow/scripts/spine_crossings.py)
OWN_TOP_SYNTH ?= $(OWN_FLOW)/merlot_aoi/synth/merlot_aoi.v
OWN_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
own_net_dump = env NET_DUMP_NETLIST=$(1) NET_DUMP_TOP=merlot_aoi NET_DUMP_OUT=$(2) \
  NET_DUMP_LEFS="$(OWN_TECH_LEF) $(OWN_CELL_LEFS) $(OWN_TILE_LEF)" \
  openroad -no_init -exit -threads $(OWN_THREADS) $(ROOT)/flow/scripts/net_dump.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }
OWN_SELECTION = python3 $(ROOT)/flow/scripts/spine_crossings.py --netlist-check $(addprefix --liberty ,$(SLOW_LIBS))

own-selection:
	mkdir -p $(OWN_BUILD)/selection
	$(call own_net_dump,$(OWN_TOP_SYNTH),$(OWN_BUILD)/selection/synth.nets)
	$(call own_net_dump,$(OWN_TOP_NETLIST),$(OWN_BUILD)/selection/final.nets)
	$(OWN_SELECTION) --label "$(OWN_TOP_SYNTH)" --nets $(OWN_BUILD)/selection/synth.nets \
	  --out $(OWN_BUILD)/selection/synth.txt; synth=$$?; \
	$(OWN_SELECTION) --label "$(OWN_TOP_NETLIST)" --nets $(OWN_BUILD)/selection/final.nets \
	  --out $(OWN_BUILD)/selection/final.txt; final=$$?; \
	test $$synth -eq 0 -a $$final -eq 0

# bad inputs, each synthesized in its own folder: releases 1.2 (part-select) and 1.3 (tree without gated
# selects), and copies of the current RTL from tests/own/selection_rtl.py
OWN_SELECTION_BAD := $(OWN_BUILD)/selection_bad
OWN_SPLIT := $(shell sed -n 's/^ *localparam int SPLIT = \([0-9]*\);.*/\1/p' $(OWN_RTL)/top/merlot_aoi.sv)
OWN_SELECTION_CASES := release-1.2 release-1.3 unkept shared-complement spare-term

# $(1) case, $(2) source of its rtl, $(3) check options, $(4) rules of the failure, all of them,
# $(5) finding it must report (extended regular expression)
define own_selection_case
	rm -rf $(OWN_SELECTION_BAD)/$(1) && mkdir -p $(OWN_SELECTION_BAD)/$(1)/rtl
	$(2)
	cd $(OWN_SELECTION_BAD)/$(1) && $(call SYNTH_RUN,merlot_aoi,$$(echo $(OWN_SELECTION_BAD)/$(1)/rtl/lib/*.sv $(OWN_SELECTION_BAD)/$(1)/rtl/top/*.sv),$(ROOT)/flow/constraints/merlot_aoi.sdc,\
	  $(OWN_FLOW)/thin_tile/thin_tile_slow.lib,$(OWN_SELECTION_BAD)/$(1)/merlot_aoi.v) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	$(call own_net_dump,$(OWN_SELECTION_BAD)/$(1)/merlot_aoi.v,$(OWN_SELECTION_BAD)/$(1)/synth.nets)
	$(OWN_SELECTION) $(3) --label "$(1)" --nets $(OWN_SELECTION_BAD)/$(1)/synth.nets --out $(OWN_SELECTION_BAD)/$(1)/check.txt \
	  > $(OWN_SELECTION_BAD)/$(1)/check.log 2>&1; status=$$?; cat $(OWN_SELECTION_BAD)/$(1)/check.log; test $$status -eq 1
	grep -q '^FAIL selection check: .* under rules $(4)$$' $(OWN_SELECTION_BAD)/$(1)/check.txt
	grep -E -q -- '$(5)' $(OWN_SELECTION_BAD)/$(1)/check.txt
	@echo "$(1) failed the selection check for the intended reason, as it must"
endef

own_release_rtl = git -C $(ROOT) archive $(1) rtl/lib rtl/top | tar -x -C $(OWN_SELECTION_BAD)/$(2)
own_current_rtl = cp -r $(OWN_RTL)/lib $(OWN_RTL)/top $(OWN_SELECTION_BAD)/$(1)/rtl/ \
  && python3 $(OWN_TESTS)/selection_rtl.py $(1) $(OWN_SELECTION_BAD)/$(1)/rtl

.PHONY: $(addprefix own-selection-bad-,$(OWN_SELECTION_CASES))
own-selection-bad: $(addprefix own-selection-bad-,$(OWN_SELECTION_CASES))
$(addprefix own-selection-bad-,$(OWN_SELECTION_CASES)): THREADS = $(OWN_THREADS)

# decoded group enables of the part-select
own-selection-bad-release-1.2:
	$(call own_selection_case,release-1.2,$(call own_release_rtl,3a7cd31,release-1.2),--split $(OWN_SPLIT),1$(comma) 2$(comma) 3$(comma) 4,\
	  beside .* which reads index bits \(feeder:bit\) [0-9]+:[0-9]+. [0-9]+:[0-9]+)

# nodes below the split on the shared index bits
own-selection-bad-release-1.3:
	$(call own_selection_case,release-1.3,$(call own_release_rtl,eca7415,release-1.3),--split $(OWN_SPLIT),1$(comma) 2$(comma) 3,\
	  \(node 1\.1 bit 0 of feeder 0\) reads .* index bit 0 of feeder 0. where it needs the gated select of pin 0)

# levels merged by synthesis, with gated selects folded into the data gates
own-selection-bad-unkept:
	$(call own_selection_case,unkept,$(call own_current_rtl,unkept),--split $(OWN_SPLIT),1$(comma) 2$(comma) 4,\
	  reads slot data or a partial result beside .* which carries a subtree term)

# complement pins on the shared inverted index bit
own-selection-bad-shared-complement:
	$(call own_selection_case,shared-complement,$(call own_current_rtl,shared-complement),,1$(comma) 2$(comma) 5,\
	  \(g_strip\[0\]\.u_feeder\.u_select\.gated_n\[0\]\). index bit 0 of feeder 0. where it needs the gated select of pin 0)

# a kept term without loads, and nothing else
own-selection-bad-spare-term:
	$(call own_selection_case,spare-term,$(call own_current_rtl,spare-term),,5,\
	  g_strip\[0\]\.u_feeder\.terms\[$(OWN_SPARE_TERM)\] has no load)

# the spare term sits just past the subtrees that hold image groups (indices 0 to 129)
OWN_SPARE_TERM = $(shell echo $$(( (130 + (1 << $(OWN_SPLIT)) - 1) >> $(OWN_SPLIT) )))
