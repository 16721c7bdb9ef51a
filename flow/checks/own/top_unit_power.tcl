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

# the sdc drops the tile side of every net across a tile's edge, so both parasitics are read again
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation -report_unannotated > $::env(OUTPUT_DIR)/annotation.txt

# the top's own leaf cells, its registers and their clock pins
set leaves {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend leaves $cell
    }
}
set registers {}
set clock_pins {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0} {
        dict set registers $name 1
    }
}
foreach pin [all_registers -clock_pins] {
    if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend clock_pins $pin
    }
}

# cells and connections of the top
set structure [open $::env(OUTPUT_DIR)/top_cells.part w]
puts $structure "top\t$::env(TOP)\t[join $tiles \t]"
foreach cell $leaves {
    set name [get_full_name $cell]
    set clock_output 0
    set connections {}
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "internal"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            set net_name "-"
        } else {
            set net_name [get_full_name $net]
        }
        set clock [sta::is_clock $pin]
        if {$clock && $direction eq "output"} {
            set clock_output 1
        }
        lappend connections "pin\t[get_property $pin lib_pin_name]\t$direction\t$net_name\t$clock"
    }
    if {[dict exists $registers $name]} {
        set kind register
    } elseif {[get_property $cell is_clock_gate]} {
        set kind clock_gate
    } elseif {$clock_output} {
        set kind clock
    } else {
        set kind logic
    }
    puts $structure "cell\t$name\t[get_property $cell ref_name]\t$kind"
    puts $structure [join $connections "\n"]
}
puts $structure "end\t[llength $leaves]"
close $structure
file rename -force $::env(OUTPUT_DIR)/top_cells.part $::env(OUTPUT_DIR)/top_cells.txt

proc write_power {path leaves clock_pins} {
    set scene [sta::cmd_scene]
    set stream [open $path.part w]
    foreach cell $leaves {
        set power [sta::instance_power $cell $scene]
        puts $stream "instance\t[get_full_name $cell]\t[join $power \t]"
    }
    foreach pin $clock_pins {
        puts $stream "clock_pin\t[get_full_name $pin]\t[join [get_property $pin activity] \t]"
    }
    puts $stream "end\t[llength $leaves]\t[llength $clock_pins]"
    close $stream
    file rename -force $path.part $path
}

proc write_session {path tiles} {
    report_power -digits 6 > $path.part
    report_power -instances [get_cells $tiles] -digits 6 >> $path.part
    file rename -force $path.part $path
}

# workload activity as simulated
write_power $::env(OUTPUT_DIR)/workload.power.txt $leaves $clock_pins
write_session $::env(OUTPUT_DIR)/workload.session $tiles

# the top's pins outside the clock network at zero density with their simulated duty, so that a register
# is left with its clock pin's power; the tiles keep their activity, and every duty is read before the
# first change, since a read after a change propagates the whole block's activity again
set duties {}
foreach cell $leaves {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "internal" || [sta::is_clock $pin]} {
            continue
        }
        lassign [get_property $pin activity] density duty origin
        if {$origin ne "constant"} {
            lappend duties $pin $duty
        }
    }
}
foreach {pin duty} $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
}
puts "zero density on [expr {[llength $duties] / 2}] pins of the top"
write_power $::env(OUTPUT_DIR)/clock_only.power.txt $leaves $clock_pins
write_session $::env(OUTPUT_DIR)/clock_only.session $tiles
