source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef

# port budgets follow the routed tree, so the mode's constraints come after the parasitics
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(TIMING_TABLE) a]
puts $out [format "%-24s %9.1f %9.1f %9.1f %9.1f" $::env(TIMING_ROW) \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $out
