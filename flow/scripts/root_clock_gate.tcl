# root clock gates beside the clock pin
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set y [[$block getCoreArea] yMin]
foreach iterm [[$clock_port getNet] getITerms] {
  set gate [$iterm getInst]
  if { [string match ICG* [[$gate getMaster] getName]] } {
    $gate setLocation [expr { $x - [[$gate getMaster] getWidth] / 2 }] $y
    utl::info FLW 921 "Root clock gate [$gate getName] moved beside the clock pin."
  }
}
