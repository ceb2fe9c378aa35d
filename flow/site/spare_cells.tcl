# SPARE CELL GROUPS
# Shared by both levels' spare steps. Two group kinds alternate over a lattice: one of logic
# gates, one with a scan flop and the cells of a hold or antenna fix. Every input is tied, the
# outputs stay open.
set ::spare_groups {
  gates { sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_xnor2_1
          sg13g2_mux2_1 sg13g2_inv_1 }
  register { sg13g2_sdfrbpq_1 sg13g2_antennanp sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nand2_1
             sg13g2_inv_1 sg13g2_buf_1 sg13g2_dlygate4sd3_1 }
}
set ::spare_ties { low { sg13g2_tielo L_LO } high { sg13g2_tiehi L_HI } }
set ::spare_tie_fanout 8

# Keep-out of a macro: its box and every hard blockage that touches it
proc spare_keepout { block macro } {
  set box [$macro getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } continue
    set other [$blockage getBBox]
    if { [$other xMin] <= [$box xMax] && [$other xMax] >= [$box xMin] \
         && [$other yMin] <= [$box yMax] && [$other yMax] >= [$box yMin] } {
      set x_min [expr { min($x_min, [$other xMin]) }]
      set y_min [expr { min($y_min, [$other yMin]) }]
      set x_max [expr { max($x_max, [$other xMax]) }]
      set y_max [expr { max($y_max, [$other yMax]) }]
    }
  }
  return [list $x_min $y_min $x_max $y_max]
}

# Group points of one area: the fewest rows and columns of an even grid that bring every point of
# the area within the radius of a grid point, each with its kind in checkerboard order
proc spare_lattice { area radius } {
  lassign $area x_min y_min x_max y_max
  set width [expr { double($x_max - $x_min) }]
  set height [expr { double($y_max - $y_min) }]
  set first [expr { int(ceil($height / (2.0 * $radius))) }]
  if { $height / (2.0 * $first) >= $radius } { incr first }
  set best {}
  for { set rows $first } { $rows <= $first + 3 } { incr rows } {
    set half_height [expr { $height / (2.0 * $rows) }]
    set half_width [expr { sqrt($radius * $radius - $half_height * $half_height) }]
    set columns [expr { max(1, int(ceil($width / (2.0 * $half_width)))) }]
    if { $best eq {} || $rows * $columns < [lindex $best 0] * [lindex $best 1] } {
      set best [list $rows $columns]
    }
  }
  lassign $best rows columns
  set points {}
  for { set j 0 } { $j < $rows } { incr j } {
    for { set i 0 } { $i < $columns } { incr i } {
      set x [expr { round($x_min + ($i + 0.5) * $width / $columns) }]
      set y [expr { round($y_min + ($j + 0.5) * $height / $rows) }]
      lappend points [list $x $y [expr { ($i + $j) % 2 ? "register" : "gates" }]]
    }
  }
  return $points
}

# Boxes that no spare may overlap: macros, hard blockages and every fixed or firm cell
proc spare_obstacles { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in { FIRM FIXED LOCKED COVER } } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_free { x_min y_min x_max y_max } {
  foreach box $::spare_taken {
    lassign $box a_min b_min a_max b_max
    if { $x_min < $a_max && $x_max > $a_min && $y_min < $b_max && $y_max > $b_min } { return 0 }
  }
  return 1
}

# Two neighbouring rows near the point with room for both halves of the group, nearest first.
# Returns the two rows and the x of both halves' first cells, or {} where none is found.
proc spare_spot { block x y widths } {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { abs([$box yMin] - $y) < 40 * [$box dy] } { lappend rows $row }
  }
  set by_y [dict create]
  foreach row $rows {
    dict lappend by_y [[$row getBBox] yMin] $row
  }
  set candidates {}
  set step [expr { 4 * $site_width }]
  set span [tcl::mathfunc::max {*}$widths]
  foreach row $rows {
    set box [$row getBBox]
    if { ![dict exists $by_y [$box yMax]] } continue
    foreach above [dict get $by_y [$box yMax]] {
      set upper [$above getBBox]
      set low [expr { max([$box xMin], [$upper xMin]) }]
      set high [expr { min([$box xMax], [$upper xMax]) }]
      if { $high - $low < $span } continue
      for { set offset 0 } { $offset <= 160 * $step } { incr offset $step } {
        foreach sign { 1 -1 } {
          if { $offset == 0 && $sign < 0 } continue
          set start [expr { $x + $sign * $offset - $span / 2 }]
          set start [expr { $low + (($start - $low) / $site_width) * $site_width }]
          if { $start < $low || $start + $span > $high } continue
          set distance [expr { hypot($start + $span / 2 - $x, [$box yMax] - $y) }]
          lappend candidates [list $distance [list $row $above] $start]
        }
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance pair start
    set free 1
    foreach row $pair width $widths {
      set box [$row getBBox]
      if { ![spare_free $start [$box yMin] [expr { $start + $width }] [$box yMax]] } { set free 0 }
    }
    if { $free } {
      return [list $pair $start]
    }
  }
  return {}
}

# One group at a point: its cells and ties created, tied and placed firm in two rows. Gates get
# dont_touch; the flop stays free, since the tree builder stops on a dont_touch flop.
proc spare_group { block index x y kind clock_net } {
  set db [ord::get_db]
  lassign [dict get $::spare_ties low] tie_low low_pin
  lassign [dict get $::spare_ties high] tie_high high_pin
  set cells {}
  set number 0
  foreach name [dict get $::spare_groups $kind] {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      utl::error FLW 80 "spare cell $name not in the library"
    }
    set inst [odb::dbInst_create $block $master "spare_${index}_[regsub {^sg13g2_} $name {}]_$number"]
    lappend cells $inst
    incr number
  }

  # TIES
  set low_net [odb::dbNet_create $block "spare_${index}_low"]
  set high_net [odb::dbNet_create $block "spare_${index}_high"]
  set low [odb::dbInst_create $block [$db findMaster $tie_low] "spare_${index}_tielo"]
  set high [odb::dbInst_create $block [$db findMaster $tie_high] "spare_${index}_tiehi"]
  [$low findITerm $low_pin] connect $low_net
  [$high findITerm $high_pin] connect $high_net
  set loads [dict create low 0 high 0]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } continue
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "CLK" } {
        $iterm connect $clock_net
        continue
      }
      # reset held inactive
      set level [expr { $pin eq "RESET_B" || [dict get $loads low] >= $::spare_tie_fanout ? "high" : "low" }]
      if { [dict get $loads $level] >= $::spare_tie_fanout } {
        utl::error FLW 81 "spare group $index has more inputs than its two ties may drive"
      }
      $iterm connect [expr { $level eq "low" ? $low_net : $high_net }]
      dict incr loads $level
    }
    if { [$inst findITerm CLK] eq "NULL" } {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # PLACE
  # Widest first into the emptier of two rows
  set all [concat [list $low $high] $cells]
  set halves {{} {}}
  set widths {0 0}
  foreach inst [lsort -command { apply { { a b } {
      expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] } } } } $all] {
    set side [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset halves $side [concat [lindex $halves $side] [list $inst]]
    lset widths $side [expr { [lindex $widths $side] + [[$inst getMaster] getWidth] }]
  }
  set spot [spare_spot $block $x $y $widths]
  if { $spot eq {} } {
    utl::error FLW 82 "no room for spare group $index near ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }]) um"
  }
  lassign $spot pair start
  foreach row $pair half $halves width $widths {
    set next $start
    foreach inst $half {
      $inst setOrient [$row getOrient]
      $inst setLocation $next [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      incr next [[$inst getMaster] getWidth]
    }
    lappend ::spare_taken [list $start [[$row getBBox] yMin] [expr { $start + $width }] [[$row getBBox] yMax]]
  }

  # A fence that holds the point keeps the group too
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        set group [lindex [$region getGroups] 0]
        if { $group ne "" } {
          foreach inst $all { $group addInst $inst }
        }
      }
    }
  }
  return [llength $cells]
}

# Groups over every area, each with the clock that clock_of_point gives at its point
proc spare_build { block areas radius clock_of_point } {
  set ::spare_taken [spare_obstacles $block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set cells 0
  set kinds [dict create]
  foreach area $areas {
    foreach point [spare_lattice $area [expr { $radius * $dbu }]] {
      lassign $point x y kind
      set clock_net [{*}$clock_of_point $x $y]
      incr cells [spare_group $block $index $x $y $kind $clock_net]
      dict lappend kinds $kind $index
      if { $kind eq "register" } {
        puts [format "Spare group %d: register, on %s, at (%.1f, %.1f) um" $index [$clock_net getName] \
          [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      }
      incr index
    }
  }
  set counts [lmap kind { gates register } {
    expr { [dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0 }
  }]
  puts "Spare cells: $cells in $index groups ([lindex $counts 0] of gates, [lindex $counts 1] with a flop),\
 $index tie pairs"
  if { [info exists ::env(SPARE_GROUPS)] && $index != $::env(SPARE_GROUPS) } {
    utl::error FLW 83 "$index spare groups, not SPARE_GROUPS = $::env(SPARE_GROUPS)"
  }
}
