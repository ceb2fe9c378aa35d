# STEP TABLE READ REGISTERS
# Each register that takes a step table's read data sits right beside its DOUT pin, on
# the logic side, one row clear of the table, so that the read path stays within the
# cycle (Architecture of roscoelite-dss, section Memories). Global placement draws these
# registers towards their loads instead; detailed placement legalises them here.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [string match u_site* [$inst getName]] } {
    continue
  }
  set table_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$pin_box yMin] == [$table_box yMin] } {
      set y [expr { [$table_box yMin] - 2 * $row_height }]
    } else {
      set y [expr { [$table_box yMax] + $row_height }]
    }
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if { $register eq $inst || ![$register isPlaced] || [[$sink getMTerm] getName] ne "D" } {
        continue
      }
      $register setLocation [expr { [$pin_box xMin] - [[$register getMaster] getWidth] / 2 }] $y
      incr moved
    }
  }
}
puts "Step table read registers placed at their pins: $moved"
