# margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports s_axis_tready]
set_load 10 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast scan_out*}]

# budgets against the mean clock arrival at the top's registers, the tiles left out
source [file join [file dirname [info script]] port_reference.tcl]
set outside [port_reference $clock_name thin_tile]

# pixel stream from the ingest block on the west edge
set pixel_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$outside -max 400 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# defect stream to the report DMA across the die, east edge
set defect_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 445 $defect_outputs
set_output_delay {*}$outside -min 0 $defect_outputs
set_input_delay {*}$outside -max 445 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# scan, inputs west and outputs east
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asynchronous and feeds only the first stage of its two-flop synchroniser, so its wire is bounded rather than timed to a clock
set_max_delay -ignore_clock_latency 400 -from [get_ports rst_n]
# the synchroniser's first stage may sample the pin in either cycle, so the pin needs no hold check
set_false_path -hold -from [get_ports rst_n]
