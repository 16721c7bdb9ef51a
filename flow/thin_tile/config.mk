export DESIGN_NAME = thin_tile
export DESIGN_NICKNAME = thin_tile
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/thin_tile/synth/thin_tile.v
export SDC_FILE = $(FLOW_SDC)
export FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
# outline fixed at RTL freeze (58% starting utilization then), so that a netlist change can't move it
export DIE_AREA = 0 0 52.738 52.738
export CORE_AREA = 1.08 1.08 51.658 51.658
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/thin_tile_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/thin_tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/root_clock_gate.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 20

# ECO on the routed database
# its timing reads extracted wires, within about 1 ps of sign-off's, so it keeps only the 5 ps by which
# flat timing reads worse than the tile's views or the tile alone (runs/view_correlation.rst)
export ECO_SETUP_SLACK_MARGIN = 5
export ECO_HOLD_SLACK_MARGIN = 5
