foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# as in the sign-off: budgets from the built tree, propagated clocks, on-chip variation
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the port budgets' reference asks for arrivals, after which the timer keeps each net's reduced model
# and misses the loads set later, so the parasitics are read again as the sign-off does
read_spef $::env(SPEF)

set report [open $::env(REPORT).part w]
foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e20} {
        puts "ERROR: no constrained $name path"
        exit 1
    }
    puts $report [format "%s_slack_ps %.3f" $name $worst]
}

# registers that the timer leaves without a clock edge, behind a gate held open by its test enable;
# the spare flip-flops' clocks are tied, and they are counted apart
set unclocked 0
set spares 0
set registers [all_registers -edge_triggered -clock_pins]
foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
        if {[string match *spare_flop_* [get_full_name $pin]]} {
            incr spares
        } else {
            incr unclocked
        }
    }
}
puts $report "registers [llength $registers]"
puts $report "unclocked $unclocked"
puts $report "spare_flops $spares"

# the port budgets' reference pin as the sdc chose it, with its clock arrival
if {[info exists ::outside] && [set at [lsearch -exact $::outside -reference_pin]] >= 0} {
    set pin [lindex $::outside [expr {$at + 1}]]
    puts $report [format "reference %s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)

report_checks -path_delay max -group_path_count 3 -digits 4 > $::env(PATHS)
report_checks -path_delay min -group_path_count 3 -digits 4 >> $::env(PATHS)
report_parasitic_annotation >> $::env(PATHS)
