# a quick placement without timing gives the flops their places for stitching
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
