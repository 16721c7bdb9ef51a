source $::env(FLOW_SCRIPTS)/first_placement.tcl
source $::env(FLOW_SCRIPTS)/merlot_aoi_reset_tree.tcl
