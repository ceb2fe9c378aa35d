# CORRIDOR CAPACITY
# Every signal between the logic and the lower banks, and the south pins, crosses the upper bank
# row through the 60 um gap between banks 0 and 1; the first global route counted 268 nets against
# 146 tracks there. The gaps and the band between them form a corridor free of cells
# (macros.tcl). Over cell rows Metal2 keeps 65% of its capacity back for pin access; in the
# corridor nothing needs to be held back. A region adjustment can only cut capacity, so routing.tcl
# holds none of Metal2 back and this cuts 65% over all but the corridor.
# Run it once a session: a second adjustment of a region compounds with the first.
set cell_rows_cut 0.65

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]

# Corridor: the gaps between the two banks of each row and the band between them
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
set x1 [lindex $gaps 0 0]
set x2 [lindex $gaps 0 2]
set top [tcl::mathfunc::max [lindex $gaps 0 3] [lindex $gaps 1 3]]

# Everything but the corridor: west and east of it, and the logic above it
set regions [list [list [$die xMin] [$die yMin] $x1 [$die yMax]] [list $x2 [$die yMin] [$die xMax] [$die yMax]] \
  [list $x1 $top $x2 [$die yMax]]]
foreach region $regions {
  set_global_routing_region_adjustment [lmap value $region { expr { $value / $dbu } }] -layer Metal2 \
    -adjustment $cell_rows_cut
}
puts [format "Gap routing: Metal2 held back by 65%% but in the corridor from x %.1f to %.1f um, up to %.1f um" \
  [expr { $x1 / $dbu }] [expr { $x2 / $dbu }] [expr { $top / $dbu }]]
