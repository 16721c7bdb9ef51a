proc env_list { name } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return {}
}

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports [file dirname $netlist]

set_thread_count [env_list SYNTH_THREADS]

# libraries: slow corner first, hardened blocks last
read_liberty -dont_use [env_list SYNTH_DONT_USE] {*}[env_list SYNTH_LIBS] {*}[env_list SYNTH_MACRO_LIBS]
read_lef -tech [env_list SYNTH_TECH_LEF]
read_lef -library {*}[env_list SYNTH_CELL_LEFS]

set_tie_cells -high [env_list SYNTH_TIEHI] -low [env_list SYNTH_TIELO] -per_port

# register names stay as in the rtl, and no register holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach module [env_list SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $module }
read_rtl -top $top {*}$rtl_options {*}[env_list SYNTH_RTL]
link_design $top

read_sdc -read_dir [env_list SYNTH_SDC_DIR] $::env(SYNTH_SDC)

synthesize -stages [env_list SYNTH_STAGES]

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt
write_register_record $reports/synth_registers.txt
write_netlist $netlist
