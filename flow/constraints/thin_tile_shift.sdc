create_clock -name scan_clk -period 5000 [get_ports clk]

# shift mode holds scan_en high, so every flip-flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

set clock_name scan_clk
source [file join [file dirname [info script]] thin_tile_common.sdc]
