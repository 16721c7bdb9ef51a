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

source $::env(FLOW_SCRIPTS)/post_cts.tcl
