create_clock -name clk -period 888.89 [get_ports clk]

# functional mode holds scan_en low, so scan inputs and clock gate test enables carry no paths
set_case_analysis 0 [get_ports scan_en]

set clock_name clk
source [file join [file dirname [info script]] thin_tile_common.sdc]
