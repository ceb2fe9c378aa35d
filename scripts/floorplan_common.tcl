# Sourced by the floorplan checks of both levels; check_name heads every line they print.
set violations 0
proc violation { message } {
  puts "$::check_name: FAIL $message"
  incr ::violations
}
proc fact { message } {
  puts "$::check_name: $message"
}
proc verdict {} {
  if { $::violations > 0 } {
    puts "$::check_name: $::violations violations"
    exit 1
  }
  puts "$::check_name: pass"
  exit 0
}

# LOAD
# CHECK_DEF (with the flow's LEFs) or CHECK_DB; by default the flow's 3_place.odb
if { [info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne "" } {
  if { ![file exists $::env(CHECK_DEF)] } {
    puts "$check_name: FAIL no file $::env(CHECK_DEF)"
    exit 1
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  set source $::env(RESULTS_DIR)/3_place.odb
  if { [info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" } { set source $::env(CHECK_DB) }
  if { ![file exists $source] } {
    puts "$check_name: FAIL no file $source"
    exit 1
  }
  read_db $source
}
fact "layout $source"
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } { return [expr { $value / $::dbu }] }
set die [$block getDieArea]

proc overlap { a b } {
  return [expr { [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax] }]
}

proc rect { x_min y_min x_max y_max } {
  set box [odb::Rect]
  $box init $x_min $y_min $x_max $y_max
  return $box
}

# AREAS
# The overlap of two boxes as a new one, or "" where they do not overlap
proc intersection { a b } {
  if { ![overlap $a $b] } { return "" }
  return [rect [expr { max([$a xMin], [$b xMin]) }] [expr { max([$a yMin], [$b yMin]) }] \
    [expr { min([$a xMax], [$b xMax]) }] [expr { min([$a yMax], [$b yMax]) }]]
}

# Rows inside a region, less hard blockages, and the cells whose origin lies in it (fill and tap
# cells aside), in um2
proc placeable_area { region } {
  set area 0.0
  foreach row [$::block getRows] {
    set part [intersection [$row getBBox] $region]
    if { $part eq "" } continue
    set area [expr { $area + [um [$part dx]] * [um [$part dy]] }]
    foreach blockage [$::block getBlockages] {
      if { [$blockage isSoft] } continue
      set blocked [intersection [$blockage getBBox] $part]
      if { $blocked ne "" } { set area [expr { $area - [um [$blocked dx]] * [um [$blocked dy]] }] }
    }
  }
  return $area
}

proc cell_area { region } {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master getType] in { CORE_WELLTAP CORE_SPACER ENDCAP } } continue
    lassign [$inst getLocation] x y
    if { $x < [$region xMin] || $x >= [$region xMax] || $y < [$region yMin] || $y >= [$region yMax] } continue
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  return $area
}

# PINS
# The die edge a pin shape lies on, west and east before north and south at the corners
proc edge_of { box } {
  set edge ""
  if { [$box yMax] >= [$::die yMax] } { set edge north }
  if { [$box yMin] <= [$::die yMin] } { set edge south }
  if { [$box xMax] >= [$::die xMax] } { set edge east }
  if { [$box xMin] <= [$::die xMin] } { set edge west }
  return $edge
}

proc signal_bterms {} {
  return [lmap bterm [$::block getBTerms] {
    expr { [[$bterm getNet] getSigType] in { POWER GROUND } ? [continue] : $bterm }
  }]
}

proc pin_shapes { bterm } {
  set shapes {}
  foreach pin [$bterm getBPins] {
    lappend shapes {*}[$pin getBoxes]
  }
  return $shapes
}

# The pin shapes of a port on the wanted edge, with a violation for every other
proc shapes_on_edge { bterm wanted } {
  set name [$bterm getName]
  if { $wanted eq "" } {
    violation "pin $name has no edge in the interface"
    return {}
  }
  set shapes [pin_shapes $bterm]
  if { $shapes eq {} } {
    violation "pin $name is not placed"
  }
  set found {}
  foreach box $shapes {
    set edge [edge_of $box]
    if { $edge ne $wanted } {
      violation "pin $name on the [expr { $edge eq {} ? {inside} : $edge }] edge, not $wanted"
    } else {
      lappend found $box
    }
  }
  return $found
}

# SIGNAL WIRES
# Every layer a signal wire steps onto, vias by their top layer; a net wired outside the
# allowed layers (a regular expression) is a violation. Returns the layers found.
proc signal_wire_layers { allowed } {
  set wired {}
  foreach net [$::block getNets] {
    if { [$net getSigType] in { POWER GROUND } } continue
    set wire [$net getWire]
    if { $wire eq "NULL" } continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      set layers [list [[$decoder getLayer] getName]]
      if { $step == $odb::dbWireDecoder_TECH_VIA } {
        lappend layers [[[$decoder getTechVia] getTopLayer] getName]
      } elseif { $step == $odb::dbWireDecoder_VIA } {
        lappend layers [[[$decoder getVia] getTopLayer] getName]
      }
      set outside 0
      foreach layer $layers {
        dict incr wired $layer
        if { ![regexp $allowed $layer] } { set outside 1 }
      }
      if { $outside } {
        violation "net [$net getName] wired on [lindex $layers end]"
        break
      }
    }
  }
  return $wired
}

# SCAN CHAINS
# Traced from a scan_in port through the scan flops' SCD pins, buffers and delay cells, and the
# gates that scan_en opens, to a scan_out port
set scan_enable [$block findNet scan_en]

# The driver of a net, traced back through buffers and clock gates to a port's net
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } { return $net }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return $net }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
           && [[$iterm getMTerm] getName] in { A CLK GATE_CLK } } {
        set next [$iterm getNet]
      }
    }
    if { $next eq "" } { return $net }
    set net $next
  }
  return $net
}

# The clock port of a flop, or the net where the trace back ended
proc clock_of { flop } {
  set net [clock_root [[$flop findITerm CLK] getNet]]
  set ports [$net getBTerms]
  return [expr { $ports eq {} ? "net [$net getName]" : [[lindex $ports 0] getName] }]
}

# The net that drives this one through buffers alone
proc buffered_from { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return $net }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } { lappend inputs $iterm }
    }
    if { [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL" } { return $net }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

proc is_synchroniser { name } {
  foreach pattern $::synchronisers {
    if { [string match $pattern $name] } { return 1 }
  }
  return 0
}

# The next link of a chain after a net: the nearest SCD pin or scan_out port, searched through
# buffers, delay cells and the gates that scan_en opens (breadth first, so that a buffer on the
# functional loads of a register is not taken for the chain)
proc next_link { net } {
  set front [list $net]
  for { set depth 0 } { $depth < 16 && $front ne {} } { incr depth } {
    set later {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if { [string match {scan_out*} [$bterm getName]] } { return [list port $bterm] }
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" } { return [list flop [$iterm getInst]] }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } continue
        set inst [$iterm getInst]
        if { [$inst findITerm SCD] ne "NULL" || [[$inst getMaster] isBlock] } continue
        set outputs {}
        set others {}
        foreach term [$inst getITerms] {
          if { [$term isOutputSignal] } { lappend outputs $term }
          if { [$term isInputSignal] && $term ne $iterm && [buffered_from [$term getNet]] ne $::scan_enable } {
            lappend others $term
          }
        }
        if { [llength $outputs] == 1 && $others eq {} && [[lindex $outputs 0] getNet] ne "NULL" } {
          lappend later [[lindex $outputs 0] getNet]
        }
      }
    }
    set front $later
  }
  return {}
}

# Flops whose scan enable comes from scan_en
proc scan_flop_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    set enable [$inst findITerm SCE]
    if { $enable ne "NULL" && [$inst findITerm SCD] ne "NULL" && [$enable getNet] ne "NULL" \
         && [buffered_from [$enable getNet]] eq $::scan_enable } {
      incr count
    }
  }
  return $count
}

# Chain k from scan_in[k]: a violation where it misses scan_out[k] or meets a synchroniser.
# Returns its flops and the count of them on each clock.
proc hold_chain { k limit } {
  set net [[$::block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  set ended 0
  while { [llength $flops] <= $limit } {
    set link [next_link $net]
    if { $link eq {} } break
    lassign $link kind object
    if { $kind eq "port" } {
      set ended [expr { [$object getName] eq "scan_out\[$k\]" }]
      break
    }
    lappend flops $object
    set net [[$object findITerm Q] getNet]
  }
  if { !$ended } {
    violation "chain $k from scan_in\[$k\] does not reach scan_out\[$k\] (broken after [llength $flops] flops)"
  }
  set clocks {}
  foreach flop $flops {
    dict incr clocks [clock_of $flop]
    if { [is_synchroniser [$flop getName]] } {
      violation "chain $k runs through synchroniser register [$flop getName]"
    }
  }
  if { $flops ne {} && [is_synchroniser [[lindex $flops end] getName]] } {
    violation "chain $k ends on synchroniser register [[lindex $flops end] getName]"
  }
  set last [expr { $flops eq {} ? "none" : [[lindex $flops end] getName] }]
  fact "scan chain $k: [llength $flops] flops on [join [dict keys $clocks] {, }], last $last"
  return [list $flops $clocks]
}
