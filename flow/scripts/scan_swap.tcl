set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each plain flop becomes the scan flop of the same size and threshold, under the same name
set swapped 0
foreach flop [$block getInsts] {
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> size vt] } {
    continue
  }
  set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$flop getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$flop findITerm $term] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {term net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops for scan flops."

# a flop left plain would break a chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] } {
    utl::warn FLW 902 "[$inst getName] ([$master getName]) has no scan twin."
  }
}
