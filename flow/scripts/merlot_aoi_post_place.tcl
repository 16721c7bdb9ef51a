# a kept buffer at every port that switches
# Timing-driven placement removed the buffer that port buffering had put on m_axis_tready, and left the port
# driving a gate, which sign-off does not accept. Ports found without a buffer get one again, and every port
# buffer is kept from later repair.
set block [ord::get_db_block]

proc is_buffer { inst } {
  string match BUF* [[$inst getMaster] getName]
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getName] == "clk" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set others {}
  set tied 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match TIE* [[$inst getMaster] getName]] } {
      set tied 1
    } elseif { ![is_buffer $inst] } {
      lappend others $inst
    }
  }
  if { $tied } {
    continue
  }
  if { [llength $others] > 0 } {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer -net_name port_net
    incr added
    set net [$bterm getNet]
  }
  foreach iterm [$net getITerms] {
    if { [is_buffer [$iterm getInst]] } {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 951 "$added port buffers added again, $kept kept from repair."

# record groups and the reset's anchors released after global placement
# The bands hold the record groups through global placement only. Kept for the rest of the flow, they
# also kept out the hold buffers of rec_* into the relay entries, which then sat in the rows just beyond
# the bands, where the first route overflowed by a track beside column 1 on two placements.
set released 0
set anchors 0
foreach group [$block getGroups] {
  if { [string match reset_* [$group getName]] } {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    incr anchors
  } elseif { [string match record_* [$group getName]] } {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if { $region != "NULL" } {
      odb::dbRegion_destroy $region
    }
    incr released
  }
}
if { $released != 8 || $anchors != 5 } {
  utl::error FLW 956 "Expected the 8 record groups and 5 reset anchors after global placement, found $released and $anchors."
}
utl::info FLW 957 "Record groups and reset anchors released."

