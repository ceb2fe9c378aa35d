# ROUTING CAPACITY BY REGION
# Every signal between the logic and the lower banks, and the south pins, crosses the upper bank
# row through the gap between banks 0 and 1 (SITE_BANK_GAP); the first global route counted 225
# nets there. The gaps and the band between them form a corridor free of cells (macros.tcl), and
# the macros' pin halos (four rows on the pin side) hold no cells either. Over cell rows Metal2
# keeps 65% of its capacity back for pin access and Metal3 30% (routing.tcl gives the reason for
# that figure); where no cells stand nothing needs to be held back. A region adjustment can only
# cut capacity, so the layer figures are taken off here and the same shares cut by region. In the
# pin halos the pins escape onto Metal3 beside the wires that pass them: with 30% held back, the
# first global route of the 90 um gap overflowed Metal3 by one track at each corner of the
# corridor's mouth.
# The placer keeps the layer figures: without Metal3's, it packed the search logic under the
# north pins until Metal3 overflowed there.
# Run it once a session: a second adjustment of a region compounds with the first.
set metal2_cut 0.65
set metal3_cut 0.3
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_halo [expr { 4 * $row_height }]
set side_halo $row_height

# CORRIDOR
# The gaps between the two banks of each row and the band between them
set gaps {}
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *2P_512x32* [[$inst getMaster] getName]] } {
    lappend banks [$inst getBBox]
  }
}
foreach a $banks {
  foreach b $banks {
    if { [$a yMin] == [$b yMin] && [$a xMax] < [$b xMin] } {
      lappend gaps [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
    }
  }
}
if { [llength $gaps] != 2 || [lindex $gaps 0 0] != [lindex $gaps 1 0] || [lindex $gaps 0 2] != [lindex $gaps 1 2] } {
  error "gap_routing.tcl: expected 2 gaps between the banks, one above the other"
}
set corridor [list [lindex $gaps 0 0] [$die yMin] [lindex $gaps 0 2] \
  [tcl::mathfunc::max [lindex $gaps 0 3] [lindex $gaps 1 3]]]

# PIN HALOS
# One strip for each row of macros with the same pin edge, from the first macro's west side halo
# to the last one's east side halo
set strips [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set span [list [$box yMax] [expr { [$box yMax] + $pin_halo }]]
  } else {
    set span [list [expr { [$box yMin] - $pin_halo }] [$box yMin]]
  }
  set x1 [expr { max([$die xMin], [$box xMin] - $side_halo) }]
  set x2 [expr { min([$die xMax], [$box xMax] + $side_halo) }]
  if { [dict exists $strips $span] } {
    lassign [dict get $strips $span] low high
    set x1 [expr { min($x1, $low) }]
    set x2 [expr { max($x2, $high) }]
  }
  dict set strips $span [list $x1 $x2]
}
set halos {}
dict for { span reach } $strips {
  lappend halos [list [lindex $reach 0] [lindex $span 0] [lindex $reach 1] [lindex $span 1]]
}

# Cut a layer's capacity by a share over the die but the kept boxes {x1 y1 x2 y2}, in bands
# between the boxes' upper and lower edges
proc cut_outside { layer share kept } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach box $kept {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set kept [lsort -integer -index 0 $kept]
  set count 0
  foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
    set x [$die xMin]
    foreach box $kept {
      lassign $box from low to high
      if { $low > $y1 || $high < $y2 } continue
      if { $from > $x } {
        set_global_routing_region_adjustment [list [expr { $x / $dbu }] [expr { $y1 / $dbu }] \
          [expr { $from / $dbu }] [expr { $y2 / $dbu }]] -layer $layer -adjustment $share
        incr count
      }
      set x [expr { max($x, $to) }]
    }
    if { $x < [$die xMax] } {
      set_global_routing_region_adjustment [list [expr { $x / $dbu }] [expr { $y1 / $dbu }] \
        [expr { [$die xMax] / $dbu }] [expr { $y2 / $dbu }]] -layer $layer -adjustment $share
      incr count
    }
  }
  return $count
}

# Metal2 spared in the corridor, Metal3 in the pin halos. Each step in capacity drew wires to
# its edge: sparing Metal3 in the corridor as well moved 13 tracks of overflow to its edges in
# the band, and sparing Metal2 in the pin halos left 12 tracks along the waveform SRAM's.
set metal2_regions [cut_outside Metal2 $metal2_cut [list $corridor]]
set metal3_regions [cut_outside Metal3 $metal3_cut $halos]
puts [format "Gap routing: corridor from x %.1f to %.1f um, up to %.1f um; Metal2 cut in %d regions, Metal3 in %d" \
  [expr { [lindex $corridor 0] / $dbu }] [expr { [lindex $corridor 2] / $dbu }] \
  [expr { [lindex $corridor 3] / $dbu }] $metal2_regions $metal3_regions]
foreach box $halos {
  puts [format "Gap routing: pin halo from x %.1f to %.1f um, y %.1f to %.1f um" \
    {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] { expr { $value / $dbu } }]]
}

# SLOW CORNER ESTIMATES FOR THE REPAIRS AFTER GLOBAL ROUTING
source [file join [file dirname [info script]] parasitics.tcl]
