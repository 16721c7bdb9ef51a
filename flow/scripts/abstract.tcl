source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# views are timed without drivers at the ports, and with the tree once it is built
set routed [string match {[56]_*} $::env(STAGE)]
if { [string match {[456]_*} $::env(STAGE)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::clock_tree_built] } {
  set_propagated_clock [all_clocks]
}
# The sign-off's parasitics of the corner are read where given, so that the views time the wires as the
# sign-off and flat timing do; the flow's own extraction read output wires up to 7 ps slower at SS. The
# timer reads no wires from extract_parasitics here, only from a parasitics file.
if { $routed && [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) != "" } {
  read_spef $::env(VIEW_SPEF)
} elseif { $routed } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).spef
  write_spef $parasitics
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
