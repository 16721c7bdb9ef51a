source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

check_setup -verbose

# every supply pin on a net, and every grid shape joined
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open] > 0 } {
  utl::error FLW 941 "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]."
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
