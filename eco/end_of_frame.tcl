source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc drc_count { report } {
  drt::check_drc -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -line {^violation type:} $text]
}

set drc_before [drc_count $::env(REPORTS_DIR)/5_0_patch_drc_before.rpt]
set start_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# registers by their names in the rtl, without the escapes and the suffix of synthesis
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^([^$]+)\$} $name -> register] } {
    dict set registers $register $inst
  }
}

proc register_pin { name pin } {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 960 "Register $name is missing from the start database."
  }
  return [[dict get $::registers $name] findITerm $pin]
}

# nets whose pins change keep no wire
set touched {}
proc add_load { net } {
  dict set ::touched [$net getName] $net
}

# a cell that reads a register of the start database is placed beside it, the others between their neighbours
set added {}
set anchors {}
proc add_cell { master name inputs } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach {pin net} $inputs {
    add_load $net
    [$inst findITerm $pin] connect $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [dict exists $::start_cells [[$iterm getInst] getName]] } {
        dict lappend ::anchors $inst [$iterm getInst]
      }
    }
  }
  [$inst findITerm Y] connect $output
  lappend ::added $inst
  return $output
}

remove_fillers
global_route -start_incremental

# the queue takes a beat: full, room for eight more entries, end of frame in slot 0
# each register output gets one new load beside its flip-flop, because the end-of-frame flag
# and the queue's pointers lie on paths within 30 ps of the clock.
foreach bit {0 1 2 3 4} {
  set count_n($bit) [[register_pin u_queue.count\[$bit\] QN] getNet]
}
set room_low [add_cell AO31x2_ASAP7_75t_R eof_room_low \
  [list A1 $count_n(2) A2 $count_n(1) A3 $count_n(0) B $count_n(3)]]
set room [add_cell AND2x2_ASAP7_75t_R eof_room [list A $room_low B $count_n(4)]]
set full [add_cell INVx1_ASAP7_75t_R eof_full [list A [[register_pin u_ctrl.full QN] getNet]]]
set end [add_cell INVx1_ASAP7_75t_R eof_end [list A [[register_pin u_classify.end_valid QN] getNet]]]
set write [add_cell AND3x1_ASAP7_75t_R eof_write [list A $room B $full C $end]]

# the frame's pass count into record bits 39:36
foreach bit {0 1 2 3} {
  set pass_count [add_cell INVx1_ASAP7_75t_R eof_pass_count_$bit \
    [list A [[register_pin u_ctrl.pass_count\[$bit\] QN] getNet]]]
  set pass($bit) [add_cell AND2x2_ASAP7_75t_R eof_pass_$bit [list A $write B $pass_count]]
}

# the tail's decode picks the entry that slot 0 goes to
foreach bit {0 1 2 3} {
  set tail($bit) [add_cell INVx1_ASAP7_75t_R eof_tail_$bit [list A [[register_pin u_queue.tail\[$bit\] QN] getNet]]]
  set tail_n($bit) [add_cell INVx1_ASAP7_75t_R eof_tail_n_$bit [list A $tail($bit)]]
}
for {set entry 0} {$entry < 16} {incr entry} {
  set inputs {}
  foreach bit {0 1 2 3} pin {A B C D} {
    lappend inputs $pin [expr { ($entry >> $bit) & 1 ? $tail($bit) : $tail_n($bit) }]
  }
  set select($entry) [add_cell AND4x1_ASAP7_75t_R eof_select_$entry $inputs]
}

# each entry bit keeps its data and is set by the pass count
set set_flops {}
for {set entry 0} {$entry < 16} {incr entry} {
  foreach bit {36 37 38 39} {
    set data [register_pin u_queue.entry\[$entry\]\[$bit\] D]
    set old [$data getNet]
    $data disconnect
    add_load $old
    set new [add_cell AO21x1_ASAP7_75t_R eof_set_${entry}_$bit \
      [list A1 $select($entry) A2 $pass([expr { $bit - 36 }]) B $old]]
    $data connect $new
    add_load $new
    dict set set_flops eof_set_${entry}_$bit [$data getInst]
  }
}

# starting places, then legalization
proc mean_location { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}
proc neighbours { inst } {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      foreach other [$net getITerms] {
        if { [$other getInst] != $inst } {
          lappend others [$other getInst]
        }
      }
    }
  }
  return $others
}
set floating {}
foreach inst $added {
  if { [dict exists $set_flops [$inst getName]] } {
    $inst setLocation {*}[[dict get $set_flops [$inst getName]] getLocation]
  } elseif { [dict exists $anchors $inst] } {
    $inst setLocation {*}[mean_location [dict get $anchors $inst]]
  } else {
    lappend floating $inst
  }
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $floating {
    $inst setLocation {*}[mean_location [neighbours $inst]]
  }
}

# only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0 } {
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
global_connect

# wires of the changed nets go, and the router wires them again
set rerouted [lsort [dict keys $touched]]
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

proc route_patch { arguments } {
  if { [catch { detailed_route {*}$arguments } message] } {
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    # a pin without access point can stop the router on nets that were not touched,
    # so every wire goes and the nets are routed again on their guides
    utl::warn FLW 961 "Detailed routing stopped on a pin without access point, so every net is routed again."
    foreach net [[ord::get_db_block] getNets] {
      if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$arguments
  }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_0_patch_drc.rpt -verbose 1]
route_patch $route_args

set antenna_rounds 0
while { [check_antennas] > 0 && $antenna_rounds < 3 } {
  repair_antennas
  route_patch $route_args
  incr antenna_rounds
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_0_patch_antennas.log]

filler_placement $::env(FILL_CELLS)
global_connect
set drc_after [drc_count $::env(REPORTS_DIR)/5_0_patch_drc_after.rpt]

# start cells stay as they were
set moved 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if { $inst == "NULL" || $state != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc

# record of the patch
set list [open $::env(PATCH_LIST) w]
foreach inst $added {
  puts $list "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $rerouted {
  puts $list "rerouted $name"
}
close $list

set summary [open $::env(PATCH_SUMMARY) w]
puts $summary "end-of-frame pass count patch of [$block getName] from 5_0_start.odb to 5_route.odb"
puts $summary [format "cells added %d, nets rerouted %d" [llength $added] [llength $rerouted]]
puts $summary "start cells moved, resized or removed $moved"
puts $summary "routing violations before $drc_before, after $drc_after"
puts $summary "antenna violations after $antennas (repair rounds $antenna_rounds)"
close $summary
