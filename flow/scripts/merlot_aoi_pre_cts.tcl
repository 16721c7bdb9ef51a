source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# chains again on the final placement, ahead of the tree
# The chains are stitched on the quick placement without timing, and the timing-driven placement then
# moves the flops, after which the chains crossed the row slots 30 to 50 times at each M5 strap column.
# They are taken apart here and stitched again on the flops' legal places. The repair after the tree
# sees the new links.
set block [ord::get_db_block]

# clock pins count too, so that no buffer of a gated clock is taken for unused
proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_plain_buffer { inst } {
  string match BUF* [[$inst getMaster] getName]
}

proc output_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# each segment runs from a block's scan output to scan_out[k]: walked back from the port, past buffers
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[\d+\]$} [$bterm getName]] } {
    continue
  }
  set out_load $bterm
  set net [$bterm getNet]
  set driver [output_driver $net]
  while { $driver != "NULL" && [is_plain_buffer [$driver getInst]]
          && [llength [input_loads $net]] + [llength [$net getBTerms]] == 1 } {
    set out_load [[$driver getInst] findITerm A]
    set net [$out_load getNet]
    set driver [output_driver $net]
  }
  set links {}
  while { $driver != "NULL" && [is_plain_buffer [$driver getInst]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [output_driver $net]
  }
  while { $driver != "NULL" && [[[$driver getInst] getMaster] getType] != "BLOCK" } {
    if { [[$driver getMTerm] getName] != "QN" } {
      utl::error FLW 952 "The chain to [$bterm getName] breaks at net [$net getName]."
    }
    set link [[$driver getInst] findITerm SI]
    lappend links $link
    set net [$link getNet]
    set driver [output_driver $net]
    while { $driver != "NULL" && [is_plain_buffer [$driver getInst]] } {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [output_driver $net]
    }
  }
  if { $driver == "NULL" } {
    utl::error FLW 955 "The chain to [$bterm getName] starts at no block."
  }
  foreach link $links {
    set net [$link getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $link disconnect
    $net setDoNotTouch $held
  }
  # the port's own buffer is held against repair; its input moves here, and the hold stays
  set held 0
  if { $out_load != $bterm } {
    set held [[$out_load getInst] isDoNotTouch]
    [$out_load getInst] setDoNotTouch 0
  }
  $out_load disconnect
  $out_load connect $net
  if { $held } {
    [$out_load getInst] setDoNotTouch 1
  }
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
