read_db $::env(RESULTS_DIR)/5_0_start.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc center { iterm } {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance { a b } {
  expr { (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu) }
}

proc driver { net } {
  set drivers [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }]
  if { [llength $drivers] != 1 || [llength [$net getBTerms]] != 0 } {
    utl::error FLW 961 "Net [$net getName] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports."
  }
  return [lindex $drivers 0]
}

proc cell_states { } {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set cells_before [cell_states]

# reset distribution: every net behind the register through buffers and inverters, with its polarity
set register [$block findInst {u_reset_sync.domain_rst_n$_DFF_P_}]
if { $register == "NULL" } {
  utl::error FLW 962 "The reset register u_reset_sync.domain_rst_n\$_DFF_P_ is missing."
}
set polarity {}
set queue {}
foreach iterm [$register getITerms] {
  if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
    set true [expr { [[$iterm getMTerm] getName] == "Q" }]
    dict set polarity [[$iterm getNet] getName] $true
    lappend queue [$iterm getNet]
  }
}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set true [dict get $polarity [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master] } {
      continue
    }
    set invert [regexp {^(INV|CKINV)} $master]
    foreach out [$inst getITerms] {
      set next [$out getNet]
      if { [$out isOutputSignal] && $next != "NULL" && ![dict exists $polarity [$next getName]] } {
        dict set polarity [$next getName] [expr { $invert ? !$true : $true }]
        lappend queue $next
      }
    }
  }
}
set reset_nets [lmap {name true} $polarity { if { $true } { $block findNet $name } else { continue } }]
if { [llength $reset_nets] == 0 } {
  utl::error FLW 963 "No net behind [$register getName] carries domain_rst_n with true polarity."
}

# the base's band buffers drive the copies meant for the bands; without them the nearest copy serves
set band_nets [lmap net $reset_nets {
  if { [string match $::env(ECO_RESET_DRIVERS) [[[driver $net] getInst] getName]] } { set net } else { continue }
}]
if { [llength $band_nets] > 0 } {
  set reset_nets $band_nets
} else {
  utl::warn FLW 966 "No copy of domain_rst_n is driven by a cell named $::env(ECO_RESET_DRIVERS), so the nearest copy is used."
}

proc box_distance { point box } {
  set x [lindex $point 0]
  set y [lindex $point 1]
  set dx [expr { max([$box xMin] - $x, 0, $x - [$box xMax]) }]
  set dy [expr { max([$box yMin] - $y, 0, $y - [$box yMax]) }]
  expr { ($dx + $dy) / double($::dbu) }
}

# the net of the distribution nearest to a point, by its wires and pins
proc nearest_reset { point } {
  set best {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net $::reset_nets {
    set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
    if { [$net getWire] != "NULL" } {
      $iterator begin [$net getWire]
      while { [$iterator next $shape] } {
        lappend boxes [$shape getBox]
      }
    }
    foreach box $boxes {
      set d [box_distance $point $box]
      if { $best == {} || $d < [lindex $best 1] } {
        set best [list $net $d]
      }
    }
  }
  return $best
}

# spare groups: gates whose inputs still sit on the group's ties
proc tied { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
      if { $net == "NULL" || ![regexp {^TIE(HI|LO)} [[[[driver $net] getInst] getMaster] getName]] } {
        return 0
      }
    }
  }
  return 1
}

set groups {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_g([0-9]+)_(and2|nand2|oai21|inv_a|inv_b)$} [$inst getName] -> group kind] && [tied $inst] } {
    dict lappend groups $group [list [string map {inv_a inv inv_b inv} $kind] $inst]
  }
}

proc spare { group kind } {
  foreach entry [dict get $::groups $group] {
    if { [lindex $entry 0] == $kind && ![dict exists $::used [[lindex $entry 1] getName]] } {
      return [lindex $entry 1]
    }
  }
  return {}
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# an inverter of the NAND2's own group, else of the group nearest to it
proc free_inverter { nand group } {
  set own [spare $group inv]
  if { $own != {} } {
    return $own
  }
  set best {}
  foreach other [dict keys $::groups] {
    set candidate [spare $other inv]
    if { $candidate != {} } {
      set reach [distance [inst_center $nand] [inst_center $candidate]]
      if { $best == {} || $reach < [lindex $best 1] } {
        set best [list $candidate $reach]
      }
    }
  }
  return [lindex $best 0]
}

# the nearest group's AND2, or where that is taken its NAND2 with an inverter
proc pick_spare { point } {
  set best {}
  foreach group [dict keys $::groups] {
    set and [spare $group and2]
    set nand [spare $group nand2]
    if { $and != {} } {
      set choice [list [distance $point [inst_center $and]] $and]
    } elseif { $nand != {} && [set inverter [free_inverter $nand $group]] != {} } {
      set choice [list [distance $point [inst_center $nand]] $nand $inverter]
    } else {
      continue
    }
    if { $best == {} || [lindex $choice 0] < [lindex $best 0] } {
      set best $choice
    }
  }
  if { $best == {} } {
    utl::error FLW 964 "No free spare gives an AND of two inputs."
  }
  return $best
}

# A tile's path through the AND that misses the tile's budget is mended on other spares: an OAI21 of the
# term's OR2 inputs and the reset, with an inverter of the same group, leaves the OR2 out of the pin's path
# (rec_ready = (a | b) & reset = ~OAI21(a, b, reset)). The group is the one whose OAI21 lies nearest along
# the way from the OR2 to the pin.
proc pick_mend { from point } {
  set best {}
  foreach group [dict keys $::groups] {
    set oai [spare $group oai21]
    set inverter [spare $group inv]
    if { $oai == {} || $inverter == {} } {
      continue
    }
    set way [expr { [distance $from [inst_center $oai]] + [distance [inst_center $oai] $point] }]
    if { $best == {} || $way < [lindex $best 0] } {
      set best [list $way $oai $inverter]
    }
  }
  if { $best == {} } {
    utl::error FLW 967 "No spare group has a free OAI21 and inverter for the mend."
  }
  return $best
}

# a pin onto another net, with dont_touch lifted for the edit
proc move_pin { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set ::changed [$old getName] 1
    dict set ::lost [$old getName] 1
  }
  set new_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $new_held
  $inst setDoNotTouch $held
  dict set ::changed [$net getName] 1
}

# edits, tile by tile
set used {}
set changed {}
set lost {}
set created {}
set rows {}
set mends {}
set tiles {}
foreach inst [$block getInsts] {
  if { [regexp {^g_strip\\?\[([0-9]+)\\?\]\.u_tile$} [$inst getName] -> k] } {
    dict set tiles $k $inst
  }
}
foreach k [lsort -integer [dict keys $tiles]] {
  set tile [dict get $tiles $k]
  set tile_pin [$tile findITerm rec_ready]
  set point [center $tile_pin]
  set term [$tile_pin getNet]
  set term_driver [driver $term]
  set other_loads [expr { [llength [$term getITerms]] - 2 }]

  if { [lsearch -exact $::env(ECO_MEND_TILES) $k] >= 0 } {
    set or2 [$term_driver getInst]
    if { ![regexp {^OR2} [[$or2 getMaster] getName]] } {
      utl::error FLW 968 "Tile $k's ready term is driven by [$or2 getName] ([[$or2 getMaster] getName]), not an OR2."
    }
    set choice [pick_mend [inst_center $or2] $point]
    lassign $choice way gate inverter
    dict set used [$gate getName] 1
    dict set used [$inverter getName] 1
    set reset [nearest_reset [center [$gate findITerm B]]]
    set reset_net [lindex $reset 0]
    set inputs [list [[$or2 findITerm A] getNet] [[$or2 findITerm B] getNet]]
    set output [odb::dbNet_create $block eco_rec_ready_$k]
    set inverted [odb::dbNet_create $block eco_rec_ready_n_$k]
    dict set created [$output getName] 1
    dict set created [$inverted getName] 1
    move_pin [$gate findITerm A1] [lindex $inputs 0]
    move_pin [$gate findITerm A2] [lindex $inputs 1]
    move_pin [$gate findITerm B] $reset_net
    move_pin [$gate findITerm Y] $inverted
    move_pin [$inverter findITerm A] $inverted
    move_pin [$inverter findITerm Y] $output
    move_pin $tile_pin $output
    lappend mends [format "tile %s: %s and %s read %s's inputs %s and %s and the reset; %.2f um from %s to the pin through %s" \
      $k [$gate getName] [$inverter getName] [$or2 getName] [[lindex $inputs 0] getName] [[lindex $inputs 1] getName] \
      $way [$or2 getName] [$gate getName]]
    lappend rows [list $k "[$gate getName] [$inverter getName]" [format %.2f [distance $point [inst_center $gate]]] \
      [$term getName] [$or2 getName] $other_loads [$reset_net getName] \
      [[[driver $reset_net] getInst] getName] [format %.2f [lindex $reset 1]] [$output getName]]
    continue
  }

  set choice [pick_spare $point]
  set gate [lindex $choice 1]
  dict set used [$gate getName] 1
  set reset [nearest_reset [center [$gate findITerm B]]]
  set reset_net [lindex $reset 0]
  set output [odb::dbNet_create $block eco_rec_ready_$k]
  dict set created [$output getName] 1
  move_pin [$gate findITerm A] $term
  move_pin [$gate findITerm B] $reset_net
  if { [llength $choice] == 2 } {
    move_pin [$gate findITerm Y] $output
    set cells [$gate getName]
  } else {
    set inverter [lindex $choice 2]
    dict set used [$inverter getName] 1
    set inverted [odb::dbNet_create $block eco_rec_ready_n_$k]
    dict set created [$inverted getName] 1
    move_pin [$gate findITerm Y] $inverted
    move_pin [$inverter findITerm A] $inverted
    move_pin [$inverter findITerm Y] $output
    set cells "[$gate getName] [$inverter getName]"
  }
  move_pin $tile_pin $output
  lappend rows [list $k $cells [format %.2f [lindex $choice 0]] [$term getName] \
    [[$term_driver getInst] getName] $other_loads [$reset_net getName] \
    [[[driver $reset_net] getInst] getName] [format %.2f [lindex $reset 1]] [$output getName]]
}

# the edit adds, moves, resizes and removes no cell
if { [cell_states] != $cells_before } {
  utl::error FLW 965 "The edit changed the cells of the design."
}

# nets that lost a pin lose their wires, since these reach the pin; those that only gained one keep them
set changed_names [lsort -dictionary [dict keys $changed]]
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db $::env(RESULTS_DIR)/5_1_patch.odb
write_def $::env(RESULTS_DIR)/5_1_patch.def

# the core area, which the DEF does not hold
set core [$block getCoreArea]
set file [open $::env(RESULTS_DIR)/5_1_patch.core w]
puts $file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $file

set file [open $::env(ECO_CHANGED_NETS) w]
puts $file [join $changed_names \n]
close $file

set file [open $::env(ECO_SPARES) w]
puts $file [join [lsort -dictionary [dict keys $used]] \n]
close $file

set file [open $::env(ECO_SUMMARY) w]
puts $file "rec_ready of each tile from its relay's ready term and domain_rst_n, on spare gates"
puts $file "start 5_0_start.odb (the release's routed and filled top), written as 5_1_patch.odb and 5_1_patch.def"
set true_count [llength [lmap {name true} $polarity { if { $true } { set name } else { continue } }]]
puts $file [format "reset distribution behind %s: %d nets of true polarity, %d inverted, %d of them driven by %s" \
  [$register getName] $true_count [expr { [dict size $polarity] - $true_count }] [llength $band_nets] $::env(ECO_RESET_DRIVERS)]
puts $file ""
puts $file [format "%-4s %-34s %8s  %-22s %-6s  %-34s %8s  %s" tile spare "um" "term net (driver)" loads \
  "reset net (driver)" "um" "output net"]
foreach row $rows {
  lassign $row k cells reach term driver loads reset reset_driver reset_reach output
  puts $file [format "%-4s %-34s %8s  %-22s %-6s  %-34s %8s  %s" $k $cells $reach "$term ($driver)" $loads \
    "$reset ($reset_driver)" $reset_reach $output]
}
puts $file ""
puts $file "um: from the tile's rec_ready pin to the spare (the NAND2 or OAI21 where a pair is used), and from the spare's"
puts $file "B pin to the nearest wire or pin of the reset net; loads: the term net's loads other than the tile"
puts $file ""
puts $file "mended on an OAI21 and an inverter (ECO_MEND_TILES: [expr { $::env(ECO_MEND_TILES) eq {} ? {none} : $::env(ECO_MEND_TILES) }]):"
foreach line $mends {
  puts $file "  $line"
}
puts $file ""
puts $file "cells added 0, removed 0, moved 0, resized 0"
set extended [lmap name $changed_names {
  if { [dict exists $lost $name] || [dict exists $created $name] } { continue } else { set name }
}]
puts $file "nets changed [llength $changed_names]"
puts $file "  new: [join [lsort -dictionary [dict keys $created]] {, }]"
puts $file "  routed again, having lost a pin: [join [lsort -dictionary [dict keys $lost]] {, }]"
puts $file "  extended to a new pin: [join $extended {, }]"
close $file
