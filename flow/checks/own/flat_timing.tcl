foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}

# both levels' netlists, linked at the top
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

read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# the sdc finds the register nearest the mean arrival only on a built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the timer passes no rising edge through a clock gate whose test enable is held at 1, so in shift the
# constant goes on the flip-flops' scan enables instead of the scan_en port, and the gates stay open
if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered]] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            lappend enables $pin
        }
    }
    set_case_analysis 1 $enables
}

# the port loads of the sdc count only once the top's parasitics are read after them; that read drops
# the tile side of every net across a tile's edge, the tile's clock input among them, so the tiles'
# parasitics are read again after it
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

set report [open $::env(REPORT).part w]
puts $report "tiles [llength $tiles]"

# slack
foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e20} {
        puts "ERROR: no constrained $name path"
        exit 1
    }
    puts $report [format "%s_wns %.2f" $name $worst]
    puts $report [format "%s_tns %.2f" $name [total_negative_slack -$side]]
}
report_checks -path_delay max -group_path_count 5 -digits 2 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -digits 2 >> $::env(PATHS)
report_parasitic_annotation >> $::env(PATHS)

# clock arrival at every register, late edge; the spare flip-flops' clocks are tied, and they are left out
set registers {}
set spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {$arrival eq "" || abs($arrival) > 1e20} {
        if {[string match *spare_flop_* $name]} {
            incr spares
            continue
        }
        puts "ERROR: no clock arrival at $name"
        exit 1
    }
    lappend registers [list $pin $arrival]
}
puts $report "registers [llength $registers]"
puts $report "spare_flops $spares"
foreach item $registers {
    lassign $item pin arrival
    set name [get_full_name $pin]
    set owner top
    foreach tile $tiles {
        if {[string first "$tile/" $name] == 0} {
            set owner $tile
            break
        }
    }
    lappend arrivals(all) $arrival
    lappend arrivals($owner) $arrival
}
foreach owner [lsort [array names arrivals]] {
    set values $arrivals($owner)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "skew %s %.2f registers %d earliest %.2f latest %.2f" \
        $owner [expr {$high - $low}] [llength $values] $low $high]
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
