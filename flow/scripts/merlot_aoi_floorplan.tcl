source $::env(FLOW_SCRIPTS)/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# tiles keep their rtl names and are ordered by the index in them
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [regexp {(\d+)\D*$} [$inst getName] -> index] } {
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if { [lmap item $tiles { lindex $item 0 }] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 931 "Expected tiles 0 to 7, found [lmap item $tiles { [lindex $item 1] getName }]."
}
set tiles [lmap item $tiles { lindex $item 1 }]
set master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$master getWidth]]
set tile_height [ord::dbu_to_microns [$master getHeight]]

# two rows of four round the spine; x on the common grid of sites and M5 tracks, y on rows
set channel 5.0
set grid_x 0.432
set row 0.27
set row_width [expr { 4 * $tile_width + 3 * $channel }]
set west [expr { $grid_x * round(($die_width - $row_width) / 2 / $grid_x) }]
set edge [expr { $row * round(($die_height - 2 * $tile_height - 25.0) / 2 / $row) }]
set spine_bottom [expr { $edge + $tile_height }]
set spine_top [expr { $die_height - $edge - $tile_height }]
if { $west < 1.0 || $edge < 1.0 || $spine_top - $spine_bottom < 20.0 } {
  utl::error FLW 932 "Tiles of $tile_width x $tile_height um do not fit the die."
}
utl::info FLW 933 [format "Spine from y %.2f to %.2f um." $spine_bottom $spine_top]

# north row R0 with pins down to the spine, south row mirrored with pins up
for { set k 0 } { $k < 4 } { incr k } {
  set x [expr { $west + $k * $grid_x * ceil(($tile_width + $channel) / $grid_x) }]
  foreach tile [list [lindex $tiles $k] [lindex $tiles [expr { $k + 4 }]]] orient {R0 MX} y [list $spine_top $edge] {
    $tile setOrient $orient
    $tile setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $tile setPlacementStatus FIRM
  }
}

# stream in and scan in on the west edge, stream out and scan out on the east edge, on the spine
set pitch 0.24
set west_ports [ordered_ports s_axis_tdata* s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser* clk rst_n scan_en scan_in*]
set y [expr { ($spine_bottom + $spine_top) / 2 - $pitch * [llength $west_ports] / 2 }]
place_pin_column $west_ports M4 0.1 $y $pitch

set east_ports [ordered_ports m_axis_tdata* m_axis_tvalid m_axis_tready m_axis_tlast scan_out*]
set y [expr { ($spine_bottom + $spine_top) / 2 - $pitch * [llength $east_ports] / 2 }]
place_pin_column $east_ports M4 [expr { $die_width - 0.1 }] $y $pitch

# all top logic sits in the spine, so rows above, below and beside the tiles go
set bottom [ord::microns_to_dbu $spine_bottom]
set top [ord::microns_to_dbu $spine_top]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $bottom || [$box yMax] > $top } {
    odb::dbRow_destroy $row
  }
}
