ROOT ?= $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
OWN_B_BUILD ?= $(ROOT)/build/own_b
OWN_B_DIR := $(ROOT)/flow/checks/own
OWN_B_TESTS := $(ROOT)/tests/own
OWN_B_SIGNOFF ?= $(ROOT)/build/signoff
OWN_B_FLOW ?= $(ROOT)/build/flow

include $(ROOT)/tools/gate_sim.mk

OWN_B_PLATFORM := $(FLOW_HOME)/platforms/asap7
own_b_libs = $(sort $(wildcard $(foreach kind,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(OWN_B_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*.lib*))))
OWN_B_TECH_LEF := $(OWN_B_PLATFORM)/lef/asap7_tech_1x_201209.lef
OWN_B_CELL_LEFS := $(foreach tag,L R SL,$(OWN_B_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
OWN_B_CORNERS := SS FF TT

.PHONY: own-checks-b own-checks-b-bad own-views-b

own-checks-b:
	@status=0; for check in own-flat-slack own-flat-skew own-view-correlation own-power-ratio own-ir-maps; do \
	  $(OWN_B_MAKE) $$check || status=1; done; \
	  exit $$status

# views: a copy of each level's netlist, parasitics and supply voltages from its last whole sign-off run
# (one that wrote its report), so that a run in progress can't change them under a check; without one,
# netlist and parasitics extracted from the flow's layout, and no voltages
TILE_VIEW := $(OWN_B_BUILD)/views/thin_tile
TOP_VIEW := $(OWN_B_BUILD)/views/merlot_aoi

own-views-b:
	@for level in thin_tile merlot_aoi; do \
	  view=$(OWN_B_BUILD)/views/$$level; source=$(OWN_B_SIGNOFF)/$$level; mkdir -p $$view/layout $$view/parasitics; \
	  if [ -f $$source/report.json ] && [ -f $$source/layout/final.v ] && [ -f $$source/parasitics/SS.spef ] \
	    && [ -f $$source/parasitics/FF.spef ] && [ -f $$source/parasitics/TT.spef ]; then \
	    rm -f $$view/from_flow; \
	    for file in layout/final.v $(foreach corner,$(OWN_B_CORNERS),parasitics/$(corner).spef); do \
	      cmp -s $$source/$$file $$view/$$file || cp $$source/$$file $$view/$$file; done; \
	    mkdir -p $$view/ir; rm -f $$view/ir/*; cp -p $$source/ir/*.voltage.csv $$view/ir/ 2>/dev/null; \
	    echo "$$level: netlist, parasitics and supply voltages of the sign-off run"; \
	  elif [ -f $$view/layout/final.v ] && [ ! -f $$view/from_flow ]; then \
	    echo "$$level: a sign-off run is in progress, netlist and parasitics of the one before"; \
	  elif [ -f $$view/from_flow ] && [ $$view/from_flow -nt $(OWN_B_FLOW)/$$level/final.def ]; then \
	    echo "$$level: no sign-off run, netlist and parasitics extracted earlier from the flow's layout"; \
	  else \
	    if [ $$level = merlot_aoi ]; then blocks=$(OWN_B_FLOW)/thin_tile/thin_tile.lef; else blocks=; fi; \
	    env TECH_LEF=$(OWN_B_TECH_LEF) CELL_LEFS="$(OWN_B_CELL_LEFS)" BLOCK_LEFS="$$blocks" \
	      DEF=$(OWN_B_FLOW)/$$level/final.def RCX_RULES=$(OWN_B_PLATFORM)/rcx_patterns.rules VIEW_DIR=$$view \
	      openroad -no_init -exit $(OWN_B_DIR)/flat_views.tcl > $$view/extract.log 2>&1 \
	      || { tail -20 $$view/extract.log; exit 1; }; \
	    for corner in $(OWN_B_CORNERS); do cp $$view/parasitics/extracted.spef $$view/parasitics/$$corner.spef; done; \
	    rm -rf $$view/ir; touch $$view/from_flow; \
	    echo "$$level: no sign-off run, netlist and parasitics extracted from the flow's layout"; \
	  fi; done

# flat timing: both modes, setup at SS and hold at FF, one corner a session
FLAT_SDC_DIR ?= $(ROOT)/flow/constraints
FLAT_TILE_NETLIST ?= $(TILE_VIEW)/layout/final.v
FLAT_OUT ?= $(OWN_B_BUILD)/flat

# $(1) report folder, $(2) sdc folder, $(3) tile netlist
define own_b_flat
	@rm -rf $(1) && mkdir -p $(1)
	@for session in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  case $$corner in SS) libraries="$(call own_b_libs,SS)";; FF) libraries="$(call own_b_libs,FF)";; esac; \
	  env LIBERTY_FILES="$$libraries" MODE=$$mode TOP=merlot_aoi TILE=thin_tile TILE_NETLIST=$(3) \
	    TOP_NETLIST=$(TOP_VIEW)/layout/final.v TOP_SPEF=$(TOP_VIEW)/parasitics/$$corner.spef \
	    TILE_SPEF=$(TILE_VIEW)/parasitics/$$corner.spef SDC=$(2)/merlot_aoi_$$mode.sdc \
	    REPORT=$(1)/$${mode}_$$corner.txt PATHS=$(1)/$${mode}_$$corner.paths \
	    sta -no_init -exit $(OWN_B_DIR)/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || true; done
endef

FLAT_INPUTS := $(FLAT_TILE_NETLIST) $(TOP_VIEW)/layout/final.v $(OWN_B_DIR)/flat_timing.tcl \
  $(foreach corner,SS FF,$(TILE_VIEW)/parasitics/$(corner).spef $(TOP_VIEW)/parasitics/$(corner).spef) \
  $(wildcard $(FLAT_SDC_DIR)/merlot_aoi*.sdc) $(FLAT_SDC_DIR)/port_reference.tcl

$(FLAT_OUT)/sessions.done: $(FLAT_INPUTS)
	$(call own_b_flat,$(FLAT_OUT),$(FLAT_SDC_DIR),$(FLAT_TILE_NETLIST))
	@touch $@

# the views are taken first, and the sessions judged by their dates in a make of their own
OWN_B_MAKE = $(MAKE) --no-print-directory -f $(OWN_B_DIR)/own_b.mk ROOT=$(ROOT)

.PHONY: own-flat-slack own-flat-skew
own-flat-slack: own-views-b
	@$(OWN_B_MAKE) $(FLAT_OUT)/sessions.done
	@python3 $(OWN_B_DIR)/flat_judge.py slack $(FLAT_OUT)

own-flat-skew: own-views-b
	@$(OWN_B_MAKE) $(FLAT_OUT)/sessions.done
	@python3 $(OWN_B_DIR)/flat_judge.py skew $(FLAT_OUT)

# the tile's timing views against flat timing at every tile port, both modes, SS and FF
CORRELATION_OUT ?= $(OWN_B_BUILD)/correlation
TILE_LIBERTY ?= $(OWN_B_FLOW)/thin_tile

# $(1) report folder, $(2) folder of the tile's Liberty views
define own_b_correlation
	@rm -rf $(1) && mkdir -p $(1)
	@for session in view:func:SS view:func:FF view:shift:SS view:shift:FF flat:func:SS flat:func:FF flat:shift:SS flat:shift:FF; do \
	  kind=$${session%%:*}; rest=$${session#*:}; mode=$${rest%:*}; corner=$${rest#*:}; \
	  case $$corner in SS) libraries="$(call own_b_libs,SS)"; view=slow;; FF) libraries="$(call own_b_libs,FF)"; view=fast;; esac; \
	  if [ $$kind = view ]; then libraries="$$libraries $(2)/thin_tile_$$view.lib"; fi; \
	  env LIBERTY_FILES="$$libraries" KIND=$$kind MODE=$$mode TOP=merlot_aoi TILE=thin_tile TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    TOP_NETLIST=$(TOP_VIEW)/layout/final.v TOP_SPEF=$(TOP_VIEW)/parasitics/$$corner.spef \
	    TILE_SPEF=$(TILE_VIEW)/parasitics/$$corner.spef SDC=$(FLAT_SDC_DIR)/merlot_aoi_$$mode.sdc \
	    REPORT=$(1)/$${kind}_$${mode}_$$corner.txt \
	    sta -no_init -exit $(OWN_B_DIR)/view_correlation.tcl > $(1)/$${kind}_$${mode}_$$corner.log 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || true; done
endef

CORRELATION_INPUTS := $(FLAT_INPUTS) $(OWN_B_DIR)/view_correlation.tcl $(TILE_LIBERTY)/thin_tile_slow.lib $(TILE_LIBERTY)/thin_tile_fast.lib

$(CORRELATION_OUT)/sessions.done: $(CORRELATION_INPUTS)
	$(call own_b_correlation,$(CORRELATION_OUT),$(TILE_LIBERTY))
	@touch $@

.PHONY: own-view-correlation own-view-correlation-bad
own-view-correlation: own-views-b
	@$(OWN_B_MAKE) $(CORRELATION_OUT)/sessions.done
	@python3 $(OWN_B_DIR)/view_correlation.py $(CORRELATION_OUT) --liberty $(TILE_LIBERTY) --table $(CORRELATION_OUT)/table.txt

# power: gate-level runs of the bench on the final netlists, activity of the workload and of the idle window
POWER_OUT ?= $(OWN_B_BUILD)/power
POWER_SIM := $(POWER_OUT)/sim
POWER_PERIOD_NS := 0.88889
POWER_SCOPE := TOP/merlot_tb/dut
POWER_SIM_EXE := $(call GATE_SIM_RUN,$(POWER_SIM)/obj,merlot_tb)
POWER_TB ?= $(ROOT)/tb/frame_order.sv $(ROOT)/tb/merlot_tb.sv
POWER_BENCH_ARGS ?=

$(POWER_SIM)/cells.v:
	mkdir -p $(POWER_SIM)
	@$(call GATE_SIM_CELLS,$(call own_b_libs,TT),$@)

$(POWER_SIM)/clock_gates.sv: $(TILE_VIEW)/layout/final.v $(TOP_VIEW)/layout/final.v $(OWN_B_DIR)/power_clock_gates.py
	python3 $(OWN_B_DIR)/power_clock_gates.py $@ $(TILE_VIEW)/layout/final.v $(TOP_VIEW)/layout/final.v

$(POWER_SIM_EXE): $(POWER_SIM)/cells.v $(POWER_SIM)/clock_gates.sv $(TILE_VIEW)/layout/final.v $(TOP_VIEW)/layout/final.v \
  $(POWER_TB) $(ROOT)/tools/gate_sim_main.cpp
	rm -rf $(POWER_SIM)/obj
	@cd $(ROOT) && $(call GATE_SIM_BUILD,merlot_tb,$(POWER_SIM)/obj,$(POWER_SIM)/cells.v $(POWER_SIM)/clock_gates.sv \
	  $(TILE_VIEW)/layout/final.v $(TOP_VIEW)/layout/final.v $(POWER_TB)) > $(POWER_SIM)/build.log 2>&1 \
	  || { grep -m 10 -i 'error' $(POWER_SIM)/build.log; exit 1; }

# a run counts only when the bench passes on the netlists
define own_b_bench_run
	rm -f $(3) && cd $(ROOT) && $(POWER_SIM_EXE) +test=$(1) $(POWER_BENCH_ARGS) +period_ns=$(POWER_PERIOD_NS) $(2) > $(3) 2>&1; \
	  if ! grep -q '^BENCH PASS' $(3); then echo "FAIL power_ratio: the $(1) run did not pass on the netlists, see $(3)"; exit 1; fi
endef

# The full-load activity is the sustained run's steady window, which sign-off's [power] table also
# gives: a record up to the window's end less one up to its start, from two runs that must print the
# window that the table holds.
POWER_WINDOW := $(shell python3 -c 'import tomllib, sys; power = tomllib.load(open(sys.argv[1], "rb"))["power"]; \
  print(round(power["from_ns"] * 1000), round(power["to_ns"] * 1000))' $(ROOT)/signoff/merlot_aoi.toml 2>/dev/null)

$(POWER_OUT)/workload.saif: $(POWER_SIM_EXE) $(OWN_B_DIR)/power_activity.py $(ROOT)/signoff/merlot_aoi.toml
	rm -f $@ $(POWER_OUT)/workload_end.saif $(POWER_OUT)/workload_head.saif
	@test "$(words $(POWER_WINDOW))" = 2 || { echo "FAIL power_ratio: no [power] window in signoff/merlot_aoi.toml"; exit 1; }
	@( $(call own_b_bench_run,workload,$(call GATE_SIM_SAIF,$(POWER_OUT)/workload_end.saif) \
	  $(call GATE_SIM_SAIF_TO,$(lastword $(POWER_WINDOW))),$(POWER_OUT)/workload.log) ) & whole=$$!; \
	  ( $(call own_b_bench_run,workload,$(call GATE_SIM_SAIF,$(POWER_OUT)/workload_head.saif) \
	  $(call GATE_SIM_SAIF_TO,$(firstword $(POWER_WINDOW))),$(POWER_OUT)/workload_head.log) ); \
	  status=$$?; wait $$whole || status=1; exit $$status
	python3 $(OWN_B_DIR)/power_window.py $(POWER_OUT)/workload.log $(POWER_WINDOW)
	grep FIGURE $(POWER_OUT)/workload.log > $(POWER_OUT)/workload.figures
	grep FIGURE $(POWER_OUT)/workload_head.log | cmp -s - $(POWER_OUT)/workload.figures \
	  || { echo "FAIL power_ratio: the two workload runs differ"; exit 1; }
	python3 $(OWN_B_DIR)/power_activity.py window $(POWER_OUT)/workload_end.saif $(POWER_OUT)/workload_head.saif $@

# the idle window is the difference of a record of the whole run and one that stops at the window's start
$(POWER_OUT)/idle.saif: $(POWER_SIM_EXE) $(OWN_B_DIR)/power_activity.py
	rm -f $@ $(POWER_OUT)/idle_whole.saif $(POWER_OUT)/idle_head.saif
	@$(call own_b_bench_run,idle,$(call GATE_SIM_SAIF,$(POWER_OUT)/idle_whole.saif),$(POWER_OUT)/idle_whole.log)
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "idle_from_ns" {printf "%d", $$3 * 1000}' $(POWER_OUT)/idle_whole.log); \
	  test -n "$$from" || { echo "FAIL power_ratio: the idle run printed no idle_from_ns"; exit 1; }; \
	  $(call own_b_bench_run,idle,$(call GATE_SIM_SAIF,$(POWER_OUT)/idle_head.saif) $(call GATE_SIM_SAIF_TO,$$from),$(POWER_OUT)/idle_head.log)
	grep FIGURE $(POWER_OUT)/idle_whole.log > $(POWER_OUT)/idle_whole.figures
	grep FIGURE $(POWER_OUT)/idle_head.log | cmp -s - $(POWER_OUT)/idle_whole.figures \
	  || { echo "FAIL power_ratio: the two idle runs differ"; exit 1; }
	python3 $(OWN_B_DIR)/power_activity.py window $(POWER_OUT)/idle_whole.saif $(POWER_OUT)/idle_head.saif $@

# $(1) activity, $(2) report
define own_b_power
	env LIBERTY_FILES="$(call own_b_libs,TT)" TOP=merlot_aoi TILE=thin_tile \
	  TILE_NETLIST=$(TILE_VIEW)/layout/final.v TOP_NETLIST=$(TOP_VIEW)/layout/final.v \
	  TOP_SPEF=$(TOP_VIEW)/parasitics/TT.spef TILE_SPEF=$(TILE_VIEW)/parasitics/TT.spef \
	  SDC=$(ROOT)/flow/constraints/merlot_aoi_func.sdc SAIF_SCOPE=$(POWER_SCOPE) SAIF=$(1) REPORT=$(2) \
	  sta -no_init -exit $(OWN_B_DIR)/power_session.tcl > $(2).log 2>&1
endef

# line registers of eight tiles, six tap positions and 15 ring words of four lanes each, with codes of 1, 2, 2,
# 3, 3, 3 and 3 bits in stages 1 to 7 and two rings of 4-bit codes in the classifier
POWER_TAP_REGISTERS := g_stage\[[0-9]+\]\.u_stage\.line_(near|far)\[
POWER_TAP_COUNT := 3264
POWER_RING_REGISTERS := (u_stage\.u_ring|u_classify\.u_(lower|upper)_ring)\.g_word\[[0-9]+\]\.value\[
POWER_RING_COUNT := 12000
POWER_RING_WORDS := 15
POWER_TOGGLE_ARGS = --period $$(echo "$(POWER_PERIOD_NS) * 1000" | bc) \
  --taps '$(POWER_TAP_REGISTERS)' --tap-count $(POWER_TAP_COUNT) \
  --rings '$(POWER_RING_REGISTERS)' --ring-count $(POWER_RING_COUNT) --words $(POWER_RING_WORDS) \
  --word-gates 'u_ring_index\.g_word\[([0-9]+)\]\.u_clock_gate\.u_cell' --root-gate 'u_clock_gate\.u_cell'

# the block's standard-cell power at full load over the sustained run's window (Specification, section
# Throughput and power)
POWER_WORKLOAD_MW := 42.7
# idle at most release 1.2's 3.74 mW and 2%
POWER_IDLE_MW := 3.81

.PHONY: own-power-ratio own-line-toggles
own-line-toggles: own-views-b
	@$(OWN_B_MAKE) $(POWER_OUT)/workload.saif
	@python3 $(OWN_B_DIR)/power_activity.py toggles $(POWER_OUT)/workload.saif $(POWER_TOGGLE_ARGS)

POWER_VIEWS := $(TILE_VIEW)/layout/final.v $(TOP_VIEW)/layout/final.v $(TILE_VIEW)/parasitics/TT.spef \
  $(TOP_VIEW)/parasitics/TT.spef

$(POWER_OUT)/workload.power $(POWER_OUT)/idle.power &: $(POWER_OUT)/workload.saif $(POWER_OUT)/idle.saif $(POWER_VIEWS) \
  $(OWN_B_DIR)/power_session.tcl
	rm -f $(POWER_OUT)/workload.power $(POWER_OUT)/idle.power
	@$(call own_b_power,$(POWER_OUT)/workload.saif,$(POWER_OUT)/workload.power) & workload=$$!; \
	  $(call own_b_power,$(POWER_OUT)/idle.saif,$(POWER_OUT)/idle.power); wait $$workload

own-power-ratio: own-line-toggles
	@$(OWN_B_MAKE) $(POWER_OUT)/workload.power $(POWER_OUT)/idle.power
	@python3 $(OWN_B_DIR)/power_ratio.py $(POWER_OUT)/idle.power $(POWER_OUT)/workload.power \
	  --max-workload-mw $(POWER_WORKLOAD_MW) --max-idle-mw $(POWER_IDLE_MW)

# ir: maps and worst drops of the sign-off runs, the two levels added per rail
IR_OUT ?= $(OWN_B_BUILD)/ir
IR_TILE ?= $(TILE_VIEW)/ir
IR_TOP ?= $(TOP_VIEW)/ir

.PHONY: own-ir-maps
own-ir-maps: own-views-b
	@python3 $(OWN_B_DIR)/ir_maps.py --tile $(IR_TILE) --top $(IR_TOP) --out $(IR_OUT)

# each check seen to fail once on a bad input made from a good one
OWN_B_BAD := $(OWN_B_BUILD)/bad

# $(1) command, $(2) check name
define own_b_must_fail
	@mkdir -p $(OWN_B_BAD)
	@$(1) > $(OWN_B_BAD)/$(2).log; status=$$?; cat $(OWN_B_BAD)/$(2).log; \
	  test $$status -ne 0 && grep -q '^FAIL $(2):' $(OWN_B_BAD)/$(2).log
	@echo "$(2) failed on the bad input, as it must"
endef

.PHONY: own-flat-slack-bad own-flat-skew-bad own-line-toggles-bad own-power-ratio-bad own-ir-maps-bad

own-checks-b-bad:
	@status=0; for check in own-flat-slack-bad own-flat-skew-bad own-view-correlation-bad own-line-toggles-bad own-power-ratio-bad own-ir-maps-bad; do \
	  $(OWN_B_MAKE) $$check || status=1; done; \
	  exit $$status

# the functional clock 20% faster
own-flat-slack-bad: own-views-b
	python3 $(OWN_B_TESTS)/flat_tighter_period.py $(FLAT_SDC_DIR) $(OWN_B_BAD)/flat_slack/constraints 711.11
	$(call own_b_flat,$(OWN_B_BAD)/flat_slack/reports,$(OWN_B_BAD)/flat_slack/constraints,$(FLAT_TILE_NETLIST))
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/flat_judge.py slack $(OWN_B_BAD)/flat_slack/reports,flat_slack)

# four delay cells ahead of one register's clock pin in the tile
own-flat-skew-bad: own-views-b
	mkdir -p $(OWN_B_BAD)/flat_skew
	python3 $(OWN_B_TESTS)/flat_clock_delay.py $(FLAT_TILE_NETLIST) $(OWN_B_BAD)/flat_skew/thin_tile.v 4
	$(call own_b_flat,$(OWN_B_BAD)/flat_skew/reports,$(FLAT_SDC_DIR),$(OWN_B_BAD)/flat_skew/thin_tile.v)
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/flat_judge.py skew $(OWN_B_BAD)/flat_skew/reports,flat_skew)

# the random case's image, rectangles, dots and diagonals of random size on an empty ground, is not
# minimum-pitch line and space
POWER_PITCH_TEST := random

$(POWER_OUT)/pitch.saif: $(POWER_SIM_EXE)
	rm -f $@ $@.part
	@$(call own_b_bench_run,$(POWER_PITCH_TEST),$(call GATE_SIM_SAIF,$@.part),$(POWER_OUT)/pitch.log)
	mv $@.part $@

# the idle window's activity taken for the workload's, the random case's run, and the workload's run with
# the registers of word 0 clocked at every advance
own-line-toggles-bad: own-views-b
	@$(OWN_B_MAKE) $(POWER_OUT)/workload.saif $(POWER_OUT)/idle.saif $(POWER_OUT)/pitch.saif
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/power_activity.py toggles $(POWER_OUT)/idle.saif $(POWER_TOGGLE_ARGS),line_toggles)
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/power_activity.py toggles $(POWER_OUT)/pitch.saif $(POWER_TOGGLE_ARGS),line_toggles)
	mkdir -p $(OWN_B_BAD)/ring
	python3 $(OWN_B_TESTS)/ring_word_clock.py $(POWER_OUT)/workload.saif $(OWN_B_BAD)/ring/workload.saif 0
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/power_activity.py toggles $(OWN_B_BAD)/ring/workload.saif $(POWER_TOGGLE_ARGS),ring_writes)

# the workload's activity copied for the idle window, the workload's report with every figure 1.5 times, and
# the idle report with every figure 3% higher, which only the idle bar can fail
own-power-ratio-bad: own-views-b
	@$(OWN_B_MAKE) $(POWER_OUT)/workload.power
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/power_window.py $(POWER_OUT)/workload.log $(firstword $(POWER_WINDOW)) \
	  $$(($(lastword $(POWER_WINDOW)) + 889)),power_ratio)
	mkdir -p $(OWN_B_BAD)/power
	cp $(POWER_OUT)/workload.saif $(OWN_B_BAD)/power/idle.saif
	@$(call own_b_power,$(OWN_B_BAD)/power/idle.saif,$(OWN_B_BAD)/power/idle.power)
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/power_ratio.py $(OWN_B_BAD)/power/idle.power $(POWER_OUT)/workload.power \
	  --max-workload-mw $(POWER_WORKLOAD_MW) --max-idle-mw $(POWER_IDLE_MW),power_ratio)
	python3 $(OWN_B_TESTS)/power_scaled.py $(POWER_OUT)/workload.power $(OWN_B_BAD)/power/workload.power 1.5
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/power_ratio.py $(POWER_OUT)/idle.power $(OWN_B_BAD)/power/workload.power \
	  --max-workload-mw $(POWER_WORKLOAD_MW) --max-idle-mw $(POWER_IDLE_MW),power_ratio)
	python3 $(OWN_B_TESTS)/power_scaled.py $(POWER_OUT)/idle.power $(OWN_B_BAD)/power/idle_high.power 1.03
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/power_ratio.py $(OWN_B_BAD)/power/idle_high.power $(POWER_OUT)/workload.power \
	  --max-workload-mw $(POWER_WORKLOAD_MW) --max-idle-mw $(POWER_IDLE_MW),power_ratio)

# every VDD point of the tile 16 mV lower, more than both levels' budget at peak (15.1 mV)
own-ir-maps-bad: own-views-b
	python3 $(OWN_B_TESTS)/ir_deeper_drop.py $(IR_TILE) $(IR_TOP) $(OWN_B_BAD)/ir 16
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/ir_maps.py --tile $(OWN_B_BAD)/ir/thin_tile --top $(OWN_B_BAD)/ir/merlot_aoi --out $(OWN_B_BAD)/ir/maps,ir_maps)

# the tile's views with every delay arc 10% faster
own-view-correlation-bad: own-views-b
	mkdir -p $(OWN_B_BAD)/correlation/views
	for corner in slow fast; do python3 $(OWN_B_TESTS)/liberty_faster.py $(TILE_LIBERTY)/thin_tile_$$corner.lib \
	  $(OWN_B_BAD)/correlation/views/thin_tile_$$corner.lib 0.9 || exit 1; done
	$(call own_b_correlation,$(OWN_B_BAD)/correlation/reports,$(OWN_B_BAD)/correlation/views)
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/view_correlation.py $(OWN_B_BAD)/correlation/reports --liberty $(OWN_B_BAD)/correlation/views,view_correlation)

# hand-off: power reports and maps of the static drop at 1.25 x peak of both levels, from the last whole
# sign-off runs; the Makefile's handoff target empties HANDOFF_DIR, so these run after it
HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_POWER := $(HANDOFF_DIR)/power
HANDOFF_SESSIONS := $(POWER_OUT)/handoff
HANDOFF_IR_SCALE := 1.25

# the tile's sign-off run takes the activity of tile 0 in the block's run, as does its report here
HANDOFF_TILE := g_strip[0].u_tile
HANDOFF_SCOPE.merlot_aoi := $(POWER_SCOPE)
HANDOFF_SCOPE.thin_tile := $(POWER_SCOPE)/$(HANDOFF_TILE)
HANDOFF_SAIF.full := $(POWER_OUT)/workload.saif
HANDOFF_SAIF.idle := $(POWER_OUT)/idle.saif
HANDOFF_LOG.full := $(POWER_OUT)/workload.log
HANDOFF_LOG.idle := $(POWER_OUT)/idle_whole.log
HANDOFF_TEXT.merlot_aoi := the whole block, the top's cells and all eight thin_tile instances
HANDOFF_TEXT.thin_tile := the tile alone with its own parasitics and constraints, with the activity of $(HANDOFF_TILE) in the block's run
HANDOFF_REPORTS := $(foreach level,merlot_aoi thin_tile,$(foreach load,full idle,$(HANDOFF_SESSIONS)/$(level)_$(load).power))

# $(1) level, $(2) saif scope, $(3) activity, $(4) report
define own_b_handoff_session
	@mkdir -p $(HANDOFF_SESSIONS)
	@env LIBERTY_FILES="$(call own_b_libs,TT)" LEVEL=$(1) TILE=thin_tile \
	  TILE_NETLIST=$(TILE_VIEW)/layout/final.v TOP_NETLIST=$(TOP_VIEW)/layout/final.v \
	  TOP_SPEF=$(TOP_VIEW)/parasitics/TT.spef TILE_SPEF=$(TILE_VIEW)/parasitics/TT.spef \
	  SDC=$(ROOT)/flow/constraints/$(1)_func.sdc SAIF_SCOPE='$(2)' SAIF=$(3) REPORT=$(4) \
	  sta -no_init -exit $(OWN_B_DIR)/power_handoff.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }
endef

$(HANDOFF_SESSIONS)/merlot_aoi_full.power $(HANDOFF_SESSIONS)/thin_tile_full.power: $(HANDOFF_SESSIONS)/%_full.power: \
  $(HANDOFF_SAIF.full) $(POWER_VIEWS) $(OWN_B_DIR)/power_handoff.tcl
	$(call own_b_handoff_session,$*,$(HANDOFF_SCOPE.$*),$(HANDOFF_SAIF.full),$@)

$(HANDOFF_SESSIONS)/merlot_aoi_idle.power $(HANDOFF_SESSIONS)/thin_tile_idle.power: $(HANDOFF_SESSIONS)/%_idle.power: \
  $(HANDOFF_SAIF.idle) $(POWER_VIEWS) $(OWN_B_DIR)/power_handoff.tcl
	$(call own_b_handoff_session,$*,$(HANDOFF_SCOPE.$*),$(HANDOFF_SAIF.idle),$@)

# the views and activity of whole sign-off runs only
.PHONY: handoff-inputs handoff-power handoff-ir
handoff-inputs: own-views-b
	@for level in thin_tile merlot_aoi; do test ! -f $(OWN_B_BUILD)/views/$$level/from_flow \
	  || { echo "FAIL handoff: no whole sign-off run of $$level in $(OWN_B_SIGNOFF)"; exit 1; }; done
	@$(OWN_B_MAKE) $(POWER_OUT)/workload.saif $(POWER_OUT)/idle.saif
	@$(OWN_B_MAKE) -j 2 $(HANDOFF_REPORTS)

handoff-power: handoff-inputs
	@rm -rf $(HANDOFF_POWER) && mkdir -p $(HANDOFF_POWER)
	@for report in $(HANDOFF_REPORTS); do name=$$(basename $$report .power); level=$${name%_*}; load=$${name##*_}; \
	  case $$name in merlot_aoi_*) scope="$(HANDOFF_TEXT.merlot_aoi)";; *) scope="$(HANDOFF_TEXT.thin_tile)";; esac; \
	  case $$load in full) saif=$(HANDOFF_SAIF.full) log=$(HANDOFF_LOG.full);; *) saif=$(HANDOFF_SAIF.idle) log=$(HANDOFF_LOG.idle);; esac; \
	  python3 $(OWN_B_DIR)/power_handoff.py --level $$level --load $$load --report $$report --saif $$saif \
	    --bench-log $$log --liberty $(firstword $(call own_b_libs,TT)) --sdc flow/constraints/$${level}_func.sdc \
	    --runs $(OWN_B_SIGNOFF) --period-ns $(POWER_PERIOD_NS) --scope "$$scope" --output $(HANDOFF_POWER)/$$name.txt \
	    || exit 1; done
	@for level in merlot_aoi thin_tile; do \
	  python3 $(OWN_B_DIR)/power_ratio.py $(HANDOFF_SESSIONS)/$${level}_idle.power $(HANDOFF_SESSIONS)/$${level}_full.power \
	    | sed "s/^/$$level: /"; done | tee $(HANDOFF_POWER)/ratio.txt
	@! grep -q FAIL $(HANDOFF_POWER)/ratio.txt

# the tile's power by unit from the workload's activity, with each register's clock pin taken at zero data
# activity; not a check of its own, but it fails when a cell has no unit or the sums leave the sessions'
UNIT_POWER_OUT ?= $(OWN_B_BUILD)/unit_power

.PHONY: unit-power
unit-power: handoff-inputs
	@$(OWN_B_MAKE) $(POWER_OUT)/workload.power
	@rm -rf $(UNIT_POWER_OUT) && mkdir -p $(UNIT_POWER_OUT)
	env LIBERTY_FILES="$(call own_b_libs,TT)" TOP=merlot_aoi TILE=thin_tile \
	  TILE_NETLIST=$(TILE_VIEW)/layout/final.v TOP_NETLIST=$(TOP_VIEW)/layout/final.v \
	  TOP_SPEF=$(TOP_VIEW)/parasitics/TT.spef TILE_SPEF=$(TILE_VIEW)/parasitics/TT.spef \
	  SDC=$(ROOT)/flow/constraints/merlot_aoi_func.sdc SAIF_SCOPE=$(POWER_SCOPE) SAIF=$(POWER_OUT)/workload.saif \
	  OUTPUT_DIR=$(UNIT_POWER_OUT) sta -no_init -threads 4 -exit $(OWN_B_DIR)/unit_power.tcl \
	  > $(UNIT_POWER_OUT)/unit_power.log 2>&1 || { tail -20 $(UNIT_POWER_OUT)/unit_power.log; exit 1; }
	python3 $(OWN_B_DIR)/unit_power.py $(UNIT_POWER_OUT) --session $(POWER_OUT)/workload.power \
	  --tile-totals $(HANDOFF_SESSIONS)/merlot_aoi_full.power --period-ns $(POWER_PERIOD_NS) \
	  --table $(UNIT_POWER_OUT)/table.md

# the top's own cells by unit from the same activity, each feeder's group selection being the logic
# behind its pixel registers; it fails when cells in no unit take over 1% or the sums leave the sessions'
TOP_UNIT_POWER_OUT ?= $(OWN_B_BUILD)/top_unit_power

# a kept build is taken as it stands with TOP_UNIT_POWER_INPUTS empty, since handoff-inputs would copy
# the current sign-off views over its own and remake its activity
TOP_UNIT_POWER_INPUTS ?= top-unit-power-inputs

# $(1) run folder, $(2) session report
define own_b_top_unit_power
	@rm -rf $(1) && mkdir -p $(1)
	env LIBERTY_FILES="$(call own_b_libs,TT)" TOP=merlot_aoi TILE=thin_tile \
	  TILE_NETLIST=$(TILE_VIEW)/layout/final.v TOP_NETLIST=$(TOP_VIEW)/layout/final.v \
	  TOP_SPEF=$(TOP_VIEW)/parasitics/TT.spef TILE_SPEF=$(TILE_VIEW)/parasitics/TT.spef \
	  SDC=$(ROOT)/flow/constraints/merlot_aoi_func.sdc SAIF_SCOPE=$(POWER_SCOPE) SAIF=$(POWER_OUT)/workload.saif \
	  OUTPUT_DIR=$(1) sta -no_init -threads 4 -exit $(OWN_B_DIR)/top_unit_power.tcl \
	  > $(1)/top_unit_power.log 2>&1 || { tail -20 $(1)/top_unit_power.log; exit 1; }
	python3 $(OWN_B_DIR)/top_unit_power.py $(1) --session $(2) \
	  --tile-totals $(HANDOFF_SESSIONS)/merlot_aoi_full.power --table $(1)/table.md
endef

.PHONY: top-unit-power-inputs top-unit-power top-unit-power-bad
top-unit-power-inputs: handoff-inputs
	@$(OWN_B_MAKE) $(POWER_OUT)/workload.power

top-unit-power: $(TOP_UNIT_POWER_INPUTS)
	$(call own_b_top_unit_power,$(TOP_UNIT_POWER_OUT),$(POWER_OUT)/workload.power)

# the block's session with every figure 1.05 times, and the record merge's cells under a name of no unit
top-unit-power-bad: top-unit-power
	rm -rf $(OWN_B_BAD)/top_unit_power && mkdir -p $(OWN_B_BAD)/top_unit_power
	python3 $(OWN_B_TESTS)/power_scaled.py $(POWER_OUT)/workload.power $(OWN_B_BAD)/top_unit_power/workload.power 1.05
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/top_unit_power.py $(TOP_UNIT_POWER_OUT) \
	  --session $(OWN_B_BAD)/top_unit_power/workload.power \
	  --tile-totals $(HANDOFF_SESSIONS)/merlot_aoi_full.power,top_unit_power)
	python3 $(OWN_B_TESTS)/unit_cells_renamed.py $(TOP_UNIT_POWER_OUT) $(OWN_B_BAD)/top_unit_power/run \
	  u_record_merge. u_merge.
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/top_unit_power.py $(OWN_B_BAD)/top_unit_power/run \
	  --session $(POWER_OUT)/workload.power --tile-totals $(HANDOFF_SESSIONS)/merlot_aoi_full.power,top_unit_power)

# peak with all eight tiles: sign-off counts each tile at tile 0's power, and the block's run gives the rest
handoff-ir: handoff-inputs
	@rm -rf $(HANDOFF_DIR)/ir
	@python3 $(OWN_B_DIR)/ir_handoff.py --tile $(OWN_B_SIGNOFF)/thin_tile --top $(OWN_B_SIGNOFF)/merlot_aoi \
	  --sources $(ROOT)/signoff/merlot_aoi_bumps.toml --block-power $(HANDOFF_SESSIONS)/merlot_aoi_full.power \
	  --reference '$(HANDOFF_TILE)' --scale $(HANDOFF_IR_SCALE) --out $(HANDOFF_DIR)/ir

# every VDD point of the tile 16 mV lower, a power report without its clock row, and a full-load report
# whose activity is not the bench's steady window (the idle run's)
.PHONY: handoff-ir-bad handoff-power-bad
handoff-ir-bad: handoff-inputs
	rm -rf $(OWN_B_BAD)/handoff_ir && mkdir -p $(OWN_B_BAD)/handoff_ir
	python3 $(OWN_B_TESTS)/ir_deeper_drop.py $(OWN_B_SIGNOFF)/thin_tile/ir $(OWN_B_SIGNOFF)/merlot_aoi/ir $(OWN_B_BAD)/handoff_ir/voltages 16
	for level in thin_tile merlot_aoi; do run=$(OWN_B_BAD)/handoff_ir/$$level; mkdir -p $$run/layout && \
	  ln -s $(OWN_B_SIGNOFF)/$$level/report.json $$run/report.json && \
	  ln -s $(OWN_B_SIGNOFF)/$$level/layout/final.def $$run/layout/final.def && \
	  mv $(OWN_B_BAD)/handoff_ir/voltages/$$level $$run/ir || exit 1; done
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/ir_handoff.py --tile $(OWN_B_BAD)/handoff_ir/thin_tile \
	  --top $(OWN_B_BAD)/handoff_ir/merlot_aoi --sources $(ROOT)/signoff/merlot_aoi_bumps.toml \
	  --block-power $(HANDOFF_SESSIONS)/merlot_aoi_full.power --reference '$(HANDOFF_TILE)' \
	  --scale $(HANDOFF_IR_SCALE) --out $(OWN_B_BAD)/handoff_ir/maps,ir_handoff)
	# an open top run whose own ir check failed gives no maps
	mkdir -p $(OWN_B_BAD)/handoff_ir/open/merlot_aoi/layout
	python3 $(OWN_B_TESTS)/report_verdict.py $(OWN_B_SIGNOFF)/merlot_aoi/report.json \
	  $(OWN_B_BAD)/handoff_ir/open/merlot_aoi/report.json OPEN ir fail
	ln -s $(OWN_B_SIGNOFF)/merlot_aoi/layout/final.def $(OWN_B_BAD)/handoff_ir/open/merlot_aoi/layout/final.def
	ln -s $(OWN_B_SIGNOFF)/merlot_aoi/ir $(OWN_B_BAD)/handoff_ir/open/merlot_aoi/ir
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/ir_handoff.py --tile $(OWN_B_SIGNOFF)/thin_tile \
	  --top $(OWN_B_BAD)/handoff_ir/open/merlot_aoi --sources $(ROOT)/signoff/merlot_aoi_bumps.toml \
	  --block-power $(HANDOFF_SESSIONS)/merlot_aoi_full.power --reference '$(HANDOFF_TILE)' \
	  --scale $(HANDOFF_IR_SCALE) --out $(OWN_B_BAD)/handoff_ir/open/maps,ir_handoff)

handoff-power-bad: handoff-inputs
	rm -rf $(OWN_B_BAD)/handoff_power && mkdir -p $(OWN_B_BAD)/handoff_power
	grep -v '^Clock ' $(HANDOFF_SESSIONS)/thin_tile_full.power > $(OWN_B_BAD)/handoff_power/thin_tile_full.power
	cp $(HANDOFF_SESSIONS)/thin_tile_full.power.annotation $(OWN_B_BAD)/handoff_power/
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/power_handoff.py --level thin_tile --load full \
	  --report $(OWN_B_BAD)/handoff_power/thin_tile_full.power --saif $(HANDOFF_SAIF.full) \
	  --bench-log $(HANDOFF_LOG.full) --liberty $(firstword $(call own_b_libs,TT)) \
	  --sdc flow/constraints/thin_tile_func.sdc --runs $(OWN_B_SIGNOFF) --period-ns $(POWER_PERIOD_NS) \
	  --scope "the tile alone" --output $(OWN_B_BAD)/handoff_power/thin_tile_full.txt,power_handoff)
	$(call own_b_must_fail,python3 $(OWN_B_DIR)/power_handoff.py --level thin_tile --load full \
	  --report $(HANDOFF_SESSIONS)/thin_tile_full.power --saif $(HANDOFF_SAIF.idle) \
	  --bench-log $(HANDOFF_LOG.full) --liberty $(firstword $(call own_b_libs,TT)) \
	  --sdc flow/constraints/thin_tile_func.sdc --runs $(OWN_B_SIGNOFF) --period-ns $(POWER_PERIOD_NS) \
	  --scope "the tile alone" --output $(OWN_B_BAD)/handoff_power/thin_tile_window.txt,power_handoff)

# worst setup paths into each feeder's beat registers, flat at SS, on the sign-off runs' netlists and parasitics
FEEDER_PATHS_OUT ?= $(OWN_B_BUILD)/feeder_paths.txt
.PHONY: feeder-paths
feeder-paths: own-views-b
	env LIBERTY_FILES="$(call own_b_libs,SS)" TOP=merlot_aoi TILE=thin_tile \
	  TILE_NETLIST=$(TILE_VIEW)/layout/final.v TOP_NETLIST=$(TOP_VIEW)/layout/final.v \
	  TOP_SPEF=$(TOP_VIEW)/parasitics/SS.spef TILE_SPEF=$(TILE_VIEW)/parasitics/SS.spef \
	  SDC=$(ROOT)/flow/constraints/merlot_aoi_func.sdc REPORT=$(FEEDER_PATHS_OUT) \
	  sta -no_init -threads 4 -exit $(ROOT)/flow/scripts/feeder_paths.tcl > $(FEEDER_PATHS_OUT).log 2>&1 \
	  || { tail -20 $(FEEDER_PATHS_OUT).log; exit 1; }
	@head -9 $(FEEDER_PATHS_OUT)

# cells and utilization in the box round the row slot flops, on the top's final layout
.PHONY: slot-region
slot-region:
	python3 $(ROOT)/flow/scripts/slot_region.py --def $(OWN_B_FLOW)/merlot_aoi/final.def \
	  $(addprefix --lef ,$(OWN_B_CELL_LEFS) $(OWN_B_FLOW)/thin_tile/thin_tile.lef)
