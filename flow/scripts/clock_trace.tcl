foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == $::env(TILE)"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# rising-edge arrival, midway between early and late
proc arrival { pin } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return {}
}

proc net_loads { net } {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] == "input" } {
      lappend loads $pin
    }
  }
  return $loads
}

# walk from the clock port: buffers and inverters carry the branch on, a clock gate starts a gated branch,
# anything else is a sink
set out [open $::env(REPORT) w]
puts $out "# clock tree of $::env(TOP) from port clk, $::env(CORNER_NAME), flat with the tiles' parasitics"
puts $out "# kind name cell level gated arrival_ps driver"
set queue [list [list [get_nets clk] 0 0 clk]]
while { [llength $queue] } {
  set queue [lassign $queue item]
  lassign $item net level gated driver
  foreach pin [net_loads $net] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set time [arrival $pin]
    if { $time == {} } {
      set time -
    }
    if { $ref == $::env(TILE) } {
      puts $out "tile $name $ref $level $gated $time $driver"
    } elseif { [string match ICG* $ref] } {
      puts $out "gate $name $ref $level $gated $time $driver"
      lappend queue [list [get_nets -of_objects [get_pins $name/GCLK]] $level 1 $name]
    } elseif { [regexp {^(BUF|INV|HB)} $ref] } {
      puts $out "buffer $name $ref [expr { $level + 1 }] $gated $time $driver"
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      lappend queue [list [get_nets -of_objects $output] [expr { $level + 1 }] $gated $name]
    } elseif { [llength [get_pins -quiet $name/CLK]] && [get_full_name [get_pins $name/CLK]] == [get_full_name $pin] } {
      puts $out "register $name $ref $level $gated $time $driver"
    } else {
      puts $out "other $name/[get_property $pin lib_pin_name] $ref $level $gated $time $driver"
    }
  }
}
close $out
