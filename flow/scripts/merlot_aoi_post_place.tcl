# port buffers stay as placed
# Repair after global routing once folded the buffer of m_axis_tready into a rebuilt gate and left the port
# driving logic directly, so the buffers that port buffering placed are kept from repair.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getName] == "clk" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 951 "$kept port buffers kept from repair."
