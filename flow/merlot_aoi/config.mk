export DESIGN_NAME = merlot_aoi
export DESIGN_NICKNAME = merlot_aoi
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/merlot_aoi/synth/merlot_aoi.v
export SDC_FILE = $(FLOW_SDC)
export FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts
export TILE_VIEWS = $(FLOW_BUILD)/thin_tile

# libraries, with the tile's views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_VIEWS)/thin_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/thin_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/thin_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/thin_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/thin_tile_typical.lib

# floorplan
# outline fixed at RTL freeze: four tiles and three 5 um channels across, two rows with a 25 um spine
# between them up, inside 5 um edges, on the site grid across and the row grid up
export DIE_AREA = 0 0 236.304 140.670
export CORE_AREA = 1.08 1.08 235.224 139.590
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/merlot_aoi_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/merlot_aoi_post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/merlot_aoi_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/merlot_aoi_post_pdn.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The selection trees' cells packed to 60% in the middle of the spine left 3 tracks of overflow at the
# first global route, next to M5 straps, while the spine's ends and the rows beside the tiles stayed
# free. At 50% the first route was clear in release 1.6, but with the spares and the rebuilt reset tree
# of release 1.7 placements left 1 or 2 tracks in the spine's middle rows at x = 117 to 152 um, each
# time in another gcell. At 45% both placements tried are clear.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/merlot_aoi_first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/merlot_aoi_post_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/merlot_aoi_pre_cts.tcl
# The tree builder's own pick drove the top's 284 ungated registers and 37 clock gates through small leaf
# buffers and private two-buffer chains in front of the gates, 100 buffers that run at idle against 77 in
# release 1.3 (run record Release 1.5). Named cells give larger leaf clusters at the same latency.
export CTS_BUF_LIST = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/merlot_aoi_post_cts.tcl
# Setup is repaired towards the top's goal of +30.7 ps at SS and some room above it. Hold keeps the
# margin set with the tile views written from extracted wires (view against flat within 5 ps).
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/merlot_aoi_pre_global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl
export ADDITIONAL_GDS = $(TILE_VIEWS)/final.gds

# ECO on the routed database
# Its timing reads extracted wires, within about 1 ps of sign-off's, so it keeps the 5 ps by which flat
# timing reads worse than the tile's views or the tile alone (run record View correlation), over 0 for
# hold and over the top's goal of +30.7 ps for setup.
export ECO_SETUP_SLACK_MARGIN = 36
export ECO_HOLD_SLACK_MARGIN = 5
export ECO_SETUP_FUNC = 1
