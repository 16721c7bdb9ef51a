read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set file [open $::env(ECO_CHANGED_NETS)]
set nets [split [string trim [read $file]] \n]
close $file

set file [open $::env(ECO_SPARES)]
set spares [split [string trim [read $file]] \n]
close $file

# the area of the changed nets' pins, with a margin
set block [ord::get_db_block]
set area {}
foreach name $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    if { $area == {} } {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set area [list [expr { min([lindex $area 0], [$box xMin]) }] [expr { min([lindex $area 1], [$box yMin]) }] \
      [expr { max([lindex $area 2], [$box xMax]) }] [expr { max([lindex $area 3], [$box yMax]) }]]
  }
}
set margin [ord::microns_to_dbu 5]
set area [lmap value $area sign {-1 -1 1 1} { ord::dbu_to_microns [expr { $value + $sign * $margin }] }]

# the changed nets in one colour and the spares that the edit used in another
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net $nets {
    select -type Net -name $net -highlight 0
  }
  foreach spare $spares {
    select -type Inst -name $spare -highlight 1
  }
  save_image -area $area -width 1000 $::env(PICTURE)
}
gui::show $view false
