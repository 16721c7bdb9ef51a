create_clock -name clk -period 888.89 [get_ports clk]

# scan_en is left free here, so that shift paths are timed at the core period and get hold repair too
set clock_name clk
source [file join [file dirname [info script]] thin_tile_common.sdc]
