foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set tiles [get_cells -filter "ref_name == $::env(TILE)"]
if { ![llength $tiles] } {
  puts "ERROR: no instance of $::env(TILE) in $::env(TOP_NETLIST)"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# as in flat timing: in shift the scan enables of the flip-flops are held instead of the port, and the
# parasitics are read after the sdc, the tiles' again after the top's
if { $::env(MODE) eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered]] {
    if { [get_property $pin lib_pin_name] eq "SE" } {
      lappend enables $pin
    }
  }
  set_case_analysis 1 $enables
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# paths across the tiles' edges by pin group
set groups {
  strip_into_tiles {strip_valid strip_pixels* strip_sof strip_eof strip_flush strip_trunc strip_short_rows* strip_long_rows*}
  strip_ready_out {strip_ready}
  cfg_into_tiles {cfg_*}
  rec_out {rec_valid rec_data*}
  rec_ready_into_tiles {rec_ready}
  scan_into_tiles {scan_in*}
  scan_out {scan_out*}
}
set report [open $::env(REPORT) w]
puts $report "# worst slack through the tiles' pins, flat, $::env(MODE) $::env(CORNER_NAME), ps: group setup hold"
dict for {group patterns} $groups {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet [get_full_name $tile]/$pattern]
    }
  }
  if { ![llength $pins] } {
    puts "ERROR: no pin of group $group"
    exit 1
  }
  set line $group
  foreach side {max min} {
    set path [find_timing_paths -through $pins -path_delay $side]
    if { [llength $path] } {
      append line [format " %.1f" [get_property [lindex $path 0] slack]]
    } else {
      append line " -"
    }
  }
  puts $report $line
}
close $report
