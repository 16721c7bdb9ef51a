set block [ord::get_db_block]

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc is_buffer { inst } {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# the net behind an input port, past port and repair buffers
proc port_net { bterm } {
  set net [$bterm getNet]
  set loads [net_loads $net]
  while { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [net_loads $net]
  }
  return $net
}

# the pin that an output port's value enters, before port buffers; a buffer that also drives other
# logic ends the walk, since moving its input would move that logic too
proc port_entry { bterm } {
  set load $bterm
  set net [$bterm getNet]
  set driver [net_driver $net]
  while { $driver != "NULL" && [is_buffer [$driver getInst]]
          && [llength [net_loads $net]] + [llength [$net getBTerms]] == 1 } {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    set driver [net_driver $net]
  }
  list $load $net $driver
}

# a port's own buffer is held against repair; its input may move, and the hold stays
proc move_load { load net } {
  set held 0
  if { ![catch { $load getInst } inst] } {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  $load disconnect
  $load connect $net
  if { $held } {
    $inst setDoNotTouch 1
  }
}

proc qn_net { flop } {
  set term [$flop findITerm QN]
  set net [$term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $term connect $net
  }
  return $net
}

# chain order: up the west half of a group in bands, down the east half
proc order_group { flops band } {
  set xs [lsort -integer [lmap flop $flops { lindex [center $flop] 0 }]]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr { $y / $band }]
    if { $x < $middle } {
      lappend west [list $row [expr { $row % 2 ? -$x : $x }] $flop]
    } else {
      lappend east [list [expr { -$row }] [expr { $row % 2 ? $x : -$x }] $flop]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

proc stitch { flops in_net out_load synchronizer } {
  if { [lindex $flops end] in $synchronizer } {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  # a link from a kept net, such as the reset register's, goes through a buffer of its own, which
  # leaves hold repair a net to work on
  set net $in_net
  foreach flop $flops {
    if { [$net isDoNotTouch] } {
      set block [ord::get_db_block]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[$flop getName]_link"]
      set link [odb::dbNet_create $block "[$flop getName]_link_net"]
      $net setDoNotTouch 0
      [$buffer findITerm A] connect $net
      $net setDoNotTouch 1
      [$buffer findITerm Y] connect $link
      lassign [$flop getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $link
    }
    [$flop findITerm SI] connect $net
    set net [qn_net $flop]
  }
  set old [$out_load getNet]
  move_load $out_load $net
  return $old
}

# drop tie cells that fed the rtl's scan outputs
proc drop_unused_ties { nets } {
  foreach net $nets {
    if { $net == "NULL" || [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver [net_driver $net]
    if { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

set scan_ins {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend scan_ins [list $index $bterm]
  }
}
set scan_ins [lmap item [lsort -integer -index 0 $scan_ins] { lindex $item 1 }]
set chains [llength $scan_ins]
set band [expr { [ord::microns_to_dbu 2.0] }]

# spare flip-flops stay off the chains
set flops [lmap inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_flop_* [$inst getName]] } continue
  set inst
}]

# the first stage of the reset synchronizer must not end a chain
set synchronizer {}
set reset_net [port_net [$block findBTerm rst_n]]
foreach load [net_loads $reset_net] {
  if { [$load getMTerm] != "NULL" && [[$load getMTerm] getName] == "D" } {
    lappend synchronizer [$load getInst]
  }
}

set blocks [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } continue
  set inst
}]

set old_nets {}
if { [llength $blocks] == 0 } {
  # a block: chain k in the k-th column of flops, from scan_in[k] back to scan_out[k]
  set by_x [lsort -integer -index 0 [lmap flop $flops { list [lindex [center $flop] 0] $flop }]]
  set size [expr { ([llength $by_x] + $chains - 1) / $chains }]
  for { set k 0 } { $k < $chains } { incr k } {
    set group [lmap item [lrange $by_x [expr { $k * $size }] [expr { ($k + 1) * $size - 1 }]] {
      lindex $item 1
    }]
    set order [order_group $group $band]
    lassign [port_entry [$block findBTerm "scan_out\[$k\]"]] out_load
    lappend old_nets [stitch $order [port_net [$block findBTerm "scan_in\[$k\]"]] $out_load $synchronizer]
    utl::info FLW 911 "Chain $k: [llength $order] flops."
  }
} else {
  # the top: segment k behind the chains of the block that scan_in[k] reaches, so that scan_out[k]
  # is launched by a flop of the top's own tree and not from deep in a tile's tree
  set by_x [lsort -integer -index 0 [lmap flop $flops { list [lindex [center $flop] 0] $flop }]]
  set columns [expr { $chains / 2 }]
  set size [expr { ([llength $by_x] + $columns - 1) / $columns }]
  set segments {}
  for { set column 0 } { $column < $columns } { incr column } {
    set group [lmap item [lrange $by_x [expr { $column * $size }] [expr { ($column + 1) * $size - 1 }]] {
      lindex $item 1
    }]
    set by_y [lsort -integer -index 0 [lmap flop $group { list [lindex [center $flop] 1] $flop }]]
    set half [expr { [llength $by_y] / 2 }]
    lappend segments [lmap item [lrange $by_y $half end] { lindex $item 1 }]
    lappend segments [lmap item [lrange $by_y 0 [expr { $half - 1 }]] { lindex $item 1 }]
  }
  set free $segments
  for { set k 0 } { $k < $chains } { incr k } {
    lassign [port_entry [$block findBTerm "scan_out\[$k\]"]] out_load out_net exit
    if { $exit == "NULL" || [[[$exit getInst] getMaster] getType] != "BLOCK" } {
      utl::error FLW 913 "scan_out\[$k\] is not driven by a block."
    }

    # the free segment nearest to the block's scan output
    lassign [$exit getAvgXY] found pin_x pin_y
    set best -1
    set best_distance 0
    for { set i 0 } { $i < [llength $free] } { incr i } {
      set segment [lindex $free $i]
      if { [llength $segment] == 0 } continue
      set sum_x 0
      set sum_y 0
      foreach flop $segment {
        lassign [center $flop] x y
        incr sum_x $x
        incr sum_y $y
      }
      set distance [expr { abs($sum_x / [llength $segment] - $pin_x) + abs($sum_y / [llength $segment] - $pin_y) }]
      if { $best < 0 || $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
    }
    set segment [lindex $free $best]
    set free [lreplace $free $best $best {}]

    # a serpentine over columns of the segment, starting next to the block's pin
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lmap flop $segment {
      lassign [center $flop] x y
      set column [expr { $x / $band }]
      list $column [expr { $column % 2 ? -$y : $y }] $flop
    }]]] { lindex $item 2 }]
    lassign [center [lindex $order 0]] first_x first_y
    lassign [center [lindex $order end]] last_x last_y
    if { abs($first_x - $pin_x) + abs($first_y - $pin_y) > abs($last_x - $pin_x) + abs($last_y - $pin_y) } {
      set order [lreverse $order]
    }
    set old [stitch $order $out_net $out_load $synchronizer]

    # the port's own net keeps its name in a netlist, so the tile's end of the chain gets another
    if { [llength [$old getBTerms]] == 0 && [$block findBTerm [$old getName]] != "NULL" } {
      $old rename "[$old getName]_chain"
    }
    utl::info FLW 912 "Chain $k: [llength $order] flops behind [[$exit getInst] getName]."
  }
}

drop_unused_ties $old_nets

# the synchronizer's first flop must drive another scan flop, not a port
foreach flop $synchronizer {
  set net [[$flop findITerm QN] getNet]
  if { [llength [$net getBTerms]] > 0 || [llength [net_loads $net]] == 0 } {
    utl::error FLW 914 "Chain ends on the synchronizer flop [$flop getName]."
  }
}
