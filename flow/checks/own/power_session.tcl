foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}

# both levels' netlists and parasitics, linked at the top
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

# clocks, drivers and loads of the functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the second read counts the loads of the sdc, and the tiles' parasitics are read again since it drops
# the tile side of every net across a tile's edge
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# activity of the simulated window
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation -report_unannotated > $::env(REPORT).annotation
report_power -digits 6 > $::env(REPORT).part
file rename -force $::env(REPORT).part $::env(REPORT)
