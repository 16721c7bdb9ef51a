read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_patch.def
set block [ord::get_db_block]

set file [open $::env(ECO_CHANGED_NETS)]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 971 "Changed net $name is not in the patched design."
  }
  dict set changed $name 1
}
close $file

# The router moves any regular wire in its way, clock trunks too, so in this scratch session every net
# but the changed ones becomes special, with its shapes as special wires. Only the changed nets' wiring
# is taken back into the patched DEF.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set point [$shape getViaXY]
        odb::dbSBox_create $swire $via [lindex $point 0] [lindex $point 1] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets $held, changed nets [dict size $changed]"

# route on the flow's layers, without timing, since the session has no libraries
set top_layer $::env(MAX_ROUTING_LAYER)
if { [info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) != "" } {
  set top_layer $::env(ECO_TOP_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -critical_nets_percentage 0 -guide_file $::env(RESULTS_DIR)/5_2_route.guide
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer

write_def $::env(RESULTS_DIR)/5_2_route.def
