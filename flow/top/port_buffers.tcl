# PORT BUFFERS OF THE ABUTTED NEIGHBOURS
# Each buffer between a capture or source port and its site pin stands in the north
# edge row right below the port. Global placement spread them along the row, where
# their wires then crowded the row's horizontal tracks over u_site1 and u_site2;
# detailed placement legalises them here.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match {cap*} [$bterm getName]] && ![string match {src*} [$bterm getName]] } {
    continue
  }
  set port_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if { [[$buffer getMaster] isBlock] } {
      continue
    }
    set x [expr { [$port_box xCenter] - [[$buffer getMaster] getWidth] / 2 }]
    $buffer setLocation $x [expr { [$die yMax] - 2 * $row_height }]
    incr moved
  }
}
puts "Port buffers placed below their ports: $moved"
