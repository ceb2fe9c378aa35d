# HOT SPOT OF A GLOBAL ROUTE
# Cells in HOT_SPOT_BOX {x1 y1 x2 y2} um of HOT_SPOT_DB and the nets whose route guides cross it.
# The netlist is flat, so a logic cell is named by the units of the registers, macros and ports
# that start and end its paths; a register by its own unit.
read_db $::env(HOT_SPOT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { [llength $::env(HOT_SPOT_BOX)] != 4 } {
  error "hot_spot.tcl: HOT_SPOT_BOX must be x1 y1 x2 y2 in um, not '$::env(HOT_SPOT_BOX)'"
}
lassign [lmap value $::env(HOT_SPOT_BOX) { expr { round($value * $dbu) } }] x1 y1 x2 y2

proc overlaps { box } {
  upvar x1 x1 y1 y1 x2 x2 y2 y2
  return [expr { [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2 }]
}

# UNITS
# u_name.register or u_name.g_bank[n].register; anything else by its own name
proc unit { inst } {
  if { [regexp {^(u_[a-z_]+)\.(g_bank\\\[\d\\\]\.)?([a-z_]+)} [$inst getName] -> top bank name] } {
    return "$top.[string map {\\ {}} $bank]$name"
  }
  return [$inst getName]
}
proc endpoint { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] || [$master isBlock] }]
}

# Units at the far ends of a cell's paths, forward (outputs) or backward (inputs)
proc reach { inst forward } {
  upvar #0 reached_$forward reached
  if { [info exists reached($inst)] } { return $reached($inst) }
  set reached($inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if { ($forward && ![$iterm isOutputSignal]) || (!$forward && ![$iterm isInputSignal]) } continue
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    foreach bterm [$net getBTerms] { lappend found "port:[regsub {\[.*} [$bterm getName] {}]" }
    foreach other [$net getITerms] {
      if { ($forward && ![$other isInputSignal]) || (!$forward && ![$other isOutputSignal]) } continue
      set next [$other getInst]
      if { [endpoint $next] } { lappend found [unit $next] } else { lappend found {*}[reach $next $forward] }
    }
  }
  set reached($inst) [lsort -unique $found]
  return $reached($inst)
}
proc brief { units } {
  if { [llength $units] > 4 } { return "[join [lrange $units 0 3] {, }] and [expr { [llength $units] - 4 }] more" }
  return [join $units {, }]
}
proc kind { inst } {
  if { [endpoint $inst] } { return "register or macro [unit $inst]" }
  return "logic from [brief [reach $inst 0]] to [brief [reach $inst 1]]"
}
proc table { title counts } {
  puts $title
  foreach { name count } [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "  %5d  %s" $count $name]
  }
}

# CELLS
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master getType] in { CORE_WELLTAP CORE_SPACER ENDCAP } } continue
  if { [overlaps [$inst getBBox]] } { dict incr cells [kind $inst] }
}

# NETS
set nets [dict create]
set layers [dict create]
set guided 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } continue
  set guides [$net getGuides]
  if { [llength $guides] } { incr guided }
  set crossing {}
  foreach guide $guides {
    if { [overlaps [$guide getBox]] } { lappend crossing [[$guide getLayer] getName] }
  }
  if { $crossing eq {} } continue
  foreach layer [lsort -unique $crossing] { dict incr layers $layer }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  dict incr nets [expr { $driver eq "" ? "driven by a port" : "driven by [kind $driver]" }]
}
if { $guided == 0 } {
  error "hot_spot.tcl: $::env(HOT_SPOT_DB) holds no route guides; give a database after global routing"
}

proc total { counts } { return [tcl::mathop::+ 0 {*}[dict values $counts]] }
puts "Hot spot $::env(HOT_SPOT_BOX) um of $::env(HOT_SPOT_DB)"
table "cells in the box: [total $cells]" $cells
table "nets with guides in the box: [total $nets]" $nets
table "nets by layer of their guides in the box" $layers
