# tiles clocked behind a delay buffer
# A tile drives rec_* about 145 ps after its clock pin at FF, and the relay entries beside the record
# pins capture behind the column gate and their own gate, about 120 ps after that pin. With no wire
# between them the paths held little more than the repair's margin, and the wires of the global route
# left them under it. A buffer in front of each tile's clock pin moves every launch of the tile later.
# The paths into the tiles have more hold at FF to give (run record Release 1.5, boundary paths).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc hold_through { pins } {
  set path [find_timing_paths -path_delay min -corner fast -through $pins]
  if { ![llength $path] } {
    utl::error FLW 973 "No hold path through [llength $pins] tile pins."
  }
  return [get_property [lindex $path 0] slack]
}

set tiles [get_cells -filter "ref_name == thin_tile"]
if { [llength $tiles] != 8 } {
  utl::error FLW 971 "Expected 8 tiles, found [llength $tiles]."
}
foreach tile $tiles {
  set name [get_full_name $tile]
  set outputs [get_pins $name/rec_data*]
  set inputs [get_pins "$name/strip_* $name/cfg_* $name/rec_ready $name/scan_in*"]
  set before [list [hold_through $outputs] [hold_through $inputs]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/clk] \
    -buffer_name [string map {[ _ ] _ . _} $name]_clock_delay
  estimate_parasitics -placement
  utl::info FLW 972 [format "%s: hold at FF out of rec_* %.1f ps, into the tile %.1f ps, %.1f and %.1f ps behind the delay buffer." \
    $name {*}$before [hold_through $outputs] [hold_through $inputs]]
}

# fill slot clocked no earlier than the read slot
# Each read-slot flop loads its fill-slot flop directly at a row copy, from one gated branch to the other.
# The tree builder balances the two branches only on average, and on the trial layouts of this release
# the fill branch arrived 20 to 27 ps ahead of the read branch at FF, so hold repair put 270 to 430
# buffers on the copy paths, 0.06 to 0.11 mW of the block's power. The fill gate's clock is delayed until
# the fill flops lag the read flops by the margin below, on average at the fast corner, as estimated
# after the tree. The scan links from the read slot into the fill slot take the hold repair in their
# place, and their buffers drew about 0.001 mW on the same trials.
set lag_ps 5

proc clock_arrival { pin } {
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return {}
}

# mean arrival at the flops behind a gate, through its buffers
proc branch_arrival { gate } {
  set nets [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  set total 0.0
  set count 0
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] != "input" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [regexp {^(BUF|INV)} [get_property $cell ref_name]] } {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif { [get_property $pin lib_pin_name] == "CLK" } {
        set time [clock_arrival $pin]
        if { $time != {} } {
          set total [expr { $total + $time }]
          incr count
        }
      }
    }
  }
  if { !$count } {
    utl::error FLW 974 "No clocked flop found behind $gate."
  }
  return [expr { $total / $count }]
}

set fill_gate u_row_assembler.u_fill_gate.u_cell
set read_gate u_row_assembler.u_read_gate.u_cell
for { set added 0 } { $added <= 4 } { incr added } {
  set fill [branch_arrival $fill_gate]
  set read [branch_arrival $read_gate]
  utl::info FLW 975 [format "Fill slot at %.1f ps, read slot at %.1f ps at FF, %d delay buffers." $fill $read $added]
  if { $fill - $read >= $lag_ps || $added == 4 } {
    break
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $fill_gate/CLK] -buffer_name fill_clock_delay
  estimate_parasitics -placement
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
