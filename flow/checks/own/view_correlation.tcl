foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
set flat [expr {$::env(KIND) eq "flat"}]
if {$flat} {
    read_verilog $::env(TILE_NETLIST)
}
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

proc read_parasitics {} {
    read_spef $::env(TOP_SPEF)
    if {$::env(KIND) eq "flat"} {
        foreach tile $::tiles {
            read_spef -path $tile $::env(TILE_SPEF)
        }
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# in shift the constant goes on the flip-flops' scan enables, so that the clock gates stay open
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
read_parasitics

proc figure {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) > 1e20} {
        return NA
    }
    return [format %.3f $value]
}

proc values {pin} {
    lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min} {
        figure $pin $property
    }
}

set report [open $::env(REPORT).part w]
puts $report "wns [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]"

# outputs: the top's loads of each tile output; inputs: the tile's own pin, or its loads inside
foreach tile $tiles {
    foreach port [get_pins $tile/*] {
        set name [lindex [split [get_full_name $port] /] end]
        set direction [get_property $port direction]
        if {$direction eq "output"} {
            foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
                set pin_name [get_full_name $pin]
                if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
                if {[lsearch -glob [lmap other $tiles { expr {[string first $other/ $pin_name] == 0} }] 1] >= 0} continue
                puts $report "$tile $name output $pin_name [values $pin]"
            }
        } elseif {$flat} {
            foreach pin [get_pins -of_objects [get_nets $tile/$name]] {
                if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
                puts $report "$tile $name input [get_full_name $pin] [values $pin]"
            }
        } else {
            puts $report "$tile $name input [get_full_name $port] [values $port]"
        }
    }
}

# clock insertion inside each tile, late and early, from the tile's clock pin
if {$flat} {
    foreach tile $tiles {
        set entry [lindex [lmap pin [get_pins -of_objects [get_nets $tile/clk]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            set pin
        }] 0]
        set late {}
        set early {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            if {[string first $tile/ [get_full_name $pin]] != 0} continue
            lappend late [expr {[get_property $pin arrival_max_rise] - [get_property $entry arrival_max_rise]}]
            lappend early [expr {[get_property $pin arrival_min_rise] - [get_property $entry arrival_min_rise]}]
        }
        puts $report [format "insertion %s slew %.3f late_mean %.3f late_max %.3f early_mean %.3f early_min %.3f" $tile \
            [get_property $entry slew_max] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
            [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::min {*}$early]]
    }
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
