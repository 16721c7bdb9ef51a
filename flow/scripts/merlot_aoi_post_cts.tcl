# the top's own registers later by one buffer on their branches
# The tree balances each tile by the insertion delay in its views, which falls about 20 ps short of the tile's
# routed tree at the slow corner, so the tiles' registers were clocked 35 to 50 ps after the top's. The net that
# feeds the tiles' leaf buffers also feeds the branches to the top's registers, and a strong buffer ahead of
# those branches brings the top's registers to the tiles' arrival.
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

set leaves {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set leaf [driver_of [[$inst findITerm clk] getNet]]
    if { $leaf != "NULL" && $leaf ni $leaves } {
      lappend leaves $leaf
    }
  }
}
set shared [lsort -unique [lmap leaf $leaves { [[$leaf findITerm A] getNet] getName }]]
if { [llength $shared] != 1 } {
  utl::error FLW 941 "The tiles' leaf buffers hang on [llength $shared] nets, not one: $shared."
}

set net [$block findNet [lindex $shared 0]]
set branches {}
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] ni $leaves } {
    lappend branches "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set delay_buffers 1
for { set k 0 } { $k < $delay_buffers } { incr k } {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $branches] \
    -buffer_name clkdelay_$k -net_name clkdelay_$k
}
utl::info FLW 942 "[llength $branches] branches of [$net getName] delayed by $delay_buffers buffers."

source $::env(FLOW_SCRIPTS)/post_cts.tcl
