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
# The SPARE_HCLK_FLOPS register groups with the most hclk flops within the radius take hclk, the
# others clk_core. The AHB slave and the bridges' fabric sides lie below the tables.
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

set hclk [[$block findBTerm hclk] getNet]
set hclk_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || ![[$inst getMaster] isSequential] } continue
  if { [port_net_of $clock] eq $hclk } {
    lappend hclk_flops [$inst getLocation]
  }
}
set reach [expr { $::env(SPARE_RADIUS) * [$block getDbUnitsPerMicron] }]
set ranked {}
foreach area $areas {
  foreach point [spare_lattice $area $reach] {
    lassign $point x y kind
    if { $kind ne "register" } continue
    set near 0
    foreach flop $hclk_flops {
      if { hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y) <= $reach } { incr near }
    }
    lappend ranked [list $near $x $y]
  }
}
set ::hclk_points [lmap entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 $::env(SPARE_HCLK_FLOPS)-1] {
  lrange $entry 1 2
}]

proc top_clock { x y } {
  set port [expr { [list $x $y] in $::hclk_points ? "hclk" : "clk_core" }]
  return [[[ord::get_db_block] findBTerm $port] getNet]
}
spare_build $block $areas $::env(SPARE_RADIUS) top_clock
