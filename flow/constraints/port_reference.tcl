# Port budgets count from the mean clock arrival at the level's own registers (Specification, Port
# budgets). The clock pin nearest that mean becomes the reference pin of every port delay, at each
# corner loaded, so the budgets follow the built tree. A hardened block is not one of the level's own
# registers: read flat, its registers lie inside its instance and are left out, and read as a timing
# view, which the timer takes for one register, its cell is named in blocks and left out too.

proc port_reference {clock {blocks {}}} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [get_clocks $clock]
    set clock_name [get_name [get_clocks $clock]]
    set head "($clock_name ^) r "

    # midway between early and late arrival, per corner
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[string first / [get_full_name $cell]] >= 0 || [get_property $cell ref_name] in $blocks} continue
        foreach scene [sta::scenes] {
            with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
            set at [string first $head $text]
            # registers behind a clock gate whose test enable is held at 1 get no edge from the timer
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                continue
            }
            dict set arrivals $scene $name [expr {($early + $late) / 2.0}]
        }
    }
    if {![dict size $arrivals]} {
        error "port_reference: no register of $clock_name"
    }

    # the pin whose largest distance from the mean over all corners is least
    set gaps {}
    dict for {scene pins} $arrivals {
        set values [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        dict for {name time} $pins {
            set gap [expr {abs($time - $mean)}]
            if {![dict exists $gaps $name] || $gap > [dict get $gaps $name]} {
                dict set gaps $name $gap
            }
        }
    }
    set ranked [lsort -real -index 1 [lsort -index 0 [lmap {name gap} $gaps { list $name $gap }]]]
    return [list -clock $clock -reference_pin [get_pins [lindex $ranked 0 0]]]
}
