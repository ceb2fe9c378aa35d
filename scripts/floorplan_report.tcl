# FLOORPLAN REPORT
# Reads a placed database (REPORT_DB, else the flow's 3_place.odb) or DEF (REPORT_DEF, with the
# flow's LEFs) and prints the outline, utilization, channels, macros, pin sides and layers.
if { [info exists ::env(REPORT_DEF)] } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
    if { $lef ne "" } { read_lef $lef }
  }
  read_def $::env(REPORT_DEF)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
  if { [info exists ::env(REPORT_DB)] } { set database $::env(REPORT_DB) }
  read_db $database
}

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } { return [expr { $value / $::dbu }] }
proc area { box } { return [expr { [$box dx] / $::dbu * [$box dy] / $::dbu }] }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
puts [format "die        %.2f x %.2f um, %.4f mm2" [um [$die dx]] [um [$die dy]] [expr { [area $die] / 1e6 }]]
puts [format "core       (%.2f, %.2f) to (%.2f, %.2f) um" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts [format "site       %s %.2f x %.2f um, %d rows" [$site getName] [um [$site getWidth]] [um [$site getHeight]] [llength [$block getRows]]]

# UTILIZATION
# Placeable area: the rows' sites, less what macros and hard blockages cover.
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr { $row_area + [area [$row getBBox]] }]
}
# Free spares and the ties that serve only them are counted apart from the function's cells
source [file join [file dirname [info script]] cell_state.tcl]
set ::tie_names [tie_masters]
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros {}
set flops 0
set spares 0
set spare_area 0.0
set spare_names [dict create]
set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area [$inst getBBox]] }]
    lappend macros $inst
    continue
  }
  if { [$master isFiller] || [$master getType] in { CORE_WELLTAP CORE_SPACER ENDCAP } } continue
  if { [string match *decap* [$master getName]] || [string match *fill* [$master getName]] } continue
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [is_free_spare $inst] } {
    incr spares
    dict set spare_names [$inst getName] 1
    set spare_area [expr { $spare_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    continue
  }
  if { [$master getName] in $::tie_names } { lappend ties $inst }
  incr cells
  if { [$master isSequential] } { incr flops }
}
set spare_ties 0
foreach inst $ties {
  set own 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } continue
    foreach load [[$iterm getNet] getITerms] {
      if { [$load getInst] ne $inst && ![dict exists $spare_names [[$load getInst] getName]] } { set own 0 }
    }
  }
  if { $own } {
    incr spare_ties
    incr cells -1
    set spare_area [expr { $spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] }]
  }
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set blocked [expr { $blocked + [area [$blockage getBBox]] }]
  }
}
set placeable [expr { $row_area - $blocked }]
puts [format "cells      %d placed, %d sequential, %.0f um2 (%.1f um2 a cell)" $cells $flops \
  [expr { $cell_area - $spare_area }] [expr { ($cell_area - $spare_area) / max($cells, 1) }]]
puts [format "spares     %d free spare cells and %d ties of them, %.0f um2 (%.2f%% of the cells)" $spares $spare_ties \
  $spare_area [expr { 100.0 * $spares / max($cells, 1) }]]
puts [format "macros     %d, %.4f mm2" [llength $macros] [expr { $macro_area / 1e6 }]]
puts [format "placeable  %.4f mm2 of rows, %.4f mm2 under hard blockages" [expr { $row_area / 1e6 }] [expr { $blocked / 1e6 }]]
puts [format "utilization %.1f %% of the placeable area; %.1f %% of the core with macros" \
  [expr { 100 * $cell_area / $placeable }] [expr { 100 * ($cell_area + $macro_area) / [area $core] }]]

# MACROS
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $macros] {
  set box [$inst getBBox]
  puts [format "macro      %-40s %-3s (%.2f, %.2f) to (%.2f, %.2f) um %s" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getPlacementStatus]]
}

# CHANNELS
# Facing macro edges: side by side where their heights overlap, one above the other where their
# widths do.
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set x_overlap [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
    set y_overlap [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
    set names "[[lindex $macros $i] getName] / [[lindex $macros $j] getName]"
    if { $y_overlap > 0 } {
      set gap [expr { max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]) }]
      puts [format "channel    %.2f um wide, %.2f um long, between %s" [um $gap] [um $y_overlap] $names]
    } elseif { $x_overlap > 0 } {
      set gap [expr { max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]) }]
      puts [format "channel    %.2f um tall, %.2f um long, between %s" [um $gap] [um $x_overlap] $names]
    }
  }
}

# PIN SIDES
# Each bus by the die edge that holds its pins, with their span along it.
set sides {}
foreach bterm [$block getBTerms] {
  set bus [regsub {\[[0-9]+\]$} [$bterm getName] ""]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { $y >= [$die yMax] - [$box dy] } {
        set side north
        set along $x
      } elseif { $y <= [$die yMin] + [$box dy] } {
        set side south
        set along $x
      } elseif { $x >= [$die xMax] - [$box dx] } {
        set side east
        set along $y
      } elseif { $x <= [$die xMin] + [$box dx] } {
        set side west
        set along $y
      } else {
        set side inside
        set along $x
      }
      dict lappend sides "$bus $side [[$box getTechLayer] getName]" $along
    }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    dict lappend sides "$bus unplaced -" 0
  }
}
foreach key [lsort [dict keys $sides]] {
  set spots [dict get $sides $key]
  lassign $key bus side layer
  puts [format "pins       %-14s %-8s %-9s %4d from %8.2f to %8.2f um" $bus $side $layer [llength $spots] \
    [um [tcl::mathfunc::min {*}$spots]] [um [tcl::mathfunc::max {*}$spots]]]
}

# LAYERS
set signal_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } continue
  set wire [$net getWire]
  if { $wire eq "NULL" } continue
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] } { dict incr signal_layers [[$shape getTechLayer] getName] }
  }
}
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "routing    signal layers $lowest to $highest (set); wired so far: [lsort [dict keys $signal_layers]]"
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } { dict incr layers [[$shape getTechLayer] getName] }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict incr pin_layers [[$box getTechLayer] getName] }
    }
  }
  puts "grid       [$net getName]: [lmap {layer count} $layers { format {%s %d} $layer $count }]; pins on [dict keys $pin_layers]"
}
