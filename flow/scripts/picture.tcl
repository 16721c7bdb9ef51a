read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# the eight largest units of the first level, each in its own colour
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string first . $name] > 0 } {
    dict incr counts [string range $name 0 [expr { [string first . $name] - 1 }]]
  }
}
set units [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 15]

set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach {unit count} $units {
    select -type Inst -name "[regsub -all {[][\\*?]} $unit ?].*" -highlight $group
    incr group
  }
  gui::fit
  save_image -width 600 $::env(PICTURE)
}
gui::show $view false
