# SPARE CELLS
# Groups over the centre, below and above the step tables, in both strips and in the band, made
# after the chains are stitched and before the tree. The edge rows are left out: their port
# buffers stand under their ports, far from the centre, and a fix there is not expected.
source [file join [file dirname [info script]] .. site spare_cells.tcl]

set block [ord::get_db_block]
set west_site [[$block findInst u_site1] getBBox]
set east_site [[$block findInst u_site2] getBBox]
set tables {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match u_site* [$inst getName]] } {
    lappend tables [$inst getBBox]
  }
}
lassign [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $tables] west_table east_table

# AREAS
set centre_west [$west_site xMax]
set centre_east [$east_site xMin]
set bottom [$west_site yMin]
set top [$west_site yMax]
set areas [list \
  [list $centre_west $bottom $centre_east [$west_table yMin]] \
  [list $centre_west [$west_table yMax] $centre_east $top] \
  [list $centre_west [$west_table yMin] [$west_table xMin] [$west_table yMax]] \
  [list [$west_table xMax] [$west_table yMin] [$east_table xMin] [$west_table yMax]] \
  [list [$east_table xMax] [$west_table yMin] $centre_east [$west_table yMax]]]

# CLOCK OF A GROUP
# The clock of most function flops within the radius; a group among the AHB and FIFO write
# registers gets hclk.
proc port_net_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] { return $net }
    set next "NULL"
    foreach other [$net getITerms] {
      if { ![$other isOutputSignal] } continue
      foreach input [[$other getInst] getITerms] {
        if { [$input isInputSignal] && [[$input getMTerm] getName] in { A CLK } } { set next [$input getNet] }
      }
    }
    set net $next
  }
  return "NULL"
}

set ::flop_clocks {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || ![[$inst getMaster] isSequential] } continue
  set net [port_net_of $clock]
  if { $net eq "NULL" } continue
  lassign [$inst getLocation] x y
  lappend ::flop_clocks [list $x $y $net]
}

proc top_clock { x y } {
  set reach [expr { $::env(SPARE_RADIUS) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set votes [dict create]
  foreach flop $::flop_clocks {
    lassign $flop flop_x flop_y net
    if { hypot($flop_x - $x, $flop_y - $y) <= $reach } { dict incr votes $net }
  }
  set core [[[ord::get_db_block] findBTerm clk_core] getNet]
  set best $core
  dict for { net count } $votes {
    if { $count > [expr { [dict exists $votes $best] ? [dict get $votes $best] : 0 }] } { set best $net }
  }
  return $best
}
spare_build $block $areas $::env(SPARE_RADIUS) top_clock
