read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# the scan outputs exist only after stitching, so the comparison leaves them out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match {scan_out*} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical } {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
