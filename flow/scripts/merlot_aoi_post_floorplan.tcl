source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# query-based regions, after the scan swap, which makes each flop anew
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc members { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

# members stay in the region's box, and every other cell is kept out of it
proc place_group { name insts x0 y0 x1 y1 } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 935 [format "Region %s: %d cells in %.1f x %.1f um." $name [llength $insts] \
    [ord::dbu_to_microns [expr { $x1 - $x0 }]] [ord::dbu_to_microns [expr { $y1 - $y0 }]]]
}

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [regexp {(\d+)\D*$} [$inst getName] -> index] } {
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] { lindex $item 1 }]

# rows of the spine
set ::spine_bottom {}
set ::spine_top {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::spine_bottom [expr { $::spine_bottom == {} ? [$box yMin] : min($::spine_bottom, [$box yMin]) }]
  set ::spine_top [expr { $::spine_top == {} ? [$box yMax] : max($::spine_top, [$box yMax]) }]
}

# the rows within the tiles' halo go with the macro placement that follows
set halo [expr { int(ceil(double([ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]) / $::row_height)) * $::row_height }]
set ::spine_bottom [expr { $::spine_bottom + $halo }]
set ::spine_top [expr { $::spine_top - $halo }]

# a small region round a point, clipped to the spine's rows
proc place_near { name insts x y width rows } {
  set height [expr { $rows * $::row_height }]
  set y0 [expr { max($::spine_bottom, min($::spine_top - $height, $y - $height / 2)) }]
  set y0 [expr { $::spine_bottom + ($y0 - $::spine_bottom) / $::row_height * $::row_height }]
  set x0 [expr { max([[[ord::get_db_block] getCoreArea] xMin], $x - $width / 2) }]
  place_group $name $insts $x0 $y0 [expr { $x0 + $width }] [expr { $y0 + $height }]
}

# record groups beside the record pins
# Each tile's relay, waiting slot and their gates sit in a band along the spine's edge under the
# tile's rec_* pins, so that the records reach the spine only as the column's bus. The band is
# the pins' width, and its flip-flops fill the share of it below. Every other cell is kept out of the
# band, and at half density the cells pushed out of it crowded the rows just beyond the bands of
# columns 1 and 2 into first-route overflow on three of four trial placements.
set band_fill 0.7
foreach tile $tiles index {0 1 2 3 4 5 6 7} {
  set column [expr { $index % 4 }]
  set side [expr { $index / 4 }]
  set insts [members "^u_record_merge\\.g_column\\\\?\\\[$column\\\\?\\\]\\.u_column\\.g_tile\\\\?\\\[$side\\\\?\\\]\\."]
  if { $side == 0 } {
    lappend insts {*}[members "^u_record_merge\\.g_column\\\\?\\\[$column\\\\?\\\]\\.u_column\\.u_column_gate\\."]
  }
  set area 0
  foreach inst $insts {
    set area [expr { $area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }]
  }
  if { [llength $insts] < 100 } {
    utl::error FLW 934 "Expected the record group of tile $index, found [llength $insts] cells."
  }

  set x0 {}
  set x1 {}
  foreach iterm [$tile getITerms] {
    if { [regexp {^rec_} [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      set x0 [expr { $x0 == {} ? [$box xMin] : min($x0, [$box xMin]) }]
      set x1 [expr { $x1 == {} ? [$box xMax] : max($x1, [$box xMax]) }]
    }
  }
  set width [expr { $x1 - $x0 }]
  set rows [expr { int(ceil($area / $band_fill / $width / $::row_height)) }]
  set height [expr { $rows * $::row_height }]
  if { [$tile getOrient] == "R0" } {
    set y0 [expr { $::spine_top - $height }]
  } else {
    set y0 $::spine_bottom
  }
  place_group record_$index $insts $x0 $y0 $x1 [expr { $y0 + $height }]
}

# ingest clock gates beside the stream ports
# Both ingest clock gates were placed about 150 um east of s_axis_tvalid, which enables them, and the tree
# clocks a gate about 130 ps before the registers behind it, so the port's path to them was left with 22
# to 35 ps. They are held beside the port.
set insts [members {^u_ingest\.g_entry\\?\[\d\\?\]\.u_gate\.}]
if { [llength $insts] != 2 } {
  utl::error FLW 936 "Expected the two ingest clock gates, found [llength $insts]."
}
set port [[$block findBTerm s_axis_tvalid] getBBox]
place_near ingest_gates $insts [[$block getCoreArea] xMin] [expr { ([$port yMin] + [$port yMax]) / 2 }] \
  [ord::microns_to_dbu 4.32] 8

# kept nets of the feeders' selections
# The repair after the tree rebuilds cones of logic, and on release 1.7's first layout it folded a gated
# select and three terms into copies of their gates, so that the kept nets left the netlist. The gated
# selects, their complements and the terms are kept from repair, which still sizes their drivers.
set kept 0
foreach net [$block getNets] {
  if { [regexp {^g_strip\\?\[\d+\\?\]\.u_feeder\.(u_select\.gated(_n)?|terms)\\?\[\d+\\?\]$} [$net getName]] } {
    $net setDoNotTouch 1
    incr kept
  }
}
if { $kept != 648 } {
  utl::error FLW 937 "Expected the feeders' 648 kept select and term nets, found $kept."
}
