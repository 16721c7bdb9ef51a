read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_3_splice.def
set block [ord::get_db_block]

# a DEF holds no core area: the start's is taken over
set file [open $::env(RESULTS_DIR)/5_1_patch.core]
lassign [string trim [read $file]] x1 y1 x2 y2
close $file
$block setCoreArea [odb::Rect $x1 $y1 $x2 $y2]

# the reader and the writer take a group's members in opposite orders, so they are turned round
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  foreach inst [lreverse $members] {
    $group addInst $inst
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
