# port budgets follow the tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
