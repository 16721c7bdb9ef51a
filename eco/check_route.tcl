read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

drt::check_drc -output_file $::env(CHECK_REPORT)
set file [open $::env(CHECK_REPORT)]
set text [read $file]
close $file
set count [regexp -all -line {^violation type:} $text]
if { $count == 0 && [string trim $text] != "" } {
  utl::error FLW 981 "No violation could be counted in $::env(CHECK_REPORT), which is not empty."
}

set file [open $::env(CHECK_TABLE) a]
puts $file [format "%-12s %8d" $::env(CHECK_NAME) $count]
close $file
