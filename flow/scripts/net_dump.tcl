# Connectivity of a database for flow/scripts/spine_crossings.py: a line for each port (B name
# direction net), each instance (I name master type) and each of its signal pins (P pin direction net).
# It reads a database (NET_DUMP_DB), or a netlist (NET_DUMP_NETLIST, top NET_DUMP_TOP) with the LEF files
# of NET_DUMP_LEFS, technology first.
if { [info exists ::env(NET_DUMP_DB)] } {
  read_db $::env(NET_DUMP_DB)
} else {
  set lefs $::env(NET_DUMP_LEFS)
  read_lef -tech [lindex $lefs 0]
  foreach lef [lrange $lefs 1 end] { read_lef -library $lef }
  read_verilog $::env(NET_DUMP_NETLIST)
  link_design $::env(NET_DUMP_TOP)
}
set out [open $::env(NET_DUMP_OUT) w]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
  puts $out "B [$bterm getName] [$bterm getIoType] [$net getName]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "I [$inst getName] [$master getName] [$master getType]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
}
close $out
