# reset synchronizer and the domain reset's distribution
# The domain reset reaches the record bands through the tree that synthesis and repair build for its
# whole fanout, about 390 ps after its register's clock in release 1.6, so an AND of it on rec_ready
# beside a band would miss by up to 320 ps. The synchronizer is held midway between the outer bands,
# and the domain reset goes from its register through one inverter on a trunk to a buffer at the middle
# of each column's bands, which drives the column's two tile reset registers and the local nets of the
# column's other loads. The register's net, the inverter, the trunk and the band buffers are kept from
# repair, which otherwise sizes them down and buffers the trunk, since the reset's own paths have a
# whole cycle. The tree is rebuilt on the quick placement, so that the timing-driven placement places
# its loads and local drivers. Built after it, the star nets from four fixed points to 270 placed loads
# left a track of overflow in the spine's middle rows.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the synchronizer and the band buffers are held through the timing-driven placement in small regions
proc anchor { name insts x y width } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows 2
  set height [expr { $rows * $::reset_row_height }]
  set y0 [expr { [$core yMin] + ($y - $height / 2 - [$core yMin]) / $::reset_row_height * $::reset_row_height }]
  set x0 [expr { $x - $width / 2 }]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 [expr { $x0 + $width }] [expr { $y0 + $height }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
set ::reset_row_height $row_height

proc rec_pin_centre { tile } {
  set x0 {}
  set x1 {}
  foreach iterm [$tile getITerms] {
    if { [regexp {^rec_} [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      set x0 [expr { $x0 == {} ? [$box xMin] : min($x0, [$box xMin]) }]
      set x1 [expr { $x1 == {} ? [$box xMax] : max($x1, [$box xMax]) }]
    }
  }
  expr { ($x0 + $x1) / 2 }
}

proc members { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" && [regexp {(\d+)\D*$} [$inst getName] -> index] } {
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] { lindex $item 1 }]
set band_x [lmap tile [lrange $tiles 0 3] { rec_pin_centre $tile }]
set middle_x [expr { ([tcl::mathfunc::min {*}$band_x] + [tcl::mathfunc::max {*}$band_x]) / 2 }]
set south_top [[[lindex $tiles 4] getBBox] yMax]
set north_bottom [[[lindex $tiles 0] getBBox] yMin]
set middle_y [expr { ($south_top + $north_bottom) / 2 }]

set request [$block findInst {u_reset_sync.request_n$_DFF_P_}]
set domain [$block findInst {u_reset_sync.domain_rst_n$_DFF_P_}]
if { $request == "NULL" || $domain == "NULL" } {
  utl::error FLW 958 "The reset synchronizer's registers were not found."
}
$domain setLocation [expr { $middle_x - [[$domain getMaster] getWidth] / 2 }] $middle_y
$request setLocation [expr { $middle_x - [[$domain getMaster] getWidth] / 2 - [[$request getMaster] getWidth] }] $middle_y

# the tree that synthesis built, walked from the register's inverted output through its inverters and
# buffers; its leaves keep their polarity, the scan link stays on the register
set output [[$domain findITerm QN] getNet]
set leaves {}
set tree {}
set pending [list [list $output 0]]
while { [llength $pending] } {
  lassign [lindex $pending 0] net true
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] == "SI" } {
      continue
    } elseif { [regexp {^(INV|BUF|HB)} $master] } {
      lappend tree $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr { $true ^ [string match INV* $master] }]]
    } else {
      lappend leaves [list $iterm $true]
    }
  }
}
foreach inst $tree {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set root [odb::dbInst_create $block [[ord::get_db] findMaster INVx6_ASAP7_75t_SL] reset_root]
set trunk [odb::dbNet_create $block reset_trunk]
[$root findITerm A] connect $output
[$root findITerm Y] connect $trunk
$root setLocation [expr { $middle_x + [[$domain getMaster] getWidth] / 2 }] $middle_y
$root setDoNotTouch 1
anchor reset_sync [list $request $domain $root] $middle_x $middle_y [ord::microns_to_dbu 4.32]

# each column: a kept band buffer on the trunk, with the column's two tile reset registers and a true and
# an inverted local net for the leaves nearest that column
set locals {}
foreach column {0 1 2 3} x $band_x {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] reset_band_$column]
  set net [odb::dbNet_create $block reset_band_net_$column]
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $middle_y
  $buffer setDoNotTouch 1
  anchor reset_band_$column [list $buffer] $x $middle_y [ord::microns_to_dbu 2.16]
  foreach {kind master_name} {true BUFx4f_ASAP7_75t_SL inverted INVx4_ASAP7_75t_SL} {
    set local [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] reset_local_${kind}_$column]
    set local_net [odb::dbNet_create $block reset_local_net_${kind}_$column]
    [$local findITerm A] connect $net
    [$local findITerm Y] connect $local_net
    $local setLocation $x [expr { $kind == "true" ? $middle_y + $row_height : $middle_y - $row_height }]
    dict set locals $column $kind $local_net
  }
}
set moved {0 0 0 0}
set registers 0
foreach leaf $leaves {
  lassign $leaf iterm true
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set column 0
  for { set c 1 } { $c < 4 } { incr c } {
    if { abs($x - [lindex $band_x $c]) < abs($x - [lindex $band_x $column]) } {
      set column $c
    }
  }
  $iterm disconnect
  if { [regexp {^u_reset_sync\.tile_rst_n\\?\[(\d)\\?\]} [$inst getName] -> index] && $true } {
    $iterm connect [$block findNet reset_band_net_[expr { $index % 4 }]]
    incr registers
  } else {
    $iterm connect [dict get $locals $column [expr { $true ? "true" : "inverted" }]]
    lset moved $column [expr { [lindex $moved $column] + 1 }]
  }
}
if { $registers != 8 } {
  utl::error FLW 959 "Expected the 8 tile reset registers among the domain reset's loads, found $registers."
}
$output setDoNotTouch 1
$trunk setDoNotTouch 1
utl::info FLW 960 [format "Reset synchronizer at x %.1f um, band buffers at x %s um, %d tree cells replaced, leaves by column %s." \
  [ord::dbu_to_microns $middle_x] [join [lmap x $band_x { format %.1f [ord::dbu_to_microns $x] }] ", "] \
  [llength $tree] [join $moved ", "]]
