source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# chains again on the final placement, ahead of the tree
# The chains are stitched on the quick placement without timing, and the timing-driven placement then
# moves the flops, after which the chains crossed the row slots 30 to 50 times at each M5 strap column.
# They are taken apart here and stitched again on the flops' legal places. The repair after the tree
# sees the new links.
set block [ord::get_db_block]

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_plain_buffer { inst } {
  string match BUF* [[$inst getMaster] getName]
}

# the next scan input on a net, or the block's scan input that ends the segment, past buffers
proc chain_load { net } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach load [input_loads $net] {
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if { [[$inst getMaster] getType] == "BLOCK" && [string match scan_in* $pin] } {
        return [list entry $load]
      } elseif { $pin == "SI" } {
        return [list link $load]
      } elseif { [is_plain_buffer $inst] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[\d+\]$} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set loads [input_loads $net]
  while { [llength $loads] == 1 && [is_plain_buffer [[lindex $loads 0] getInst]] } {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [input_loads $net]
  }
  set in_net $net
  set links {}
  while { 1 } {
    lassign [chain_load $net] kind load
    if { $kind == "entry" } {
      break
    } elseif { $kind != "link" } {
      utl::error FLW 952 "The chain from [$bterm getName] breaks at net [$net getName]."
    }
    lappend links $load
    set net [[[$load getInst] findITerm QN] getNet]
  }
  foreach link $links {
    $link disconnect
  }
  $load disconnect
  $load connect $in_net
  utl::info FLW 953 "[$bterm getName]: [llength $links] flops taken out of the chain."
}

# buffers that served links alone
set removed 1
set dropped 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { [is_plain_buffer $inst] && ![$inst isDoNotTouch] } {
      set net [[$inst findITerm Y] getNet]
      if { $net == "NULL" || ([llength [input_loads $net]] == 0 && [llength [$net getBTerms]] == 0) } {
        odb::dbInst_destroy $inst
        if { $net != "NULL" } {
          odb::dbNet_destroy $net
        }
        set removed 1
        incr dropped
      }
    }
  }
}
utl::info FLW 954 "$dropped buffers without loads removed."
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
