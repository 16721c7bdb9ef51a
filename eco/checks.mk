# the project's own checks on the ECO's hierarchy, as on release 1.0's: the same rules with the ECO's
# layouts, sign-off runs, patched rtl and bench; the sign-off runs are reached through links that
# carry the level names the rules expect
ECO_RUNS := $(ECO_BUILD)/signoff_runs

ECO_OWN_VARS = OWN_BUILD=$(ECO_BUILD)/own_a OWN_FLOW=$(ECO_BUILD) OWN_RTL=$(ECO_SRC)/rtl \
  OWN_TILE_DEF=$(ECO_BUILD)/thin_tile/final.def OWN_TOP_DEF=$(ECO_BUILD)/merlot_aoi/final.def \
  OWN_TILE_LEF=$(ECO_BUILD)/thin_tile/thin_tile.lef \
  OWN_TILE_NETLIST=$(ECO_TILE_RESULTS)/6_final.v OWN_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
  OWN_B_BUILD=$(ECO_BUILD)/own_b OWN_B_SIGNOFF=$(ECO_RUNS) OWN_B_FLOW=$(ECO_BUILD) \
  POWER_TB="$(ECO_SRC)/tb/frame_order.sv $(ECO_SRC)/tb/merlot_tb.sv" POWER_BENCH_ARGS=+cases=$(ECO_SRC)/tests/cases

.PHONY: eco-runs eco-clock-skew eco-own-checks eco-own-checks-bad signoff-eco eco-frame-order

# the end-of-frame record is written before the next frame's first row reloads the frame copy: a checker
# bound to each tile's queue in the patched rtl's benches, and two copies with too few flush rows that must fail
eco-frame-order: eco-sources
	ECO_SRC=$(ECO_SRC) FRAME_ORDER_BUILD=$(ECO_BUILD)/frame_order bash $(ROOT)/eco/frame_order.sh

eco-runs:
	mkdir -p $(ECO_RUNS)
	ln -sfn $(SIGNOFF_OUT)/thin_tile_eco $(ECO_RUNS)/thin_tile
	ln -sfn $(SIGNOFF_OUT)/merlot_aoi_eco $(ECO_RUNS)/merlot_aoi

eco-clock-skew: eco-runs
	$(MAKE) --no-print-directory clock-skew SIGNOFF_OUT=$(ECO_RUNS) FLAT_CLOCK_DIR=$(ECO_BUILD)/flat

eco-own-checks: eco-runs eco-sources
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_VARS)

eco-own-checks-bad: eco-runs eco-sources
	$(MAKE) --no-print-directory own-checks-a-bad own-checks-b-bad $(ECO_OWN_VARS)

# sign-off of the ECO at both levels, then the same own checks as release 1.0's
signoff-eco:
	$(MAKE) eco-sources eco-synth eco-layout
	status=0; \
	$(call signoff_run,thin_tile_eco) || status=1; \
	$(call signoff_run,merlot_aoi_eco) || status=1; \
	$(MAKE) eco-clock-skew || status=1; \
	$(MAKE) eco-frame-order || status=1; \
	$(MAKE) own-checks-present eco-own-checks || status=1; \
	exit $$status

# hand-off of release 1.1: the ECO's tile and the top with it; release 1.0's stays as make handoff-release-1-0
# with HANDOFF_RUNS=$(SIGNOFF_OUT)
HANDOFF_RUNS ?= $(ECO_RUNS)
ECO_HANDOFF_LAYOUTS = $(foreach level,thin_tile merlot_aoi,$(addprefix $(ECO_BUILD)/$(level)/,$(level).lef $(level)_slow.lib \
  $(level)_typical.lib $(level)_fast.lib views.source final.def))

.PHONY: handoff
handoff: eco-runs eco-sources
	$(MAKE) --no-print-directory handoff-views HANDOFF_FLOW=$(ECO_BUILD) HANDOFF_LAYOUTS="$(ECO_HANDOFF_LAYOUTS)" \
	  SIGNOFF_OUT=$(ECO_RUNS) $(ECO_OWN_VARS)
