ROOT := $(abspath .)
include tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(ROOT)/build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SCRIPTS := $(ROOT)/flow/scripts

VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),$(foreach kind,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*.lib*)))
SLOW_LIBS := $(call corner_libs,SS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# the platform overwrites a design's list, so it goes on the command line
FLOW_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICGx*DC*

RTL_DIR ?= $(ROOT)/rtl
TILE_RTL = $(sort $(wildcard $(RTL_DIR)/lib/*.sv)) $(sort $(wildcard $(RTL_DIR)/tile/*.sv))
TOP_RTL = $(sort $(wildcard $(RTL_DIR)/lib/*.sv)) $(sort $(wildcard $(RTL_DIR)/top/*.sv))

constraints = $(ROOT)/flow/constraints/$(1).sdc

FORCE:
.PHONY: FORCE

# a stamp is rewritten only when the content that it hashes changes
stage_vars = $(shell python3 -c 'import yaml; d = yaml.safe_load(open("$(FLOW_HOME)/scripts/variables.yaml")); \
  print(" ".join(sorted(k for k, v in d.items() if set(v.get("stages", [])) & {"All stages", "$(1)"})))')
COMMON_VARS := DESIGN_NAME SDC_FILE CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS DONT_USE_CELLS SC_LEF PLACE_SITE

define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's| .*/| |'; $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

# $(1) level, $(2) rtl, $(3) sdc, $(4) views of hardened blocks
define level
$(1)_DIR := $(BUILD)/$(1)
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(1)/base
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) FLOW_BUILD=$(BUILD) FLOW_ROOT=$(ROOT) FLOW_SDC=$(3) \
  DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" $(PNR_ARGS)
$(1)_SDCS := $(wildcard $(ROOT)/flow/constraints/$(1)*.sdc) $(ROOT)/flow/constraints/port_reference.tcl
$(1)_SCRIPTS = $(SCRIPTS)/$(1)_floorplan.tcl $(SCRIPTS)/pins.tcl $(SCRIPTS)/$(1)_pdn.tcl $(SCRIPTS)/tap.tcl $(SCRIPTS)/scan_swap.tcl \
  $(wildcard $(SCRIPTS)/$(1)_post_pdn.tcl $(SCRIPTS)/$(1)_post_floorplan.tcl)

$(BUILD)/$(1)/synth/inputs.stamp: $(4) FORCE
	$$(call stamp,$(2) $$($(1)_SDCS) $(4) $(ROOT)/tools/synth.tcl $(ROOT)/tools/flow.mk,echo $(notdir $(SLOW_LIBS)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.stamp
	rm -rf $(BUILD)/$(1)/synth/stages
	cd $(BUILD)/$(1)/synth && $$(call SYNTH_RUN,$(1),$(2),$(3),$(filter %_slow.lib,$(4)),$$@) > synth.log 2>&1 || (tail -30 synth.log; false)
	@head -20 $(BUILD)/$(1)/synth/synth_results.txt

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call stamp,$(BUILD)/$(1)/synth/$(1).v $$($(1)_SDCS) $(4) $$($(1)_SCRIPTS),$$($(1)_ORFS) -s $$(addprefix print-,$(COMMON_VARS) $$(call stage_vars,floorplan)))

$$($(1)_RESULTS)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD)/$(1)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $(3)" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan

$(BUILD)/$(1)/place.stamp: $$($(1)_RESULTS)/2_floorplan.odb FORCE
	$$(call stamp,$$($(1)_RESULTS)/2_floorplan.odb $$($(1)_SDCS) $(SCRIPTS)/first_placement.tcl $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/root_clock_gate.tcl $(SCRIPTS)/pre_resize.tcl $(SCRIPTS)/spares.tcl $(wildcard $(SCRIPTS)/$(1)_first_placement.tcl $(SCRIPTS)/$(1)_reset_tree.tcl $(SCRIPTS)/$(1)_post_place.tcl),$$($(1)_ORFS) -s $$(addprefix print-,$(COMMON_VARS) $$(call stage_vars,place)))

$$($(1)_RESULTS)/3_3_place_gp.odb: $(BUILD)/$(1)/place.stamp
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(BUILD)/$(1)/$(1).placed.def: $$($(1)_RESULTS)/3_place.odb $(SCRIPTS)/report.tcl $(SCRIPTS)/picture.tcl
	$$($(1)_ORFS) run RUN_SCRIPT=$(SCRIPTS)/report.tcl RUN_LOG_NAME_STEM=report_place \
	  STAGE=3_place REPORT_FILE=$(BUILD)/$(1)/place_report.txt FUNC_SDC=$(ROOT)/flow/constraints/$(1)_func.sdc > /dev/null
	cp $$($(1)_RESULTS)/3_place.def $$@
	QT_QPA_PLATFORM=offscreen $$($(1)_ORFS) run RUN_SCRIPT=$(SCRIPTS)/picture.tcl RUN_LOG_NAME_STEM=picture_place \
	  OPENROAD_EXE=$(PICTURE_EXE) STAGE=3_place PICTURE=$(BUILD)/$(1)/picture.png > /dev/null
	convert $(BUILD)/$(1)/picture.png -colors 32 PNG8:$(BUILD)/$(1)/$(1).placed.png
	@head -13 $(BUILD)/$(1)/place_report.txt

$(BUILD)/$(1)/cts.stamp: $$($(1)_RESULTS)/3_place.odb $(BUILD)/$(1)/$(1).placed.def FORCE
	$$(call stamp,$$($(1)_RESULTS)/3_place.odb $$($(1)_SDCS) $(SCRIPTS)/pre_cts.tcl $(SCRIPTS)/post_cts.tcl $(SCRIPTS)/scan_stitch.tcl $(wildcard $(SCRIPTS)/$(1)_pre_cts.tcl $(SCRIPTS)/$(1)_post_cts.tcl),$$($(1)_ORFS) -s $$(addprefix print-,$(COMMON_VARS) $$(call stage_vars,cts)))

$$($(1)_RESULTS)/4_cts.odb: $(BUILD)/$(1)/cts.stamp
	$$($(1)_ORFS) do-cts

$(BUILD)/$(1)/route.stamp: $$($(1)_RESULTS)/4_cts.odb FORCE
	$$(call stamp,$$($(1)_RESULTS)/4_cts.odb $$($(1)_SDCS) $(wildcard $(SCRIPTS)/$(1)_pre_global_route.tcl),$$($(1)_ORFS) -s $$(addprefix print-,$(COMMON_VARS) $$(call stage_vars,grt) $$(call stage_vars,route)))

$$($(1)_RESULTS)/5_route.odb: $(BUILD)/$(1)/route.stamp
	$$($(1)_ORFS) do-route

# timing repair on extracted parasitics and incremental routing, on the routed database
$(BUILD)/$(1)/eco.stamp: $$($(1)_RESULTS)/5_route.odb FORCE
	$$(call stamp,$$($(1)_RESULTS)/5_route.odb $$($(1)_SDCS) $(SCRIPTS)/eco.tcl,$$($(1)_ORFS) $(ECO_ARGS) -s $$(addprefix print-,$(COMMON_VARS) ECO_REPAIR_ARGS ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN ECO_SETUP_FUNC $$(call stage_vars,grt) $$(call stage_vars,route)))

$$($(1)_RESULTS)/5_4_eco.odb: $(BUILD)/$(1)/eco.stamp
	$$($(1)_ORFS) $(ECO_ARGS) run RUN_SCRIPT=$(SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SUMMARY=$(BUILD)/$(1)/eco_summary.txt ECO_CELLS=$(BUILD)/$(1)/eco_cells.txt > /dev/null

# setup and hold before and after, in each mode, one corner a session
$(BUILD)/$(1)/eco_report.txt: $$($(1)_RESULTS)/5_4_eco.odb $(SCRIPTS)/mode_timing.tcl
	rm -f $$@.table
	for mode in func shift; do for corner in slow fast; do for stage in 5_route 5_4_eco; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(SCRIPTS)/mode_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_$$$${mode}_$$$${corner}_$$$$stage \
	    CORNERS=$$$$corner STAGE=$$$$stage MODE_SDC=$(ROOT)/flow/constraints/$(1)_$$$$mode.sdc \
	    TIMING_TABLE=$$@.table TIMING_ROW="$$$$mode $$$$corner $$$$stage" > /dev/null || exit 1; done; done; done
	{ cat $(BUILD)/$(1)/eco_summary.txt; echo; echo "each mode, one corner a session, ps (5_route before, 5_4_eco after)"; \
	  printf "%-24s %9s %9s %9s %9s\n" "mode corner stage" "setup" "tns" "hold" "tns"; cat $$@.table; } > $$@
	@cat $$@

$(BUILD)/$(1)/final.stamp: $$($(1)_RESULTS)/5_4_eco.odb $(BUILD)/$(1)/eco_report.txt FORCE
	$$(call stamp,$$($(1)_RESULTS)/5_4_eco.odb $$($(1)_SDCS) $(SCRIPTS)/pre_final_report.tcl,$$($(1)_ORFS) -s $$(addprefix print-,$(COMMON_VARS) $$(call stage_vars,final)))

# the finish starts from the ECO's database, in place of the stock fill step, which only copies 5_route.odb without USE_FILL
$$($(1)_RESULTS)/6_final.gds: $(BUILD)/$(1)/final.stamp
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/6_1_fill.odb
	cp $$($(1)_RESULTS)/5_4_eco.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	$$($(1)_ORFS) do-6_final.sdc do-6_report do-gds

# final.source records the database that the DEF and GDS were written from
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.source &: $$($(1)_RESULTS)/6_final.gds $(SCRIPTS)/report.tcl $(SCRIPTS)/picture.tcl
	$$($(1)_ORFS) run RUN_SCRIPT=$(SCRIPTS)/report.tcl RUN_LOG_NAME_STEM=report_final \
	  STAGE=6_final REPORT_FILE=$(BUILD)/$(1)/final_report.txt FUNC_SDC=$(ROOT)/flow/constraints/$(1)_func.sdc > /dev/null
	cp $$($(1)_RESULTS)/6_final.def $(BUILD)/$(1)/final.def
	cp $$($(1)_RESULTS)/6_final.gds $(BUILD)/$(1)/final.gds
	sha256sum $$($(1)_RESULTS)/6_final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds | sed 's| .*/| |' > $(BUILD)/$(1)/final.source
	QT_QPA_PLATFORM=offscreen $$($(1)_ORFS) run RUN_SCRIPT=$(SCRIPTS)/picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  OPENROAD_EXE=$(PICTURE_EXE) STAGE=6_final PICTURE=$(BUILD)/$(1)/picture.png > /dev/null
	convert $(BUILD)/$(1)/picture.png -colors 32 PNG8:$(BUILD)/$(1)/$(1).routed.png
	@head -13 $(BUILD)/$(1)/final_report.txt

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-gds
$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/$(1).placed.def
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-eco: $(BUILD)/$(1)/eco_report.txt
$(1)-gds: $(BUILD)/$(1)/final.def

# a trial global route on the clock tree's database, to judge a placement before detailed routing
.PHONY: $(1)-grt
$(1)-grt: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_ORFS) do-5_1_grt
endef

PICTURE_EXE := $(shell command -v openroad)

$(eval $(call level,thin_tile,$(TILE_RTL),$(call constraints,thin_tile),))

# views of a level, one corner a session, from constraints without drivers at the ports, and with the
# parasitics of the level's sign-off run where $(1)_VIEW_PARASITICS names its folder, else with the flow's
# extraction; views.source records the database and parasitics that they were written from
define views
$(1)_VIEWS := $(addprefix $(BUILD)/$(1)/$(1),.lef _slow.lib _typical.lib _fast.lib)
$(1)_VIEW_PARASITICS ?=
$(1)_VIEW_SPEFS = $$(if $$($(1)_VIEW_PARASITICS),$$(addprefix $$($(1)_VIEW_PARASITICS)/,SS.spef TT.spef FF.spef))

$$($(1)_VIEWS) $(BUILD)/$(1)/views.source &: $$($(1)_RESULTS)/$(2).odb $$($(1)_SDCS) $(SCRIPTS)/abstract.tcl $$($(1)_VIEW_SPEFS)
	mkdir -p $(BUILD)/$(1)/view_sdc
	for file in $$($(1)_SDCS); do sed '/set_driving_cell/d' $$$$file > $(BUILD)/$(1)/view_sdc/$$$$(basename $$$$file); done
	for corner in slow:SS typical:TT fast:FF; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$(SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=views_$$$${corner%:*} CORNERS=$$$${corner%:*} \
	    STAGE=$(2) VIEW_SDC=$(BUILD)/$(1)/view_sdc/$(1).sdc VIEW_DIR=$(BUILD)/$(1) \
	    VIEW_SPEF=$$(if $$($(1)_VIEW_PARASITICS),$$($(1)_VIEW_PARASITICS)/$$$${corner#*:}.spef) > /dev/null || exit 1; done
	sha256sum $$($(1)_RESULTS)/$(2).odb $$($(1)_VIEWS) $$($(1)_VIEW_SPEFS) | sed 's| .*/| |' > $(BUILD)/$(1)/views.source
endef

TILE_VIEW_STAGE ?= 6_final
$(eval $(call views,thin_tile,$(TILE_VIEW_STAGE)))
TILE_VIEWS := $(thin_tile_VIEWS)

# the tile through global placement, failing on loose constraints and open supplies
thin_tile-gpl-ci: $(thin_tile_RESULTS)/3_3_place_gp.odb $(SCRIPTS)/checks.tcl
	$(thin_tile_ORFS) run RUN_SCRIPT=$(SCRIPTS)/checks.tcl RUN_LOG_NAME_STEM=checks STAGE=3_3_place_gp > /dev/null
	@if grep -E -H '$(PNR_LOG_FAULTS)' $(BUILD)/thin_tile/logs/asap7/thin_tile/base/[123]_*.log \
	  $(BUILD)/thin_tile/logs/asap7/thin_tile/base/checks.log; then echo "gpl-ci: failed"; exit 1; fi
	@echo "gpl-ci: constraints, endpoints and supplies are clean"

# the tile's last netlist against the rtl, with scan shifting off
TILE_EQ_STAGE ?= 6_final
thin_tile-equiv: $(thin_tile_RESULTS)/$(TILE_EQ_STAGE).odb $(SCRIPTS)/eq_netlist.tcl
	$(thin_tile_ORFS) run RUN_SCRIPT=$(SCRIPTS)/eq_netlist.tcl RUN_LOG_NAME_STEM=eq_netlist STAGE=$(TILE_EQ_STAGE) \
	  NETLIST=$(BUILD)/thin_tile/eq_netlist.v > /dev/null
	$(call EQUIV_RUN,thin_tile,$(TILE_RTL),$(BUILD)/thin_tile/eq_netlist.v,$(BUILD)/thin_tile/synth/stages,$(realpath $(BUILD))/thin_tile/equiv)

# the top's views serve the hand-off alone, after its sign-off run
SIGNOFF_OUT ?= $(ROOT)/build/signoff
merlot_aoi_VIEW_PARASITICS ?= $(SIGNOFF_OUT)/merlot_aoi/parasitics

$(eval $(call level,merlot_aoi,$(TOP_RTL),$(call constraints,merlot_aoi),$(TILE_VIEWS)))
$(eval $(call views,merlot_aoi,6_final))

# release 1.7.1: the patched sources and their synthesis, and the metal-only ECO on the routed top
.PHONY: tile-synth tile-floorplan tile-place tile-views tile-gpl-ci tile-equiv top-synth top-floorplan top-place
.PHONY: thin_tile-gpl-ci thin_tile-equiv tile-cts tile-route tile-eco tile-gds
tile-synth: thin_tile-synth
tile-floorplan: thin_tile-floorplan
tile-place: thin_tile-place
tile-views: $(TILE_VIEWS)
tile-gpl-ci: thin_tile-gpl-ci
tile-equiv: thin_tile-equiv
tile-cts: thin_tile-cts
tile-route: thin_tile-route
tile-eco: thin_tile-eco
tile-gds: thin_tile-gds
top-synth: merlot_aoi-synth
top-floorplan: merlot_aoi-floorplan
top-place: merlot_aoi-place

# the bump array's feed points, from the routed top's M9 straps
BUMPS := $(ROOT)/signoff/merlot_aoi_bumps.toml
BUMP_SCRIPT = python3 $(SCRIPTS)/bumps.py $(BUILD)/merlot_aoi/final.def

.PHONY: top-bumps check-bumps
top-bumps: $(BUILD)/merlot_aoi/final.def
	$(BUMP_SCRIPT) > $(BUMPS)

check-bumps: $(BUILD)/merlot_aoi/final.def
	$(BUMP_SCRIPT) > $(BUILD)/merlot_aoi/bumps.toml
	@cmp -s $(BUILD)/merlot_aoi/bumps.toml $(BUMPS) || { echo "$(BUMPS) does not match the grid: run make top-bumps"; exit 1; }

# sign-off of both levels, the tile first, since the top's run reads the tile's; the tile's views for the
# top are written with the parasitics of its sign-off run
signoff_run = signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(THREADS) $(SIGNOFF_ARGS)
HIERARCHY_SKEW_PS ?= 100

.PHONY: signoff clock-skew own-checks-present frame-order row-rate
signoff:
	$(MAKE) tile-gds
	status=0; \
	$(call signoff_run,thin_tile) || status=1; \
	$(MAKE) tile-views thin_tile_VIEW_PARASITICS=$(SIGNOFF_OUT)/thin_tile/parasitics || exit 1; \
	$(MAKE) merlot_aoi-gds check-bumps || exit 1; \
	$(call signoff_run,merlot_aoi) || status=1; \
	$(MAKE) clock-skew || status=1; \
	$(MAKE) frame-order || status=1; \
	$(MAKE) row-rate || status=1; \
	$(MAKE) reset-arrival || status=1; \
	$(MAKE) own-checks-present own-checks || status=1; \
	exit $$status

# the end-of-frame record is written before the next frame's first row reloads the frame copy: a checker
# bound to each tile's queue in the rtl benches, and two copies with too few flush rows that must fail
frame-order:
	FRAME_ORDER_BUILD=$(ROOT)/build/frame_order bash $(ROOT)/tests/frame_order.sh

# rows 16 to 47 of every frame enter 20 cycles apart on the bench lines with +row_rate: a checker bound
# into their rtl runs, and release 1.8's merge, which must fail it
row-rate:
	ROW_RATE_BUILD=$(ROOT)/build/row_rate bash $(ROOT)/tests/row_rate.sh

# clock arrival at every register of both levels, flat, on the sign-off runs' netlists and parasitics
FLAT_CLOCK_DIR ?= $(BUILD)/flat

$(FLAT_CLOCK_DIR)/clock_%.txt: FORCE
	mkdir -p $(FLAT_CLOCK_DIR)
	cd $(ROOT) && env FLAT_LIBS="$(call corner_libs,$*)" TOP=merlot_aoi TILE=thin_tile \
	  TOP_NETLIST=$(SIGNOFF_OUT)/merlot_aoi/layout/final.v TILE_NETLIST=$(SIGNOFF_OUT)/thin_tile/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_OUT)/merlot_aoi/parasitics/$*.spef TILE_SPEF=$(SIGNOFF_OUT)/thin_tile/parasitics/$*.spef \
	  FLAT_SDC=flow/constraints/merlot_aoi_func.sdc CORNER_NAME=$* REPORT=$@ \
	  $(PNR_SCRIPT) $(SCRIPTS)/flat_clock.tcl > $(FLAT_CLOCK_DIR)/clock_$*.log 2>&1 || { tail -20 $(FLAT_CLOCK_DIR)/clock_$*.log; exit 1; }

clock-skew: $(FLAT_CLOCK_DIR)/clock_SS.txt $(FLAT_CLOCK_DIR)/clock_FF.txt
	@cat $^
	@awk '$$1 == "all" { found++; if ($$7 > $(HIERARCHY_SKEW_PS)) { print FILENAME ": skew " $$7 " ps over $(HIERARCHY_SKEW_PS)"; bad = 1 } } \
	  END { if (found != 2) { print "clock-skew: a report lacks its summary"; bad = 1 } exit bad }' $^

# the top's clock tree from the port, buffer by buffer, with the arrival at each gate, register and tile
# pin, flat on the sign-off runs' netlists and parasitics; CLOCK_TRACE_SIGNOFF names another run's folder
CLOCK_TRACE_SIGNOFF ?= $(SIGNOFF_OUT)
CLOCK_TRACE_DIR ?= $(BUILD)/clock_trace

$(CLOCK_TRACE_DIR)/trace_%.txt: FORCE
	mkdir -p $(CLOCK_TRACE_DIR)
	cd $(ROOT) && env FLAT_LIBS="$(call corner_libs,$*)" TOP=merlot_aoi TILE=thin_tile \
	  TOP_NETLIST=$(CLOCK_TRACE_SIGNOFF)/merlot_aoi/layout/final.v TILE_NETLIST=$(CLOCK_TRACE_SIGNOFF)/thin_tile/layout/final.v \
	  TOP_SPEF=$(CLOCK_TRACE_SIGNOFF)/merlot_aoi/parasitics/$*.spef TILE_SPEF=$(CLOCK_TRACE_SIGNOFF)/thin_tile/parasitics/$*.spef \
	  FLAT_SDC=flow/constraints/merlot_aoi_func.sdc CORNER_NAME=$* REPORT=$@ \
	  $(PNR_SCRIPT) $(SCRIPTS)/clock_trace.tcl > $(CLOCK_TRACE_DIR)/trace_$*.log 2>&1 || { tail -20 $(CLOCK_TRACE_DIR)/trace_$*.log; exit 1; }

.PHONY: clock-trace
clock-trace: $(CLOCK_TRACE_DIR)/trace_SS.txt $(CLOCK_TRACE_DIR)/trace_FF.txt
	python3 $(SCRIPTS)/clock_trace.py $^

# worst setup and hold slack through the tiles' pins by group, flat, in both modes at SS and FF
BOUNDARY_SIGNOFF ?= $(SIGNOFF_OUT)
BOUNDARY_DIR ?= $(BUILD)/boundary
.PHONY: boundary-paths
boundary-paths:
	mkdir -p $(BOUNDARY_DIR)
	cd $(ROOT) && for session in func:SS func:FF shift:SS shift:FF; do mode=$${session%:*}; corner=$${session#*:}; \
	  case $$corner in SS) libraries="$(call corner_libs,SS)";; FF) libraries="$(call corner_libs,FF)";; esac; \
	  env LIBERTY_FILES="$$libraries" MODE=$$mode CORNER_NAME=$$corner TOP=merlot_aoi TILE=thin_tile \
	    TOP_NETLIST=$(BOUNDARY_SIGNOFF)/merlot_aoi/layout/final.v TILE_NETLIST=$(BOUNDARY_SIGNOFF)/thin_tile/layout/final.v \
	    TOP_SPEF=$(BOUNDARY_SIGNOFF)/merlot_aoi/parasitics/$$corner.spef TILE_SPEF=$(BOUNDARY_SIGNOFF)/thin_tile/parasitics/$$corner.spef \
	    SDC=flow/constraints/merlot_aoi_$$mode.sdc REPORT=$(BOUNDARY_DIR)/$${mode}_$$corner.txt \
	    sta -no_init -exit $(SCRIPTS)/boundary_paths.tcl > $(BOUNDARY_DIR)/$${mode}_$$corner.log 2>&1 & \
	  sessions="$$sessions $$!"; done; status=0; for session in $$sessions; do wait $$session || status=1; done; \
	  test $$status = 0 || { tail -5 $(BOUNDARY_DIR)/*.log; exit 1; }
	@cat $(BOUNDARY_DIR)/func_SS.txt $(BOUNDARY_DIR)/func_FF.txt $(BOUNDARY_DIR)/shift_SS.txt $(BOUNDARY_DIR)/shift_FF.txt

# the domain reset at each record band, and rec_ready through its reset gate, flat at SS in the
# functional mode, on a sign-off run's netlists and parasitics; the gate is in the netlist, so no
# delay is added for it
RESET_ARRIVAL_SIGNOFF ?= $(SIGNOFF_OUT)
RESET_ARRIVAL_REPORT ?= $(BUILD)/reset_arrival.txt
.PHONY: reset-arrival reset-arrival-bad
reset-arrival:
	cd $(ROOT) && env LIBERTY_FILES="$(call corner_libs,SS)" CORNER_NAME=SS TOP=merlot_aoi TILE=thin_tile \
	  TOP_NETLIST=$(RESET_ARRIVAL_SIGNOFF)/merlot_aoi/layout/final.v TILE_NETLIST=$(RESET_ARRIVAL_SIGNOFF)/thin_tile/layout/final.v \
	  TOP_SPEF=$(RESET_ARRIVAL_SIGNOFF)/merlot_aoi/parasitics/SS.spef TILE_SPEF=$(RESET_ARRIVAL_SIGNOFF)/thin_tile/parasitics/SS.spef \
	  SDC=flow/constraints/merlot_aoi_func.sdc RESET_FLOP='u_reset_sync.domain_rst_n$$_DFF_P_' AND_DELAY_PS=0 \
	  NEAR_BUDGET_PS=200 GOAL_PS=30.7 REPORT=$(RESET_ARRIVAL_REPORT) \
	  sta -no_init -exit $(SCRIPTS)/reset_arrival.tcl > $(RESET_ARRIVAL_REPORT).log 2>&1; status=$$?; \
	  cat $(RESET_ARRIVAL_REPORT) 2>/dev/null || tail -20 $(RESET_ARRIVAL_REPORT).log; exit $$status

# release 1.6's layout, whose reset tree reaches the bands after the ready term, must fail
reset-arrival-bad:
	! $(MAKE) --no-print-directory reset-arrival RESET_ARRIVAL_SIGNOFF=$(RESET_ARRIVAL_BAD) RESET_ARRIVAL_REPORT=$(BUILD)/reset_arrival_bad.txt
	grep -q '^FAIL reset_arrival: tiles' $(BUILD)/reset_arrival_bad.txt
	@echo "release 1.6's reset tree failed the reset arrival, as it must"

# the top's final layout with all tiles in one colour and each unit of the spine in its own
UNIT_PICTURE ?= $(BUILD)/merlot_aoi/units.png
# the top's hold buffers by launch and capture group, with their power in sign-off's run
HOLD_CLASSES_SIGNOFF ?= $(SIGNOFF_OUT)
.PHONY: hold-classes
hold-classes:
	python3 $(SCRIPTS)/hold_classes.py $(HOLD_CLASSES_SIGNOFF)/merlot_aoi/layout/final.v \
	  $(HOLD_CLASSES_SIGNOFF)/merlot_aoi/power/instances.tsv

.PHONY: unit-picture
unit-picture:
	python3 $(SCRIPTS)/unit_picture.py --def $(BUILD)/merlot_aoi/final.def --marked 'spare cells' --width 800 \
	  $(addprefix --lef ,$(CELL_LEFS) $(BUILD)/thin_tile/thin_tile.lef) \
	  --unit 'g_strip?[0-7]?.u_tile' tiles --unit 'spare_*' 'spare cells' --unit 'reset_*' 'reset trunk and band buffers' \
	  --unit 'u_row_assembler.*' 'row slots' \
	  --unit 'g_strip?[0-7]?.u_feeder.*' 'feeders and trees' --unit 'u_record_merge.g_column*' 'record groups' \
	  --unit 'u_record_merge.*' 'merge east end' --unit 'u_ingest.*' ingest --unit 'u_cfg_regs.*' configuration --out $(UNIT_PICTURE)

# horizontal wires across the top's spine per gcell column by net class, and the congestion map, on the
# top's global route
CROSSINGS_DIR ?= $(BUILD)/merlot_aoi/crossings
.PHONY: top-crossings
top-crossings: $(merlot_aoi_RESULTS)/5_1_grt.odb
	mkdir -p $(CROSSINGS_DIR)
	NET_DUMP_DB=$< NET_DUMP_OUT=$(CROSSINGS_DIR)/grt.nets $(PNR_SCRIPT) $(SCRIPTS)/net_dump.tcl > $(CROSSINGS_DIR)/dump.log 2>&1 \
	  || { tail -20 $(CROSSINGS_DIR)/dump.log; exit 1; }
	python3 $(SCRIPTS)/spine_crossings.py --nets $(CROSSINGS_DIR)/grt.nets --guide $(merlot_aoi_RESULTS)/route.guide \
	  --def $(merlot_aoi_RESULTS)/3_place.def --tile-lef $(BUILD)/thin_tile/thin_tile.lef --step 10 --out $(CROSSINGS_DIR)/crossings.txt
	python3 $(SCRIPTS)/congestion_map.py --guide $(merlot_aoi_RESULTS)/route.guide \
	  $(if $(wildcard $(CROSSINGS_REPORT)),--report $(CROSSINGS_REPORT),--grt-log $(BUILD)/merlot_aoi/logs/asap7/merlot_aoi/base/5_1_grt.log) \
	  --def $(merlot_aoi_RESULTS)/3_place.def \
	  --tile-lef $(BUILD)/thin_tile/thin_tile.lef --label 35 124 "row slots and group selections" \
	  --title "$(CROSSINGS_TITLE)" --out $(CROSSINGS_DIR)/congestion.png
CROSSINGS_TITLE ?= first global route of the top
CROSSINGS_REPORT = $(BUILD)/merlot_aoi/reports/asap7/merlot_aoi/base/congestion.rpt

# the other checks of the project, from their own include
OWN_CHECKS := $(wildcard $(ROOT)/flow/checks/own/own.mk)
ifneq ($(OWN_CHECKS),)
include $(OWN_CHECKS)
endif

own-checks-present:
	@test -n "$(OWN_CHECKS)" || { echo "flow/checks/own/own.mk is missing, so the own checks can't run"; exit 1; }

# hand-off views of both levels from the last whole sign-off runs; a view is copied only when a run
# read it, or, for one that no run reads, when it was made from the layout or commit that a run read
HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_SCRIPTS := $(ROOT)/flow/handoff
HANDOFF_EXTRAS := handoff-ir:ir handoff-power:power
HANDOFF_FLOW ?= $(BUILD)
HANDOFF_LAYOUTS ?= $(TILE_VIEWS) $(merlot_aoi_VIEWS) $(BUILD)/thin_tile/views.source $(BUILD)/merlot_aoi/views.source \
  $(BUILD)/thin_tile/final.def $(BUILD)/merlot_aoi/final.def

.PHONY: handoff
handoff: $(HANDOFF_LAYOUTS)
	rm -rf $(HANDOFF_DIR)
	status=0; \
	python3 $(HANDOFF_SCRIPTS)/collect.py --root $(ROOT) --flow $(HANDOFF_FLOW) --signoff $(SIGNOFF_OUT) --out $(HANDOFF_DIR) || status=1; \
	for extra in $(HANDOFF_EXTRAS); do \
	  target=$${extra%:*}; folder=$${extra#*:}; \
	  if ! $(MAKE) --no-print-directory -n $$target > /dev/null 2>&1; then \
	    echo "FAIL handoff: make $$target can't be made here (its rule belongs in flow/checks/own/own_b.mk), so $(HANDOFF_DIR)/$$folder is missing"; \
	    status=1; continue; fi; \
	  $(MAKE) --no-print-directory $$target HANDOFF_DIR=$(HANDOFF_DIR) \
	    && python3 $(HANDOFF_SCRIPTS)/collect.py --out $(HANDOFF_DIR) --made-by $$target $$folder || status=1; \
	done; \
	exit $$status

# each level, mode, and corner SS and FF in a bare timer with the hand-off views and sdc alone, against the sign-off's
# slack
HANDOFF_RUNS ?= $(SIGNOFF_OUT)
HANDOFF_CHECK_DIR ?= $(ROOT)/build/handoff_check
HANDOFF_SDC_CHECK = python3 $(HANDOFF_SCRIPTS)/sdc_check.py --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_RUNS) \
  --session $(HANDOFF_SCRIPTS)/sdc_session.tcl --liberty SS "$(call corner_libs,SS)" --liberty FF "$(call corner_libs,FF)" \
  --threads $(THREADS)

.PHONY: handoff-sdc-check handoff-sdc-check-bad
handoff-sdc-check:
	$(HANDOFF_SDC_CHECK) --sdc $(HANDOFF_DIR)/sdc --work $(HANDOFF_CHECK_DIR)/good

# the tile's far budget 5 ps larger in a copy of its func sdc must fail
handoff-sdc-check-bad:
	rm -rf $(HANDOFF_CHECK_DIR)/bad && mkdir -p $(HANDOFF_CHECK_DIR)/bad
	cp -r $(HANDOFF_DIR)/sdc $(HANDOFF_CHECK_DIR)/bad/sdc
	sed -i 's/^set far_budget 450$$/set far_budget 455/' $(HANDOFF_CHECK_DIR)/bad/sdc/thin_tile_func.sdc
	! cmp -s $(HANDOFF_DIR)/sdc/thin_tile_func.sdc $(HANDOFF_CHECK_DIR)/bad/sdc/thin_tile_func.sdc
	$(HANDOFF_SDC_CHECK) --sdc $(HANDOFF_CHECK_DIR)/bad/sdc --work $(HANDOFF_CHECK_DIR)/bad > $(HANDOFF_CHECK_DIR)/bad.log; \
	  status=$$?; cat $(HANDOFF_CHECK_DIR)/bad.log; test $$status -eq 1
	grep -q '^FAIL handoff_sdc: thin_tile func' $(HANDOFF_CHECK_DIR)/bad.log
	@echo "the copy with the changed budget failed the hand-off sdc check, as it must"

# floorplan checks of both levels
include $(ROOT)/flow/checks/checks.mk
include $(ROOT)/flow/checks/compare.mk
include flow/checks/own/own_b.mk
include tests/ci.mk

# every own check of the project
.PHONY: own-checks
own-checks:
	@status=0; for part in own-checks-a own-checks-b; do $(MAKE) --no-print-directory $$part || status=1; done; \
	  exit $$status
