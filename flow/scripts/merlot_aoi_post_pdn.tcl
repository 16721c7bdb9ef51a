# fewer rail stacks in the spine
# Every M2 rail joins every M5 strap of its net through a V2 to V4 stack, and each stack closes M4
# tracks at its strap column. In the spine between the first and the last strap column of each net a
# rail keeps one stack in five (VDD) or four (VSS), staggered from rail to rail, so that each column
# keeps the same share of its stacks and every rail is fed every 13.5 or 10.8 um. VSS, which the bumps
# feed at seven points to VDD's eight, dropped 7.1 mV at the clock root's buffer with one in five. VSS
# is shifted against VDD, so that the two rails of a gcell row mostly keep their stacks in different
# columns. The end columns keep all their stacks, so no rail ends on an unfed stretch.
set block [ord::get_db_block]
set rail_pitch [ord::microns_to_dbu 0.54]

# the spine lies between the two rows of tiles
set spine_bottom {}
set spine_top {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    set spine_top [expr { $spine_top == {} ? [$box yMin] : min($spine_top, [$box yMin]) }]
  } else {
    set spine_bottom [expr { $spine_bottom == {} ? [$box yMax] : max($spine_bottom, [$box yMax]) }]
  }
}
if { $spine_bottom == {} || $spine_top == {} || $spine_top <= $spine_bottom } {
  utl::error FLW 961 "No spine between two rows of tiles."
}

set stack_layers {M3}
set stack_vias {VIA23* VIA34* VIA45*}
foreach name {VDD VSS} keep {5 4} shift {0 2} {
  set net [$block findNet $name]
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set y [$box yCenter]
      if { $y < $spine_bottom || $y > $spine_top } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        set part [$via getName]
        if { ![llength [lmap pattern $stack_vias { if { [string match $pattern $part] } { set pattern } else continue }]] } {
          continue
        }
      } elseif { [[$box getTechLayer] getName] ni $stack_layers } {
        continue
      }
      dict lappend stacks [list [$box xCenter] $y] $box
    }
  }
  set columns [lsort -integer -unique [lmap key [dict keys $stacks] { lindex $key 0 }]]
  set first [lindex $columns 0]
  set last [lindex $columns end]
  set removed 0
  dict for {key boxes} $stacks {
    lassign $key x y
    if { $x == $first || $x == $last } {
      continue
    }
    set column [lsearch -sorted -integer $columns $x]
    set rail [expr { round(double($y - $spine_bottom) / $rail_pitch) }]
    if { ($column + $rail + $shift) % $keep == 0 } {
      continue
    }
    foreach box $boxes {
      odb::dbSBox_destroy $box
    }
    incr removed
  }
  utl::info FLW 962 "$name: [dict size $stacks] rail stacks in the spine over [llength $columns] strap columns,\
    $removed removed, one in $keep kept."
}
