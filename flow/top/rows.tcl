# PLACEMENT ROWS
# Rows stop one row height short of every macro's side edges. Above and below a macro,
# the row piece nearest to it, within one row height, is removed: touching, its rail
# would overlap the macro; a step table's edges do not lie on the row grid, and a cell
# 1.44 um above one broke the kit's n-well spacing to the macro's well (NW.b1, top-10). The sites' empty rows take the
# edge rows' Metal5 straps (pdn.tcl). The rows along the die's north and south edges
# are removed too: their outer rails lie on the die edge, and the grid's via stacks on
# them reached 0.36 um past it (628 router violations).
source [file join [file dirname [info script]] lattice.tcl]

set block [ord::get_db_block]
set site [find_core_site $::env(PLACE_SITE)]
set row_height [micron [$site getHeight]]
cut_rows -halo_width_x $row_height -halo_width_y 0

# A row piece narrower than the pitch of the Metal4 straps (pdn.tcl) can miss the strap
# of one supply, so it is dropped
set least [expr { 40 * [$site getWidth] }]
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [$inst getBBox] : [continue] } }]
set die [$block getDieArea]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set touching [expr { [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax] }]
  foreach macro $macros {
    set above [expr { [$box yMin] - [$macro yMax] }]
    set below [expr { [$macro yMin] - [$box yMax] }]
    if { (($above >= 0 && $above < [$site getHeight]) || ($below >= 0 && $below < [$site getHeight]))
         && [$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] } {
      set touching 1
    }
  }
  if { $touching || [$box dx] < $least } {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "Row pieces dropped: $dropped"


