ECO_BUILD ?= $(ROOT)/build/eco
ECO_TOP := $(ECO_BUILD)/merlot_aoi
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/merlot_aoi/base
ECO_SCRIPTS := $(ROOT)/eco

# the flow folder of the release that the ECO starts from, with the tile's views
ECO_BASE ?= $(BUILD)
ECO_BASE_RESULTS = $(ECO_BASE)/merlot_aoi/results/asap7/merlot_aoi/base

ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/merlot_aoi/config.mk \
  WORK_HOME=$(ECO_TOP) FLOW_BUILD=$(ECO_BASE) FLOW_ROOT=$(ROOT) FLOW_SDC=$(call constraints,merlot_aoi) \
  DONT_USE_CELLS="$(FLOW_DONT_USE_CELLS)" $(PNR_ARGS)

# the release's routed and filled top, and its final DEF for the comparisons; the release is read as it
# stands and not made again here
ECO_START := $(addprefix $(ECO_BASE_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 5_route.sdc 6_final.def)
$(ECO_TOP)/start.stamp: FORCE
	@for file in $(ECO_START); do test -f $$file || { echo "$$file is missing: the ECO starts from the release's routed top"; exit 1; }; done
	$(call stamp,$(ECO_START),true)

$(ECO_TOP_RESULTS)/5_0_start.odb: $(ECO_TOP)/start.stamp
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(ECO_BASE_RESULTS)/6_1_fill.odb $@
	cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/5_0_start.sdc
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_TOP_RESULTS)/5_route.sdc
	cp $(ECO_BASE_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/5_0_start.def

# the netlist edit on spare gates; nets that lose a pin lose their wires. The AND's reset input is taken
# from the nearest copy of domain_rst_n that a cell named ECO_RESET_DRIVERS drives.
ECO_RESET_DRIVERS ?= reset_band*
# Tiles whose path through the AND kept least of the tile's 200 ps budget for rec_ready on the first ECO
# (sign-off run signoff-48, SS: tile 5 missed by 4.2 ps, tile 6 kept 5.9), mended on an OAI21 and an
# inverter of other spares, which leave the term's OR2 out of the path. Tile 2 (1.4 ps) keeps its AND:
# its OR2 reads the register's output directly, and the mend's longer wire on it lost 2 ps there.
ECO_MEND_TILES ?= 5 6
ECO_PATCH_OUT := $(addprefix $(ECO_TOP)/,ready_reset.txt changed_nets.txt spares.txt)
$(ECO_TOP)/patch.stamp: $(ECO_TOP_RESULTS)/5_0_start.odb FORCE
	$(call stamp,$(ECO_TOP_RESULTS)/5_0_start.odb $(ECO_SCRIPTS)/ready_reset.tcl,echo 'ECO_RESET_DRIVERS=$(ECO_RESET_DRIVERS) ECO_MEND_TILES=$(ECO_MEND_TILES)')

$(ECO_TOP_RESULTS)/5_1_patch.def $(ECO_PATCH_OUT) &: $(ECO_TOP)/patch.stamp
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/ready_reset.tcl RUN_LOG_NAME_STEM=5_1_patch \
	  ECO_RESET_DRIVERS='$(ECO_RESET_DRIVERS)' ECO_MEND_TILES='$(ECO_MEND_TILES)' ECO_SUMMARY=$(ECO_TOP)/ready_reset.txt ECO_CHANGED_NETS=$(ECO_TOP)/changed_nets.txt ECO_SPARES=$(ECO_TOP)/spares.txt > /dev/null
	@cat $(ECO_TOP)/ready_reset.txt

# the changed nets alone, routed in a scratch session, and their wiring spliced into the patched DEF;
# ECO_TOP_LAYER can hold the new wires below the flow's top routing layer
ECO_TOP_LAYER ?=
$(ECO_TOP)/route.stamp: $(ECO_TOP_RESULTS)/5_1_patch.def FORCE
	$(call stamp,$(ECO_TOP_RESULTS)/5_1_patch.def $(ECO_SCRIPTS)/route_nets.tcl,echo ECO_TOP_LAYER=$(ECO_TOP_LAYER))

$(ECO_TOP_RESULTS)/5_2_route.def: $(ECO_TOP)/route.stamp
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/route_nets.tcl RUN_LOG_NAME_STEM=5_2_route \
	  ECO_CHANGED_NETS=$(ECO_TOP)/changed_nets.txt ECO_TOP_LAYER=$(ECO_TOP_LAYER) > /dev/null
	@grep -E '^held nets|Number of violations' $(ECO_TOP)/logs/asap7/merlot_aoi/base/5_2_route.log | tail -2

$(ECO_TOP_RESULTS)/5_3_splice.def: $(ECO_TOP_RESULTS)/5_2_route.def $(ECO_SCRIPTS)/splice_nets.py
	python3 $(ECO_SCRIPTS)/splice_nets.py --patched $(ECO_TOP_RESULTS)/5_1_patch.def --routed $< \
	  --nets $(ECO_TOP)/changed_nets.txt --out $@

# the database that the stock finish reads, from the spliced DEF
$(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_TOP_RESULTS)/5_3_splice.def $(ECO_SCRIPTS)/read_routed.tcl
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/read_routed.tcl RUN_LOG_NAME_STEM=6_1_fill > /dev/null
	cp $(ECO_TOP_RESULTS)/5_0_start.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc

$(ECO_TOP)/final.stamp: $(ECO_TOP_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$(ECO_TOP_RESULTS)/6_1_fill.odb $(merlot_aoi_SDCS) $(SCRIPTS)/pre_final_report.tcl,$(ECO_TOP_ORFS) -s $(addprefix print-,$(COMMON_VARS) ADDITIONAL_LIBS ADDITIONAL_GDS $(call stage_vars,final)))

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP)/final.stamp
	$(ECO_TOP_ORFS) do-6_final.sdc do-6_report do-gds

# final DEF, GDS and database, and the database that they were written from
$(ECO_TOP)/final.def $(ECO_TOP)/final.source &: $(ECO_TOP_RESULTS)/6_final.gds $(SCRIPTS)/report.tcl
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(SCRIPTS)/report.tcl RUN_LOG_NAME_STEM=report_final \
	  STAGE=6_final REPORT_FILE=$(ECO_TOP)/final_report.txt FUNC_SDC=$(ROOT)/flow/constraints/merlot_aoi_func.sdc > /dev/null
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP)/final.def
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final.gds
	cp $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP)/final.odb
	sha256sum $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.gds | sed 's| .*/| |' > $(ECO_TOP)/final.source
	@head -13 $(ECO_TOP)/final_report.txt

# the finish writes the spliced DEF again unchanged, and the release's DEF differs from it only in the
# changed nets
$(ECO_TOP)/final.same: $(ECO_TOP)/final.def $(ECO_SCRIPTS)/def_difference.py
	python3 $(ECO_SCRIPTS)/def_difference.py $(ECO_TOP_RESULTS)/5_3_splice.def $(ECO_TOP)/final.def
	python3 $(ECO_SCRIPTS)/def_difference.py $(ECO_TOP_RESULTS)/5_0_start.def $(ECO_TOP)/final.def --nets $(ECO_TOP)/changed_nets.txt
	touch $@

# a copy with one cell moved must fail that comparison
.PHONY: eco-same-bad
eco-same-bad: $(ECO_TOP)/final.def
	mkdir -p $(ECO_TOP)/bad
	awk '!done && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1 } { print }' \
	  $(ECO_TOP)/final.def > $(ECO_TOP)/bad/moved.def
	! python3 $(ECO_SCRIPTS)/def_difference.py $(ECO_TOP_RESULTS)/5_0_start.def $(ECO_TOP)/bad/moved.def --nets $(ECO_TOP)/changed_nets.txt
	@echo "the ECO's DEF with a moved cell differs from the release outside the changed nets, as it must"

# routing violations of the release and of the ECO, by the router's own check
$(ECO_TOP)/drc.txt: $(ECO_TOP)/final.def $(ECO_SCRIPTS)/check_route.tcl
	rm -f $@.table
	for stage in 5_0_start 6_final; do \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/check_route.tcl RUN_LOG_NAME_STEM=drc_$$stage CHECK_NAME=$$stage \
	    CHECK_DEF=$(ECO_TOP_RESULTS)/$$stage.def CHECK_REPORT=$(ECO_TOP)/reports/asap7/merlot_aoi/base/drc_$$stage.rpt \
	    CHECK_TABLE=$@.table > /dev/null || exit 1; done
	mv $@.table $@
	@cat $@
	@awk '$$1 == "5_0_start" { before = $$2 } $$1 == "6_final" { after = $$2 } \
	  END { if (after > before) { print "the ECO has " after " routing violations, the release " before; exit 1 } }' $@

# a copy of the ECO's DEF in which one changed net takes a wire of another must fail that check
.PHONY: eco-drc-bad
eco-drc-bad: $(ECO_TOP)/drc.txt
	mkdir -p $(ECO_TOP)/bad
	python3 $(ECO_SCRIPTS)/short_nets.py --nets $(ECO_TOP)/changed_nets.txt $(ECO_TOP)/final.def > $(ECO_TOP)/bad/short.def
	rm -f $(ECO_TOP)/bad/drc.txt
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/check_route.tcl RUN_LOG_NAME_STEM=drc_bad CHECK_NAME=bad \
	  CHECK_DEF=$(ECO_TOP)/bad/short.def CHECK_REPORT=$(ECO_TOP)/bad/drc.rpt CHECK_TABLE=$(ECO_TOP)/bad/drc.txt > /dev/null
	@cat $(ECO_TOP)/bad/drc.txt
	@awk '$$1 == "6_final" { before = $$2 } $$1 == "bad" { after = $$2 } END { exit !(after > before) }' \
	  $(ECO_TOP)/bad/drc.txt $(ECO_TOP)/drc.txt
	@echo "the ECO's DEF with a short has more routing violations than the ECO, as it must"

# wires and vias by layer against the release
$(ECO_TOP)/layers.txt: $(ECO_TOP)/final.def $(ECO_SCRIPTS)/changed_layers.py
	python3 $(ECO_SCRIPTS)/changed_layers.py $(ECO_TOP_RESULTS)/5_0_start.def $(ECO_TOP)/final.def --lef $(TECH_LEF) > $@
	@cat $@

# the changed nets and the spares that the edit used
$(ECO_TOP)/ready_reset.png: $(ECO_TOP)/final.def $(ECO_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/picture.tcl RUN_LOG_NAME_STEM=picture \
	  OPENROAD_EXE=$(PICTURE_EXE) PICTURE_DEF=$(ECO_TOP)/final.def ECO_CHANGED_NETS=$(ECO_TOP)/changed_nets.txt \
	  ECO_SPARES=$(ECO_TOP)/spares.txt PICTURE=$(ECO_TOP)/picture.png > /dev/null
	convert $(ECO_TOP)/picture.png -colors 32 PNG8:$@

# views of the top, one corner a session, from constraints without drivers at the ports
ECO_TOP_VIEWS := $(addprefix $(ECO_TOP)/merlot_aoi,.lef _slow.lib _typical.lib _fast.lib)
$(ECO_TOP_VIEWS) $(ECO_TOP)/views.source &: $(ECO_TOP)/final.def $(merlot_aoi_SDCS) $(SCRIPTS)/abstract.tcl
	mkdir -p $(ECO_TOP)/view_sdc
	for file in $(merlot_aoi_SDCS); do sed '/set_driving_cell/d' $$file > $(ECO_TOP)/view_sdc/$$(basename $$file); done
	for corner in slow typical fast; do \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    STAGE=6_final VIEW_SDC=$(ECO_TOP)/view_sdc/merlot_aoi.sdc VIEW_DIR=$(ECO_TOP) > /dev/null || exit 1; done
	sha256sum $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_VIEWS) | sed 's| .*/| |' > $(ECO_TOP)/views.source

.PHONY: eco-layout eco-views eco-layers eco-picture eco-drc
eco-layout: $(ECO_TOP)/final.def $(ECO_TOP)/final.same $(ECO_TOP)/drc.txt $(ECO_TOP_VIEWS)
eco-views: $(ECO_TOP_VIEWS)
eco-layers: $(ECO_TOP)/layers.txt
eco-picture: $(ECO_TOP)/ready_reset.png
eco-drc: $(ECO_TOP)/drc.txt
