# worst setup paths into the feeders' beat registers, flat across both levels, at one corner
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(TILE)} {
        lappend tiles [get_full_name $cell]
    }
}
if {![llength $tiles]} {
    puts "ERROR: no instance of $::env(TILE) in $::env(TOP_NETLIST)"
    exit 1
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics after the sdc, the tiles' again after the top's, as in flat timing
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

set report [open $::env(REPORT) w]
set ends [get_pins -hierarchical g_strip*.u_feeder.pixels_n*/D]
if {![llength $ends]} {
    puts "ERROR: no beat register of a feeder found"
    exit 1
}
puts $report "beat registers [llength $ends]"
foreach k {0 1 2 3 4 5 6 7} {
    set pins {}
    foreach pin $ends {
        if {[regexp "^g_strip\\\\?\\\[$k\\\\?\\\]" [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set path [find_timing_paths -to $pins -path_delay max]
    puts $report [format "feeder %d worst %.1f ps from %s" $k [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
close $report
report_checks -to $ends -path_delay max -group_path_count 3 -format full -digits 1 >> $::env(REPORT)
