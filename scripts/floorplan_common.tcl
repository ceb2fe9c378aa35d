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
source [file join [file dirname [info script]] cell_state.tcl]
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
# functional loads of a register is not taken for the chain). A register that fans out to the
# whole compare array can reach its chain's next SCD pin 20 cells deep in its repair tree.
proc next_link { net } {
  set front [list $net]
  for { set depth 0 } { $depth < 64 && $front ne {} } { incr depth } {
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

# SPARE CELLS
# Free spares of the layout against SPARE_GROUPS and SPARE_RADIUS: at least seven free spares for
# each group, at least SPARE_GROUPS groups (spares within 20 um of each other), a free spare flop
# on each clock given, and every function cell whose centre lies in one of the boxes within
# SPARE_RADIUS of a free spare. A change that takes about ten spares from one or two groups
# leaves these met; a layout without spares, or with a group missing, breaks them.
proc hold_spares { boxes clocks } {
  set ::tie_names [tie_masters]
  if { [llength $::tie_names] < 2 } {
    violation "the tie cells are not known, so no spare can be told"
    return {}
  }
  foreach setting { SPARE_GROUPS SPARE_RADIUS } {
    if { ![info exists ::env($setting)] || ![string is double -strict $::env($setting)] } {
      violation "no setting $setting"
      return {}
    }
  }
  set radius [expr { $::env(SPARE_RADIUS) * $::dbu }]
  set wanted $::env(SPARE_GROUPS)

  # SORT THE CELLS
  set spares {}
  set function {}
  set masters [dict create]
  set flop_clocks [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [$master getType] in { CORE_WELLTAP CORE_SPACER ENDCAP } } continue
    set box [$inst getBBox]
    set point [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
    if { [is_free_spare $inst] } {
      lappend spares $point
      dict incr masters [$master getName]
      if { [$master isSequential] } {
        set net [clock_root [[$inst findITerm CLK] getNet]]
        dict incr flop_clocks [[lindex [$net getBTerms] 0] getName]
      }
    } else {
      lappend function $point
    }
  }

  # Ties whose every load is a free spare belong to the spares
  set spare_names [dict create]
  foreach point $spares { dict set spare_names [[lindex $point 2] getName] 1 }
  set ties 0
  set kept {}
  foreach point $function {
    set inst [lindex $point 2]
    set own 0
    if { [[$inst getMaster] getName] in $::tie_names } {
      set own 1
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } continue
        foreach load [[$iterm getNet] getITerms] {
          if { [$load getInst] ne $inst && ![dict exists $spare_names [[$load getInst] getName]] } { set own 0 }
        }
      }
    }
    if { $own } { incr ties } else { lappend kept $point }
  }
  set function $kept
  set in_use [llength [lsearch -all -glob [lmap point $function { [lindex $point 2] getName }] spare_*]]
  fact [format "cells: %d of the function (%d of them spares in use), %d free spares, %d ties of spares" \
    [llength $function] $in_use [llength $spares] $ties]
  set ::function_cells [llength $function]
  if { [info exists ::env(FUNCTION_CELLS_MAX)] && $::function_cells > $::env(FUNCTION_CELLS_MAX) } {
    violation "$::function_cells function cells, over the goal of $::env(FUNCTION_CELLS_MAX)"
  }
  set by_cell [join [lmap { name count } [lsort -stride 2 $masters] { expr { "$name $count" } }] {, }]
  fact "free spares by cell: [expr { $by_cell eq {} ? {none} : $by_cell }]"
  fact "free spare flops by clock: [expr { [dict size $flop_clocks] ? $flop_clocks : {none} }]"

  # COUNT
  if { [llength $spares] < 7 * $wanted } {
    violation "[llength $spares] free spares, fewer than 7 in each of SPARE_GROUPS = $wanted groups"
  }
  foreach clock $clocks {
    if { ![dict exists $flop_clocks $clock] } { violation "no free spare flop on $clock" }
  }

  # GROUPS
  # Spares in buckets of the link distance; a group grows through every bucket around its members
  set link [expr { 20.0 * $::dbu }]
  set buckets [dict create]
  foreach point $spares {
    lassign $point x y
    dict lappend buckets "[expr { int($x / $link) }] [expr { int($y / $link) }]" $point
  }
  set seen [dict create]
  set groups 0
  foreach point $spares {
    set name [[lindex $point 2] getName]
    if { [dict exists $seen $name] } continue
    incr groups
    dict set seen $name 1
    set front [list $point]
    while { $front ne {} } {
      set front [lassign $front here]
      lassign $here x y
      set i [expr { int($x / $link) }]
      set j [expr { int($y / $link) }]
      foreach di { -1 0 1 } {
        foreach dj { -1 0 1 } {
          set key "[expr { $i + $di }] [expr { $j + $dj }]"
          if { ![dict exists $buckets $key] } continue
          foreach other [dict get $buckets $key] {
            set other_name [[lindex $other 2] getName]
            if { [dict exists $seen $other_name] } continue
            if { hypot([lindex $other 0] - $x, [lindex $other 1] - $y) <= $link } {
              dict set seen $other_name 1
              lappend front $other
            }
          }
        }
      }
    }
  }
  fact "spare groups: $groups (SPARE_GROUPS = $wanted)"
  if { $groups < $wanted } {
    violation "$groups spare groups, fewer than SPARE_GROUPS = $wanted"
  }

  # SPACING
  # Free spares in buckets of the radius, so that a cell looks at the nine around its own
  set buckets [dict create]
  foreach point $spares {
    lassign $point x y
    dict lappend buckets "[expr { int($x / $radius) }] [expr { int($y / $radius) }]" $point
  }
  set covered 0
  set outside 0
  set farthest 0.0
  set misses 0
  foreach point $function {
    lassign $point x y inst
    set inside 0
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      if { $x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max } { set inside 1 }
    }
    if { !$inside } {
      incr outside
      continue
    }
    incr covered
    set nearest ""
    set i [expr { int($x / $radius) }]
    set j [expr { int($y / $radius) }]
    foreach di { -1 0 1 } {
      foreach dj { -1 0 1 } {
        set key "[expr { $i + $di }] [expr { $j + $dj }]"
        if { ![dict exists $buckets $key] } continue
        foreach other [dict get $buckets $key] {
          set distance [expr { hypot([lindex $other 0] - $x, [lindex $other 1] - $y) }]
          if { $nearest eq "" || $distance < $nearest } { set nearest $distance }
        }
      }
    }
    if { $nearest eq "" || $nearest > $radius } {
      incr misses
      if { $misses <= 5 } {
        violation [format "cell %s at (%.1f, %.1f) um has no free spare within %.0f um" [$inst getName] \
          [um $x] [um $y] $::env(SPARE_RADIUS)]
      }
      continue
    }
    set farthest [expr { max($farthest, $nearest) }]
  }
  if { $misses > 5 } {
    violation "[expr { $misses - 5 }] more cells with no free spare within $::env(SPARE_RADIUS) um"
  }
  fact [format "spare spacing: %d function cells held, farthest %.1f um from a free spare (limit %s um);\
 %d cells outside the held area" $covered [um $farthest] $::env(SPARE_RADIUS) $outside]
}
