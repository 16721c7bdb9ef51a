foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# each tile copy takes the tile's own parasitics
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == $::env(TILE)"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# arrival of the rising edge at each register, midway between early and late
proc arrival { pin } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return {}
}

proc summary { label times } {
  set count [llength $times]
  set sorted [lsort -real $times]
  set mean [expr { [tcl::mathop::+ {*}$times] / $count }]
  format "%-24s %6d  %7.1f %7.1f %7.1f %7.1f" $label $count [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr { [lindex $sorted end] - [lindex $sorted 0] }]
}

set groups [dict create top {}]
foreach tile $tiles {
  dict set groups [get_full_name $tile] {}
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set time [arrival $pin]
  if { $time == {} } continue
  set group top
  foreach tile $tiles {
    if { [string first "[get_full_name $tile]/" [get_full_name $pin]] == 0 } {
      set group [get_full_name $tile]
      break
    }
  }
  dict lappend groups $group $time
}

set out [open $::env(REPORT) w]
puts $out "clock arrival at the registers, flat, $::env(CORNER_NAME), ps"
puts $out [format "%-24s %6s  %7s %7s %7s %7s" group count min mean max spread]
set all {}
dict for {group times} $groups {
  puts $out [summary $group $times]
  lappend all {*}$times
}
puts $out [summary "all registers" $all]
puts $out ""
puts $out "clock pins of the tiles, ps"
foreach tile $tiles {
  puts $out [format "%-24s %7.1f" [get_full_name $tile] [arrival [get_pins [get_full_name $tile]/clk]]]
}
close $out
