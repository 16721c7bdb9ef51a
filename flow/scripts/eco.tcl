source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# one rules file serves every corner, and each corner reads the result for itself
define_process_corner -ext_model_index 0 X
proc extract_corners { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slacks { } {
  set text {}
  foreach corner $::env(CORNERS) {
    lappend text [format "%s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  join $text "; "
}

proc drc_count { report } {
  drt::check_drc -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^violation type:} $text]
  if { $count == 0 && [string trim $text] != "" } {
    utl::error FLW 951 "No violation could be counted in $report, which is not empty."
  }
  return $count
}

proc cell_states { } {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE_SPACER" } {
      dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]]
    }
  }
  return $pins
}

proc route_eco { arguments } {
  if { [catch { detailed_route {*}$arguments } message] } {
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    # a pin without access point can stop the router on nets that were not touched,
    # so every wire goes and the nets are routed again on their guides
    utl::warn FLW 952 "Detailed routing stopped on a pin without access point, so every net is routed again."
    foreach net [[ord::get_db_block] getNets] {
      if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$arguments
  }
}

# state of the routed design
extract_corners $::env(RESULTS_DIR)/5_route.spef
set slack_before [slacks]
set drc_before [drc_count $::env(REPORTS_DIR)/5_4_eco_drc_before.rpt]
set antennas_before [check_antennas]
set cells_before [cell_states]
set pins_before [net_pins]

# repair at every corner on the flow's constraints, which time both modes, to the ECO's own margins
foreach name {SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN} {
  if { [env_var_exists_and_non_empty ECO_$name] } {
    set ::env($name) $::env(ECO_$name)
  }
}
remove_fillers
global_route -start_incremental
set repair_args {}
if { [env_var_exists_and_non_empty ECO_REPAIR_ARGS] } {
  set repair_args $::env(ECO_REPAIR_ARGS)
}
# The top's flow constraints leave scan_en free, and their setup miss from scan_en into the tiles,
# which neither mode has, held the repair there while the functional mode's worst path stayed below the
# margin. Where ECO_SETUP_FUNC is set, setup is repaired with scan_en low, as in the functional mode, and
# hold on the flow's constraints.
if { [env_var_exists_and_non_empty ECO_SETUP_FUNC] && $::env(ECO_SETUP_FUNC) } {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing_helper -setup {*}$repair_args
  unset_case_analysis [get_ports scan_en]
  repair_timing_helper -hold {*}$repair_args
} else {
  repair_timing_helper {*}$repair_args
}

# only new, resized and moved cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] == [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT] } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# cells changed by the repair
set cells_after [cell_states]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name state} $cells_after {
  if { ![dict exists $cells_before $name] } {
    lappend added $name
  } elseif { [lindex [dict get $cells_before $name] 0] != [lindex $state 0] } {
    lappend resized $name
  } elseif { [dict get $cells_before $name] != $state } {
    lappend moved $name
  }
}
dict for {name state} $cells_before {
  if { ![dict exists $cells_after $name] } {
    lappend removed $name
  }
}

# wires of every net whose pins changed, moved or got another cell
set touched {}
foreach name [concat $added $resized $moved] {
  dict set touched $name 1
}
set pins_after [net_pins]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [dict get $pins_after $name] }]
  foreach iterm [$net getITerms] {
    if { [dict exists $touched [[$iterm getInst] getName]] } {
      set changed 1
    }
  }
  if { $changed } {
    lappend rerouted $name
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

set edits [expr { [llength $added] + [llength $resized] + [llength $moved] + [llength $removed] }]
if { $edits == 0 } {
  # nothing to route: the routed design goes on as it was
  # the copy keeps the source's time, which make would take for a stale result
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file mtime $::env(RESULTS_DIR)/5_4_eco.odb [clock seconds]
  set slack_after $slack_before
  set drc_after $drc_before
  set antennas_after $antennas_before
  set antenna_rounds 0
} else {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  route_eco $route_args

  # rerouted long nets can break the antenna rules again
  set antenna_rounds 0
  while { [check_antennas] > 0 && $antenna_rounds < 3 } {
    repair_antennas
    route_eco $route_args
    incr antenna_rounds
  }
  set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

  filler_placement $::env(FILL_CELLS)
  global_connect
  set drc_after [drc_count $::env(REPORTS_DIR)/5_4_eco_drc_after.rpt]
  extract_corners $::env(RESULTS_DIR)/5_4_eco.spef
  set slack_after [slacks]
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
if { $edits == 0 } {
  file copy -force $::env(RESULTS_DIR)/5_route.spef $::env(RESULTS_DIR)/5_4_eco.spef
}

# record of the stage
set margins [lmap name {SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN} {
  expr { [env_var_exists_and_non_empty $name] ? $::env($name) : 0 }
}]
set summary [open $::env(ECO_SUMMARY) w]
puts $summary "ECO of [$block getName] from 5_route.odb to 5_4_eco.odb"
puts $summary "repair margins: setup [lindex $margins 0] ps, hold [lindex $margins 1] ps"
puts $summary "repair options: [expr { $repair_args == {} ? {none} : $repair_args }]"
puts $summary [format "cells added %d, resized %d, moved %d, removed %d, nets rerouted %d" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]
if { $edits == 0 } {
  puts $summary "no cell changed, so the routed database was passed on as it was"
}
puts $summary "routing violations before $drc_before, after $drc_after"
puts $summary "antenna violations before $antennas_before, after $antennas_after (repair rounds $antenna_rounds)"
puts $summary ""
puts $summary "flow constraints, corners together, before: $slack_before"
puts $summary "flow constraints, corners together, after:  $slack_after"
close $summary

set cells [open $::env(ECO_CELLS) w]
foreach name $added {
  puts $cells "added $name [lindex [dict get $cells_after $name] 0]"
}
foreach name $resized {
  puts $cells "resized $name [lindex [dict get $cells_before $name] 0] [lindex [dict get $cells_after $name] 0]"
}
foreach name $moved {
  puts $cells "moved $name [lindex [dict get $cells_after $name] 0]"
}
foreach name $removed {
  puts $cells "removed $name [lindex [dict get $cells_before $name] 0]"
}
close $cells
