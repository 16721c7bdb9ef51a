ECO_TILE := $(ECO_BUILD)/thin_tile
ECO_TILE_RESULTS := $(ECO_TILE)/results/asap7/thin_tile/base
ECO_TOP := $(ECO_BUILD)/merlot_aoi
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/merlot_aoi/base
ECO_SCRIPTS := $(ROOT)/eco

# $(1) level: the stock flow in the ECO's own work home, with the ECO tile's views at the top
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(ECO_BUILD)/$(1) FLOW_BUILD=$(ECO_BUILD) FLOW_ROOT=$(ROOT) FLOW_SDC=$(call constraints,$(1)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" $(PNR_ARGS)
ECO_TILE_ORFS = $(call eco_orfs,thin_tile)
ECO_TOP_ORFS = $(call eco_orfs,merlot_aoi)

# release 1.0's routed tile, the start of the ECO
$(ECO_TILE)/start.stamp: FORCE
	$(call stamp,$(addprefix $(thin_tile_RESULTS)/6_final,.odb .sdc .spef),true)

$(ECO_TILE_RESULTS)/5_0_start.odb: $(ECO_TILE)/start.stamp
	mkdir -p $(ECO_TILE_RESULTS)
	for ext in odb sdc spef; do cp $(thin_tile_RESULTS)/6_final.$$ext $(ECO_TILE_RESULTS)/5_0_start.$$ext || exit 1; done

# the functional patch, written as the routed database that the repair stage reads
$(ECO_TILE)/patch.stamp: $(ECO_TILE_RESULTS)/5_0_start.odb FORCE
	$(call stamp,$(ECO_TILE_RESULTS)/5_0_start.odb $(thin_tile_SDCS) $(ECO_SCRIPTS)/end_of_frame.tcl,$(ECO_TILE_ORFS) -s $(addprefix print-,$(COMMON_VARS) $(call stage_vars,grt) $(call stage_vars,route)))

$(ECO_TILE_RESULTS)/5_route.odb: $(ECO_TILE)/patch.stamp
	$(ECO_TILE_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/end_of_frame.tcl RUN_LOG_NAME_STEM=5_0_patch \
	  PATCH_SUMMARY=$(ECO_TILE)/patch_summary.txt PATCH_LIST=$(ECO_TILE)/patch_cells.txt > /dev/null
	@cat $(ECO_TILE)/patch_summary.txt

# the release's repair stage on the patched database
$(ECO_TILE)/eco.stamp: $(ECO_TILE_RESULTS)/5_route.odb FORCE
	$(call stamp,$(ECO_TILE_RESULTS)/5_route.odb $(thin_tile_SDCS) $(SCRIPTS)/eco.tcl,$(ECO_TILE_ORFS) $(ECO_ARGS) -s $(addprefix print-,$(COMMON_VARS) ECO_REPAIR_ARGS ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN $(call stage_vars,grt) $(call stage_vars,route)))

$(ECO_TILE_RESULTS)/5_4_eco.odb: $(ECO_TILE)/eco.stamp
	$(ECO_TILE_ORFS) $(ECO_ARGS) run RUN_SCRIPT=$(SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SUMMARY=$(ECO_TILE)/eco_summary.txt ECO_CELLS=$(ECO_TILE)/eco_cells.txt > /dev/null
	@cat $(ECO_TILE)/eco_summary.txt

# setup and hold of release 1.0, after the patch and after the repair, in each mode, one corner a session
ECO_TIMING_STAGES := 5_0_start 5_route 5_4_eco
$(ECO_TILE)/eco_report.txt: $(ECO_TILE_RESULTS)/5_4_eco.odb $(SCRIPTS)/mode_timing.tcl
	rm -f $@.table
	for mode in func shift; do for corner in slow fast; do for stage in $(ECO_TIMING_STAGES); do \
	  $(ECO_TILE_ORFS) run RUN_SCRIPT=$(SCRIPTS)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$${corner}_$$stage \
	    CORNERS=$$corner STAGE=$$stage MODE_SDC=$(ROOT)/flow/constraints/thin_tile_$$mode.sdc \
	    TIMING_TABLE=$@.table TIMING_ROW="$$mode $$corner $$stage" > /dev/null || exit 1; done; done; done
	{ cat $(ECO_TILE)/patch_summary.txt; echo; cat $(ECO_TILE)/eco_summary.txt; echo; \
	  echo "each mode, one corner a session, ps (5_0_start release 1.0, 5_route patched, 5_4_eco repaired)"; \
	  printf "%-24s %9s %9s %9s %9s\n" "mode corner stage" "setup" "tns" "hold" "tns"; cat $@.table; } > $@
	@cat $@

# the finish, as the release's
$(ECO_TILE)/final.stamp: $(ECO_TILE_RESULTS)/5_4_eco.odb $(ECO_TILE)/eco_report.txt FORCE
	$(call stamp,$(ECO_TILE_RESULTS)/5_4_eco.odb $(thin_tile_SDCS) $(SCRIPTS)/pre_final_report.tcl,$(ECO_TILE_ORFS) -s $(addprefix print-,$(COMMON_VARS) $(call stage_vars,final)))

$(ECO_TILE_RESULTS)/6_final.gds: $(ECO_TILE)/final.stamp
	cp $(ECO_TILE_RESULTS)/5_4_eco.odb $(ECO_TILE_RESULTS)/6_1_fill.odb
	cp $(ECO_TILE_RESULTS)/5_4_eco.sdc $(ECO_TILE_RESULTS)/6_1_fill.sdc
	$(ECO_TILE_ORFS) do-6_final.sdc do-6_report do-gds

# final DEF and GDS of a level, and the database that they were written from
define eco_final
$(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.source &: $(ECO_BUILD)/$(1)/results/asap7/$(1)/base/6_final.gds $(SCRIPTS)/report.tcl
	$$(call eco_orfs,$(1)) run RUN_SCRIPT=$(SCRIPTS)/report.tcl RUN_LOG_NAME_STEM=report_final \
	  STAGE=6_final REPORT_FILE=$(ECO_BUILD)/$(1)/final_report.txt FUNC_SDC=$(ROOT)/flow/constraints/$(1)_func.sdc > /dev/null
	cp $(ECO_BUILD)/$(1)/results/asap7/$(1)/base/6_final.def $(ECO_BUILD)/$(1)/final.def
	cp $(ECO_BUILD)/$(1)/results/asap7/$(1)/base/6_final.gds $(ECO_BUILD)/$(1)/final.gds
	sha256sum $(ECO_BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb $(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.gds \
	  | sed 's| .*/| |' > $(ECO_BUILD)/$(1)/final.source
	@head -13 $(ECO_BUILD)/$(1)/final_report.txt
endef
$(eval $(call eco_final,thin_tile))

# views of a level in the ECO's work home, one corner a session, from constraints without drivers at the ports
# $(1) level
define eco_views
ECO_$(1)_VIEWS := $(addprefix $(ECO_BUILD)/$(1)/$(1),.lef _slow.lib _typical.lib _fast.lib)

$$(ECO_$(1)_VIEWS) $(ECO_BUILD)/$(1)/views.source &: $(ECO_BUILD)/$(1)/final.def $$($(1)_SDCS) $(SCRIPTS)/abstract.tcl
	mkdir -p $(ECO_BUILD)/$(1)/view_sdc
	for file in $$($(1)_SDCS); do sed '/set_driving_cell/d' $$$$file > $(ECO_BUILD)/$(1)/view_sdc/$$$$(basename $$$$file); done
	for corner in slow typical fast; do \
	  $$(call eco_orfs,$(1)) run RUN_SCRIPT=$(SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=views_$$$$corner CORNERS=$$$$corner \
	    STAGE=6_final VIEW_SDC=$(ECO_BUILD)/$(1)/view_sdc/$(1).sdc VIEW_DIR=$(ECO_BUILD)/$(1) > /dev/null || exit 1; done
	sha256sum $(ECO_BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb $$(ECO_$(1)_VIEWS) | sed 's| .*/| |' > $(ECO_BUILD)/$(1)/views.source
endef
$(eval $(call eco_views,thin_tile))

# the top of release 1.0 as it was, finished again with the ECO tile's views and GDS
ECO_TOP_START := $(addprefix $(merlot_aoi_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 5_route.sdc 6_final.odb 6_final.sdc 6_final.spef)
$(ECO_TOP)/final.stamp: $(ECO_thin_tile_VIEWS) $(ECO_TILE)/final.def FORCE
	$(call stamp,$(ECO_TOP_START) $(ECO_thin_tile_VIEWS) $(ECO_TILE)/final.gds $(merlot_aoi_SDCS) $(SCRIPTS)/pre_final_report.tcl,$(ECO_TOP_ORFS) -s $(addprefix print-,$(COMMON_VARS) ADDITIONAL_LIBS ADDITIONAL_GDS $(call stage_vars,final)))

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP)/final.stamp
	mkdir -p $(ECO_TOP_RESULTS)
	for file in 6_1_fill.odb 6_1_fill.sdc 5_route.sdc; do cp $(merlot_aoi_RESULTS)/$$file $(ECO_TOP_RESULTS)/$$file || exit 1; done
	for ext in odb sdc spef; do cp $(merlot_aoi_RESULTS)/6_final.$$ext $(ECO_TOP_RESULTS)/6_0_release.$$ext || exit 1; done
	$(ECO_TOP_ORFS) do-6_final.sdc do-6_report do-gds

$(eval $(call eco_final,merlot_aoi))

# the top's own layout must come out as the release's
$(ECO_TOP)/final.same: $(ECO_TOP)/final.def
	cmp $(BUILD)/merlot_aoi/final.def $(ECO_TOP)/final.def
	cmp $(merlot_aoi_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/6_final.v
	touch $@

# a top DEF with one cell moved must fail that comparison
eco-top-same-bad: $(ECO_TOP)/final.def
	mkdir -p $(ECO_TOP)/bad
	awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1 } { print }' \
	  $(ECO_TOP)/final.def > $(ECO_TOP)/bad/final.def
	! cmp -s $(BUILD)/merlot_aoi/final.def $(ECO_TOP)/bad/final.def
	@echo "the top with a moved cell differs from the release, as it must"
$(eval $(call eco_views,merlot_aoi))

# the top's setup and hold with release 1.0's tile views and with the ECO's, in each mode, one corner a session
$(ECO_TOP)/eco_report.txt: $(ECO_TOP)/final.def $(SCRIPTS)/mode_timing.tcl
	rm -f $@.table
	for mode in func shift; do for corner in slow fast; do \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(SCRIPTS)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$${corner}_release \
	    CORNERS=$$corner STAGE=6_0_release TILE_VIEWS=$(BUILD)/thin_tile MODE_SDC=$(ROOT)/flow/constraints/merlot_aoi_$$mode.sdc \
	    TIMING_TABLE=$@.table TIMING_ROW="$$mode $$corner release" > /dev/null || exit 1; \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(SCRIPTS)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$${corner}_eco \
	    CORNERS=$$corner STAGE=6_final MODE_SDC=$(ROOT)/flow/constraints/merlot_aoi_$$mode.sdc \
	    TIMING_TABLE=$@.table TIMING_ROW="$$mode $$corner eco" > /dev/null || exit 1; done; done
	{ echo "top of release 1.0, with release 1.0's tile views (release) and the ECO's (eco)"; \
	  echo "each mode, one corner a session, ps"; \
	  printf "%-24s %9s %9s %9s %9s\n" "mode corner views" "setup" "tns" "hold" "tns"; cat $@.table; } > $@
	@cat $@

# the tile's netlist after the ECO against the patched rtl, with scan shifting off
$(ECO_TILE)/eq_netlist.v: $(ECO_TILE)/final.def $(SCRIPTS)/eq_netlist.tcl
	$(ECO_TILE_ORFS) run RUN_SCRIPT=$(SCRIPTS)/eq_netlist.tcl RUN_LOG_NAME_STEM=eq_netlist STAGE=6_final NETLIST=$@ > /dev/null

# the patched sources and their synthesis are read as they stand, and not made again here
eco-tile-equiv: $(ECO_TILE)/eq_netlist.v
	$(call EQUIV_RUN,thin_tile,$(ECO_TILE_RTL),$(ECO_TILE)/eq_netlist.v,$(ECO_TILE)/synth/stages,$(realpath $(ECO_BUILD))/thin_tile/equiv)

# how the patch was found: release 1.0's synthesized tile against the patched one, registers paired by name.
# The two must differ, and every point that differs is listed, none undecided (the entries' bits 39:36).
ECO_DERIVE ?= $(ECO_BUILD)/derive
ECO_DERIVE_NETLIST ?= $(ECO_TILE)/synth/thin_tile.v
eco-derive-run:
	mkdir -p $(ECO_DERIVE)_input
	sed -e '1,/;/s/, scan_out);/);/' -e 's/^  output \[3:0\] scan_out;/  wire [3:0] scan_out;/' \
	  $(ECO_DERIVE_NETLIST) > $(ECO_DERIVE)_input/thin_tile.v
	$(call EQUIV_RUN,thin_tile,$(BUILD)/thin_tile/synth/thin_tile.v,$(ECO_DERIVE)_input/thin_tile.v,$(ECO_TILE)/synth/stages,$(realpath $(ECO_BUILD))/$(notdir $(ECO_DERIVE)),points)

eco-derive:
	if $(MAKE) --no-print-directory eco-derive-run > $(ECO_DERIVE).log 2>&1; then \
	  echo "eco-derive: release 1.0's tile and the patched one are equal, so the RTL patch changes nothing"; exit 1; fi
	$(call EQUIV_POINTS_LIST,$(ECO_DERIVE),$(ECO_DERIVE).txt)

# release 1.0's tile in place of the patched one must fail
eco-derive-bad:
	! $(MAKE) --no-print-directory eco-derive ECO_DERIVE=$(ECO_BUILD)/derive_bad ECO_DERIVE_NETLIST=$(BUILD)/thin_tile/synth/thin_tile.v
	@echo "release 1.0's tile against itself failed the derivation, as it must"

# cells and nets of the tile that differ between release 1.0 and the ECO
$(ECO_TILE)/netlist_difference.txt: $(ECO_TILE)/final.def $(ECO_SCRIPTS)/netlist_difference.py
	python3 $(ECO_SCRIPTS)/netlist_difference.py $(BUILD)/thin_tile/final.def $(ECO_TILE)/final.def > $@
	@head -12 $@

# the tile with the cells of the ECO marked
$(ROOT)/runs/eco_end_of_frame.png: $(ECO_TILE)/final.def $(ECO_SCRIPTS)/end_of_frame_picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_TILE_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/end_of_frame_picture.tcl RUN_LOG_NAME_STEM=picture_eco \
	  OPENROAD_EXE=$(PICTURE_EXE) STAGE=6_final PICTURE=$(ECO_TILE)/picture.png > /dev/null
	convert $(ECO_TILE)/picture.png -colors 32 PNG8:$@

.PHONY: eco-top-same-bad eco-tile eco-tile-views eco-top eco-layout eco-tile-equiv eco-derive eco-derive-bad eco-derive-run eco-difference eco-picture
eco-tile: $(ECO_TILE)/final.def
eco-tile-views: $(ECO_thin_tile_VIEWS)
eco-top: $(ECO_TOP)/final.same $(ECO_merlot_aoi_VIEWS) $(ECO_TOP)/eco_report.txt
eco-difference: $(ECO_TILE)/netlist_difference.txt
eco-picture: $(ROOT)/runs/eco_end_of_frame.png
eco-layout: eco-tile eco-tile-views eco-top eco-difference
