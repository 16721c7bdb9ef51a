# spare cell groups on a grid, after detailed placement
# The groups go into the free sites near their grid points with every other cell locked, so that the
# placement and the clock tree's sinks stay as they were. Created after global placement, they moved
# the tile's flops enough that the tree came out with 164 buffers in place of 144, and the tile's power
# rose by 0.08 mW. Each group has its own tie cells. The gates and ties are kept from repair and removal; the flip-flop
# is left free, since a kept flip-flop stops the tree builder, and it has a prefix of its own so that
# scan stitching skips it.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set spare_cells {
  inv_a INVx2_ASAP7_75t_R hi
  inv_b INVx2_ASAP7_75t_R hi
  buf BUFx2_ASAP7_75t_R hi
  nand2 NAND2x1_ASAP7_75t_R lo
  nor2 NOR2x1_ASAP7_75t_R lo
  and2 AND2x2_ASAP7_75t_R lo
  or2 OR2x2_ASAP7_75t_R lo
  aoi21 AOI21x1_ASAP7_75t_R lo
  oai21 OAI21x1_ASAP7_75t_R lo
  ao22 AO22x1_ASAP7_75t_R lo
  xor2 XOR2x1_ASAP7_75t_R lo
  flop SDFHx1_ASAP7_75t_R lo
}

# grid centres
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend tiles $inst
  }
}
set centres {}
if { [llength $tiles] } {
  # the top: 14 along each of the spine's north and south halves, over the spine's rows
  set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  set south [$core yMin]
  set north [$core yMax]
  foreach tile $tiles {
    set box [$tile getBBox]
    if { [$box yMax] < $middle } {
      set south [expr { max($south, [$box yMax]) }]
    } else {
      set north [expr { min($north, [$box yMin]) }]
    }
  }
  set bottom $north
  set top $south
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $south && [$box yMax] <= $north } {
      set bottom [expr { min($bottom, [$box yMin]) }]
      set top [expr { max($top, [$box yMax]) }]
    }
  }
  # Each half has a group at both ends of the spine and 12 between them, and the two halves' inner
  # groups alternate along x, each row 3.9 um inside the spine's edge. That leaves any point about
  # 12.9 um from a spare of each kind, where rows at a quarter and three quarters of the spine, one
  # above the other, left 14.6 um, and legalization moved the flip-flops past 15 um.
  set end [ord::microns_to_dbu 5.0]
  set inset [ord::microns_to_dbu 3.9]
  set step [expr { ([$core xMax] - [$core xMin] - 2 * $end) / 25.0 }]
  set south_y [expr { $bottom + $inset }]
  set north_y [expr { $top - $inset }]
  set west [expr { [$core xMin] + $end }]
  set east [expr { [$core xMax] - $end }]
  lappend centres [list $west $south_y]
  for { set i 1 } { $i <= 12 } { incr i } {
    lappend centres [list [expr { round($west + (2 * $i - 1) * $step) }] $south_y]
  }
  lappend centres [list $east $south_y]
  lappend centres [list $west $north_y]
  for { set i 1 } { $i <= 12 } { incr i } {
    lappend centres [list [expr { round($west + 2 * $i * $step) }] $north_y]
  }
  lappend centres [list $east $north_y]
  utl::info FLW 961 [format "Spares along the spine from y %.2f to %.2f um." \
    [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
} else {
  # a block: 4 by 4 over the core
  set columns 4
  set width [expr { [$core xMax] - [$core xMin] }]
  set height [expr { [$core yMax] - [$core yMin] }]
  for { set j 0 } { $j < $columns } { incr j } {
    for { set i 0 } { $i < $columns } { incr i } {
      lappend centres [list [expr { [$core xMin] + round(($i + 0.5) * $width / $columns) }] \
        [expr { [$core yMin] + round(($j + 0.5) * $height / $columns) }]]
    }
  }
}

# a group in two rows round its centre, on the site and row grid; legalization follows
set spares 0
set area 0
foreach centre $centres index [lsearch -all $centres *] {
  lassign $centre x y
  set group [format "g%02d" $index]
  set row_width 0
  foreach {kind master_name tie} $spare_cells {
    set row_width [expr { $row_width + [[$db findMaster $master_name] getWidth] }]
  }
  set row_width [expr { $row_width / 2 }]
  set x0 [expr { ($x - $row_width / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin] }]
  set y0 [expr { ($y - $row_height - [$core yMin]) / $row_height * $row_height + [$core yMin] }]

  set nets {}
  foreach {tie master_name pin} {hi TIEHIx1_ASAP7_75t_R H lo TIELOx1_ASAP7_75t_R L} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_tie$tie"]
    set net [odb::dbNet_create $block "spare_${group}_$tie"]
    [$inst findITerm $pin] connect $net
    $inst setLocation $x0 [expr { $y0 + 2 * $row_height }]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    dict set nets $tie $net
  }

  set cursor $x0
  set row 0
  foreach {kind master_name tie} $spare_cells {
    set master [$db findMaster $master_name]
    set name [expr { $kind == "flop" ? "spare_flop_$group" : "spare_${group}_$kind" }]
    set inst [odb::dbInst_create $block $master $name]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] == "INPUT" } {
        [$inst findITerm [$mterm getName]] connect [dict get $nets $tie]
      }
    }
    if { $cursor - $x0 >= $row_width && $row == 0 } {
      set cursor $x0
      set row 1
    }
    $inst setLocation $cursor [expr { $y0 + $row * $row_height }]
    $inst setPlacementStatus PLACED
    set cursor [expr { $cursor + [$master getWidth] }]
    if { $kind != "flop" } {
      $inst setDoNotTouch 1
    }
    incr spares
    set area [expr { $area + [$master getWidth] * [$master getHeight] }]
  }
}
utl::info FLW 962 [format "%d spare groups of %d cells, %.1f um2 without ties." [llength $centres] \
  [expr { $spares / [llength $centres] }] [expr { $area / double([[$db getTech] getLefUnits]) ** 2 }]]

# only the spares move into legal sites
set locked {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
