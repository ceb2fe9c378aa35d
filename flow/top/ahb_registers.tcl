# AHB READ DATA REGISTERS
# hrdata leaves the top straight from the AHB slave's read data registers. Global placement drew
# them north to their sources, so the 32 nets to the ports on the south edge crossed the east step
# table on TopMetal1, the only vertical layer over it, and the global route ended tracks over
# there. Each register is fixed before global placement in the lowest free rows above its port,
# west to east in port order, above the south edge row that holds the trunk and the edge straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set reach [expr { 60 * $dbu }]

set registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_ahb_slave\.hrdata_q\\?\[(\d+)\\?\]} [$inst getName] -> bit] } {
    dict set registers $bit $inst
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^hrdata\[(\d+)\]$} [$bterm getName] -> bit] } {
    lappend ports [list [[lindex [$bterm getBPins] 0] getBBox] $bit]
  }
}
if { [dict size $registers] != 32 || [llength $ports] != 32 } {
  error "ahb_registers.tcl: [dict size $registers] read data registers and [llength $ports] hrdata ports, not 32"
}
set ports [lsort -command { apply { { a b } { expr { [[lindex $a 0] xCenter] - [[lindex $b 0] xCenter] } } } } $ports]

# Rows above the south edge row (15.12 um), lowest first, each with the next free place on it
set die [$block getDieArea]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [$die yMin] + 4 * $row_height && [$box yMin] < [$die yMin] + 12 * $row_height } {
    lappend rows [list [$box yMin] $row [$box xMin]]
  }
}
set rows [lsort -integer -index 0 $rows]

set placed 0
foreach port $ports {
  lassign $port pin_box bit
  set inst [dict get $registers $bit]
  set width [[$inst getMaster] getWidth]
  set wanted [expr { [$pin_box xCenter] - $width / 2 }]
  for { set index 0 } { $index < [llength $rows] } { incr index } {
    lassign [lindex $rows $index] y row free
    set box [$row getBBox]
    set x [expr { max($wanted, $free) }]
    set x [expr { [$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
    if { $x + $width <= [$box xMax] && abs($x - $wanted) <= $reach } {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lset rows $index 2 [expr { $x + $width }]
      incr placed
      break
    }
  }
}
puts "AHB read data registers fixed above their ports: $placed of 32"
