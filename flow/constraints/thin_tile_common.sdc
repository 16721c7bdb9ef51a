# margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets against the mean clock arrival at the tile's registers
source [file join [file dirname [info script]] port_reference.tcl]
set outside [port_reference $clock_name]
set far_budget 450
set near_budget 200

# strip and configuration from the feeder, up to 200 um along the spine
set feeder_inputs [get_ports {strip_valid strip_pixels* strip_sof strip_eof strip_flush strip_trunc strip_short_rows* strip_long_rows* cfg_*}]
set_input_delay {*}$outside -max $far_budget $feeder_inputs
set_input_delay {*}$outside -min 0 $feeder_inputs
set_output_delay {*}$outside -max $far_budget [get_ports strip_ready]
set_output_delay {*}$outside -min 0 [get_ports strip_ready]

# reset from the tile's own register beside it
set_input_delay {*}$outside -max $near_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# records to the relay register beside the tile
set_input_delay {*}$outside -max $near_budget [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]
set_output_delay {*}$outside -max $near_budget [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rec_valid rec_data*}]

# scan through the top's buffers
set_input_delay {*}$outside -max $far_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $far_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
