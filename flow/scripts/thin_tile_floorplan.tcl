source $::env(FLOW_SCRIPTS)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# strip side on the west part of the spine edge, records on the east part
set pitch 0.432
set strip_ports [ordered_ports scan_en scan_in* scan_out* rst_n clk strip_* cfg_*]
place_pin_row $strip_ports M5 3.0 0.1 $pitch

set record_ports [ordered_ports rec_valid rec_ready rec_data*]
set record_start [expr { $die_width - 3.0 - $pitch * [llength $record_ports] }]
place_pin_row $record_ports M5 $record_start 0.1 $pitch
