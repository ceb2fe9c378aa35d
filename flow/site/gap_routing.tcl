# ROUTING CAPACITY BY REGION
# Every signal between the logic and the lower banks, and the south pins, crosses the upper bank
# row through the gap between banks 0 and 1 (SITE_BANK_GAP); the first global route counted 225
# nets there. The gaps and the band between them form a corridor free of cells (macros.tcl), and
# the macros' halos (four rows on the pin side, one on the others) hold no cells either. Over cell
# rows Metal2 keeps 65% of its capacity back for pin access and Metal3 30% (routing.tcl gives the
# reason for that figure); where no cells stand nothing needs to be held back. A region adjustment
# can only cut capacity, so the layer figures are taken off here and the same shares cut by
# region. In the pin halos the pins escape onto Metal3 beside the wires that pass them: with 30%
# held back, the first global route of the 90 um gap overflowed Metal3 by one track at each corner
# of the corridor's mouth.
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

# SIDE HALOS
# The one-row column beside each macro side that faces cell rows, over the macro and its halos
# above and below. Sides on the core's edge have no halo, and the banks' sides at the gaps lie in
# the corridor, which leaves the waveform SRAM's east side. The serializer's source data climb
# past it to the north pins: with Metal2 held back over this halo too, global routing ended one
# Metal2 track over at the SRAM's south-east corner.
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  set pins_up [expr { [$inst getOrient] eq "MX" }]
  set y1 [expr { max([$die yMin], [$box yMin] - ($pins_up ? $side_halo : $pin_halo)) }]
  set y2 [expr { min([$die yMax], [$box yMax] + ($pins_up ? $pin_halo : $side_halo)) }]
  set west [expr { [$box xMin] - $side_halo }]
  set east [expr { [$box xMax] + $side_halo }]
  foreach { x1 x2 } [list $west [$box xMin] [$box xMax] $east] {
    if { $x1 < [$core xMin] || $x2 > [$core xMax] } continue
    if { $x1 >= [lindex $corridor 0] && $x2 <= [lindex $corridor 2] } continue
    lappend columns [list $x1 $y1 $x2 $y2]
  }
}

# Cut a layer's capacity by a share over the die but the kept boxes {x1 y1 x2 y2}. The bands run
# along the layer between the boxes' edges, and each band is cut outside the boxes. Two regions
# that meet inside a gcell along the layer's direction both cut it, as a second adjustment
# compounds, so a region ends there only where a kept box begins.
proc cut_outside { layer share kept } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set die [$block getDieArea]
  set vertical [expr { [[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL" }]

  # Coordinates {along across along across}: x first for a horizontal layer, y for a vertical one
  set swap { { box } { lassign $box a b c d; list $b $a $d $c } }
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if { $vertical } {
    set outline [apply $swap $outline]
    set kept [lmap box $kept { apply $swap $box }]
  }
  lassign $outline start first end last
  set edges [list $first $last]
  foreach box $kept {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set kept [lsort -integer -index 0 $kept]

  set regions {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set from $start
    foreach box $kept {
      lassign $box box_start box_low box_end box_high
      if { $box_low > $low || $box_high < $high } continue
      if { $box_start > $from } { lappend regions [list $from $low $box_start $high] }
      set from [expr { max($from, $box_end) }]
    }
    if { $from < $end } { lappend regions [list $from $low $end $high] }
  }
  foreach region $regions {
    if { $vertical } { set region [apply $swap $region] }
    set_global_routing_region_adjustment [lmap value $region { expr { $value / $dbu } }] \
      -layer $layer -adjustment $share
  }
  return [llength $regions]
}

# Metal2 spared in the corridor and the side halos, which run along it, Metal3 in the pin halos.
# Each step in capacity across a layer drew wires to its edge: sparing Metal3 in the corridor as
# well moved 13 tracks of overflow to its edges in the band, and sparing Metal2 in the pin halos
# left 12 tracks along the waveform SRAM's.
set metal2_regions [cut_outside Metal2 $metal2_cut [concat [list $corridor] $columns]]
set metal3_regions [cut_outside Metal3 $metal3_cut $halos]
puts [format "Gap routing: corridor from x %.1f to %.1f um, up to %.1f um; Metal2 cut in %d regions, Metal3 in %d" \
  [expr { [lindex $corridor 0] / $dbu }] [expr { [lindex $corridor 2] / $dbu }] \
  [expr { [lindex $corridor 3] / $dbu }] $metal2_regions $metal3_regions]
foreach { kind boxes } [list "pin halo" $halos "side halo" $columns] {
  foreach box $boxes {
    puts [format "Gap routing: %s from x %.1f to %.1f um, y %.1f to %.1f um" $kind \
      {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] { expr { $value / $dbu } }]]
  }
}

# SLOW CORNER ESTIMATES FOR THE REPAIRS AFTER GLOBAL ROUTING
source [file join [file dirname [info script]] parasitics.tcl]
