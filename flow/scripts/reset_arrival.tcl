# The domain reset's arrival at each record group and the slack that a two-input AND beside the group,
# between the relay's ready term and the tile's rec_ready pin, would leave: flat, and against the tile's
# budget for rec_ready, counted from the mean clock arrival at the tile's own registers. Read in a bare
# timer on a sign-off run's netlists and parasitics at one corner.
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == $::env(TILE)"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
set and_delay $::env(AND_DELAY_PS)
set budget $::env(NEAR_BUDGET_PS)
set goal $::env(GOAL_PS)

proc late_arrival { pin } {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set late ""
  foreach {match edge early value} [regexp -all -inline {\m([rf]) ([-0-9.]+):([-0-9.]+)} $text] {
    if { $late eq "" || $value > $late } {
      set late $value
    }
  }
  return $late
}

proc clock_arrival { pin } {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if { [regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

set reset_flop [get_cells $::env(RESET_FLOP)]
if { ![llength $reset_flop] } {
  puts "ERROR: no reset register $::env(RESET_FLOP)"
  exit 1
}

# the reset's arrival at the last gate in front of a relay register: the input pin of the cell that
# drives the register's data, on the latest path from the reset register
proc reset_at_relay { reset_flop flop } {
  set path [lindex [find_timing_paths -from $reset_flop -to [get_pins -of_objects $flop -filter "direction == input"] \
    -path_delay max] 0]
  if { $path eq "" } {
    return ""
  }
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "input" && [get_cells -of_objects $pin] ne $flop } {
      set last [get_property $point arrival]
    }
  }
  return $last
}

# the tiles' edge-triggered registers' clock pins
set tile_clock_pins {}
foreach tile $tiles {
  dict set tile_clock_pins [get_full_name $tile] {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  set at [string first / $pin_name]
  set owner [string range $pin_name 0 [expr { $at - 1 }]]
  if { $at > 0 && [dict exists $tile_clock_pins $owner] } {
    dict lappend tile_clock_pins $owner $pin
  }
}

set report [open $::env(REPORT) w]
puts $report "# domain reset at each record group and rec_ready with an AND beside it, $::env(CORNER_NAME), ps"
puts $report "# AND delay taken as $and_delay; budget $budget after the mean clock arrival at the tile's registers (every fifth)"
puts $report "# reset: latest arrival at the column's band buffer output, or where there is none, at the gate in front"
puts $report "# of a relay valid register; term: the ready term's output;"
puts $report "# pin: the first pin inside the tile; allowed: the latest reset at the band that leaves the goal of $goal"
puts $report [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s" tile reset allowed term pin clock_ref flat_now flat_and budget_now budget_and margin]
set misses {}
set tiles_read 0
foreach tile $tiles {
  set name [get_full_name $tile]
  if { ![regexp {g_strip\[(\d+)\]} $name -> k] } continue
  incr tiles_read
  set column [expr { $k % 4 }]
  set side [expr { $k / 4 }]
  set group "u_record_merge.g_column\[$column\].u_column.g_tile\[$side\]"
  # the reset's latest arrival at the column's band buffer, or where there is none, in front of the
  # relay's valid registers
  set reset ""
  set band_buffer [get_cells -quiet reset_band_$column]
  if { [llength $band_buffer] } {
    set reset [late_arrival [get_pins -of_objects $band_buffer -filter "direction == output"]]
  } else {
    foreach flop [get_cells -quiet "$group.entry_valid*"] {
      set at [reset_at_relay $reset_flop $flop]
      if { $at ne "" && ($reset eq "" || $at > $reset) } {
        set reset $at
      }
    }
  }
  # the path into the tile's pin and the arrival at the ready term's output, the first cell of the
  # path inside the relay
  set pin [get_pins $name/rec_ready]
  set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
  set flat [get_property $path slack]
  set term ""
  set at_pin ""
  set inside "$name/"
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set point_name [get_full_name $point_pin]
    if { [string first $inside $point_name] == 0 } {
      # the first pin inside the tile
      if { $at_pin eq "" } {
        set at_pin [get_property $point arrival]
      }
    } elseif { $at_pin eq "" && [get_property $point_pin direction] eq "output" } {
      # the last output before the tile: the ready term, where the AND would stand
      set term [get_property $point arrival]
    }
  }
  # mean clock arrival at the tile's registers, from every fifth of them
  set sum 0.0
  set count 0
  set index 0
  foreach clock_pin [dict get $tile_clock_pins $name] {
    if { [incr index] % 5 } continue
    set at [clock_arrival $clock_pin]
    if { $at ne "" } {
      set sum [expr { $sum + $at }]
      incr count
    }
  }
  if { $reset eq "" || $term eq "" || $at_pin eq "" || $count == 0 } {
    puts "ERROR: tile $k: reset '$reset' term '$term' pin '$at_pin' clock samples $count"
    exit 1
  }
  set reference [expr { $sum / $count }]
  set new_pin [expr { [tcl::mathfunc::max $term $reset] + $and_delay + ($at_pin - $term) }]
  # the latest reset arrival at the band that leaves the goal flat and against the budget
  set allowed [expr { $term + [tcl::mathfunc::min [expr { $flat - $goal }] [expr { $budget - ($at_pin - $reference) - $goal }]] - $and_delay }]
  set flat_and [expr { $flat - ($new_pin - $at_pin) }]
  set budget_now [expr { $budget - ($at_pin - $reference) }]
  set budget_and [expr { $budget - ($new_pin - $reference) }]
  if { $flat_and < $goal || $reset > $term } {
    lappend misses $k
  }
  puts $report [format "%-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $k $reset $allowed $term $at_pin $reference \
    $flat $flat_and $budget_now $budget_and [expr { [tcl::mathfunc::min $flat_and $budget_and] - $goal }]]
}
# a band passes when the AND leaves the goal flat and the reset reaches it no later than the ready term
if { $tiles_read != 8 } {
  set verdict "FAIL reset_arrival: $tiles_read tiles read, 8 expected"
} elseif { [llength $misses] } {
  set verdict "FAIL reset_arrival: tiles [join $misses {, }] below $goal ps flat with the AND, or the reset later than the term"
} else {
  set verdict "PASS reset_arrival: every band leaves at least $goal ps flat with the AND, and the reset reaches it before the term"
}
puts $report $verdict
close $report
puts $verdict
exit [expr { [string match PASS* $verdict] ? 0 : 1 }]
