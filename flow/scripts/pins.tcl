proc place_pin_row { ports layer x y step } {
  foreach port $ports {
    place_pin -pin_name [get_full_name $port] -layer $layer -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr { $x + $step }]
  }
  return $x
}

proc place_pin_column { ports layer x y step } {
  foreach port $ports {
    place_pin -pin_name [get_full_name $port] -layer $layer -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr { $y + $step }]
  }
  return $y
}

# ports in the order of the patterns, each group by name
proc ordered_ports { args } {
  set names {}
  foreach pattern $args {
    set group [lmap port [get_ports -quiet $pattern] { get_full_name $port }]
    lappend names {*}[lsort -dictionary $group]
  }
  return [get_ports $names]
}
