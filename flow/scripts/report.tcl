source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
# the timer reads no wires from extract_parasitics here, only from a parasitics file
if { [string match {[56]_*} $::env(STAGE)] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics [file rootname $::env(REPORT_FILE)].spef
  write_spef $parasitics
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

set report $::env(REPORT_FILE)
set block [ord::get_db_block]

# cells by threshold, without taps and fill
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [string match TAPCELL* [$master getName]] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt] } {
    dict incr counts $vt
  }
  incr total
}

set core [$block getCoreArea]
set die [$block getDieArea]
set out [open $report w]
puts $out "design [$block getName] at $::env(STAGE)"
puts $out [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $out "cells $total"
dict for {vt count} $counts {
  puts $out [format "cells %s %d (%.1f%%)" $vt $count [expr { 100.0 * $count / max($total, 1) }]]
}
puts $out "wns [format %.1f [worst_slack -max -corner slow]] ps at slow"
puts $out "tns [format %.1f [total_negative_slack -max -corner slow]] ps"
set internal [lindex [find_timing_paths -from [all_registers] -to [all_registers] -sort_by_slack -group_path_count 1 -corner slow] 0]
if { $internal != "" } {
  puts $out "register to register wns [format %.1f [get_property $internal slack]] ps"
}
puts $out "hold wns [format %.1f [worst_slack -min -corner fast]] ps at fast"
close $out

sta::redirect_file_append_begin $report
report_design_area
sta::redirect_file_end
report_checks -path_delay max -corner slow -group_path_count 10 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] -group_path_count 5 \
  -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# the flow's constraints leave scan_en free and time it at the core period, as neither mode does,
# so the functional mode's worst slack follows the summary
if { [string match {[456]_*} $::env(STAGE)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if { [info exists ::clock_tree_built] } {
  set_propagated_clock [all_clocks]
}
set file [open $report]
set text [read $file]
close $file
set line [format "func wns %.1f ps at slow, hold wns %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
set at [string first "\nDesign area" $text]
set file [open $report w]
puts -nonewline $file "[string range $text 0 $at]$line[string range $text $at end]"
close $file

write_def $::env(RESULTS_DIR)/$::env(STAGE).def
