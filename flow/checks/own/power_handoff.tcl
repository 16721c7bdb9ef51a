foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}

# the whole block with its tiles, or the tile alone
read_verilog $::env(TILE_NETLIST)
if {$::env(LEVEL) ne $::env(TILE)} {
    read_verilog $::env(TOP_NETLIST)
}
link_design $::env(LEVEL)

set tiles {}
if {$::env(LEVEL) eq $::env(TILE)} {
    read_spef $::env(TILE_SPEF)
} else {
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
}

# clocks, drivers and loads of the functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation > $::env(REPORT).annotation

report_power -digits 6 > $::env(REPORT).part
if {[llength $tiles]} {
    report_power -instances [get_cells $tiles] -digits 6 >> $::env(REPORT).part
}
file rename -force $::env(REPORT).part $::env(REPORT)
