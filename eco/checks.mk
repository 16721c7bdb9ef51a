# the project's own checks on the ECO's hierarchy, as on release 1.7's: the same rules with release 1.7's
# tile, the ECO's top, its sign-off run and the patched rtl; the flow folders and sign-off runs are reached
# through links that carry the level names the rules expect
ECO_RUNS := $(ECO_BUILD)/signoff_runs
ECO_HIERARCHY := $(ECO_BUILD)/hierarchy

ECO_OWN_VARS = OWN_BUILD=$(ECO_BUILD)/own_a OWN_FLOW=$(ECO_HIERARCHY) OWN_RTL=$(ECO_SRC)/rtl \
  OWN_TILE_DEF=$(BUILD)/thin_tile/final.def OWN_TOP_DEF=$(ECO_TOP)/final.def OWN_TILE_LEF=$(BUILD)/thin_tile/thin_tile.lef \
  OWN_TILE_NETLIST=$(thin_tile_RESULTS)/6_final.v OWN_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
  OWN_B_BUILD=$(ECO_BUILD)/own_b OWN_B_SIGNOFF=$(ECO_RUNS) OWN_B_FLOW=$(ECO_HIERARCHY)

.PHONY: eco-runs eco-hierarchy eco-clock-skew eco-own-checks eco-own-checks-bad eco-boundary-paths signoff-eco

eco-runs:
	mkdir -p $(ECO_RUNS)
	ln -sfn $(SIGNOFF_OUT)/thin_tile $(ECO_RUNS)/thin_tile
	ln -sfn $(SIGNOFF_OUT)/merlot_aoi_eco $(ECO_RUNS)/merlot_aoi

# The ECO routes its own nets only, so the first global route of its layout is release 1.7's, and its
# log goes beside the ECO's.
eco-hierarchy: $(ECO_TOP)/final.def
	mkdir -p $(ECO_HIERARCHY) $(ECO_TOP)/logs/asap7/merlot_aoi/base
	ln -sfn $(BUILD)/thin_tile $(ECO_HIERARCHY)/thin_tile
	ln -sfn $(ECO_TOP) $(ECO_HIERARCHY)/merlot_aoi
	cp $(ECO_BASE)/merlot_aoi/logs/asap7/merlot_aoi/base/5_1_grt.log $(ECO_TOP)/logs/asap7/merlot_aoi/base/5_1_grt.log

eco-clock-skew: eco-runs
	$(MAKE) --no-print-directory clock-skew SIGNOFF_OUT=$(ECO_RUNS) FLAT_CLOCK_DIR=$(ECO_BUILD)/flat

eco-own-checks: eco-runs eco-hierarchy eco-sources
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_VARS)

eco-own-checks-bad: eco-runs eco-hierarchy eco-sources
	$(MAKE) --no-print-directory own-checks-a-bad own-checks-b-bad $(ECO_OWN_VARS)

# the tiles' boundary paths of the ECO beside release 1.7's
eco-boundary-paths: eco-runs
	$(MAKE) --no-print-directory boundary-paths BOUNDARY_SIGNOFF=$(ECO_RUNS) BOUNDARY_DIR=$(ECO_BUILD)/boundary

# sign-off of the ECO's top with release 1.7's tile, then the same own checks as release 1.7's
signoff-eco:
	$(MAKE) eco-sources eco-synth eco-layout
	status=0; \
	$(call signoff_run,merlot_aoi_eco) || status=1; \
	$(MAKE) eco-clock-skew || status=1; \
	$(MAKE) own-checks-present eco-own-checks || status=1; \
	exit $$status

# hand-off of release 1.7.1: release 1.7's tile and the ECO's top, against the ECO's sign-off runs;
# release 1.7's stays as make handoff-release-1-7 with HANDOFF_RUNS=$(SIGNOFF_OUT)
HANDOFF_RUNS ?= $(ECO_RUNS)
ECO_HANDOFF_LAYOUTS = $(TILE_VIEWS) $(BUILD)/thin_tile/views.source $(BUILD)/thin_tile/final.def \
  $(ECO_TOP_VIEWS) $(ECO_TOP)/views.source $(ECO_TOP)/final.def

.PHONY: handoff
handoff: eco-runs eco-hierarchy eco-sources
	$(MAKE) --no-print-directory handoff-views HANDOFF_FLOW=$(ECO_HIERARCHY) HANDOFF_LAYOUTS="$(ECO_HANDOFF_LAYOUTS)" \
	  SIGNOFF_OUT=$(ECO_RUNS) $(ECO_OWN_VARS)
