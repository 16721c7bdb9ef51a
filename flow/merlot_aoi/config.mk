export DESIGN_NAME = merlot_aoi
export DESIGN_NICKNAME = merlot_aoi
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/merlot_aoi/synth/merlot_aoi.v
export SDC_FILE = $(FLOW_SDC)
export FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts
export TILE_VIEWS = $(FLOW_BUILD)/thin_tile/views

# libraries, with the tile's views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_VIEWS)/thin_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/thin_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/thin_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/thin_tile_fast.lib

# floorplan
export DIE_AREA = 0 0 385.02 215.01
export CORE_AREA = 1.08 1.08 383.94 213.93
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/merlot_aoi_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/merlot_aoi_pdn.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/root_clock_gate.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
