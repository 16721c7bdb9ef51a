create_clock -name clk -period 888.89 [get_ports clk]

# scan_en is left free here, so that shift paths are timed at the core period and get hold repair too
set clock_name clk

# the flow reads a copy of this file from its results folder, where the shared part is found through the design folder
set shared [file join [file dirname [info script]] thin_tile_common.sdc]
if {![file exists $shared]} {
    set shared [file join $::env(DESIGN_DIR) .. constraints thin_tile_common.sdc]
}
source $shared
