# STEP TABLE READ REGISTERS
# Each register that takes a step table's read data sits right beside its DOUT pin, in
# the band between the tables, one row height clear of the table, so that the read path
# stays within the cycle after the table's 6.4 ns clock to output. Global placement draws
# these registers towards their loads instead; detailed placement legalises them here.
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
    foreach sink [[$iterm getNet] getITerms] {
      set register [$sink getInst]
      if { $register eq $inst || ![$register isPlaced] || [[$sink getMTerm] getName] ne "D" } {
        continue
      }
      set width [[$register getMaster] getWidth]
      if { [$pin_box xMax] == [$table_box xMax] } {
        set x [expr { [$table_box xMax] + $row_height }]
      } else {
        set x [expr { [$table_box xMin] - $row_height - $width }]
      }
      $register setLocation $x [expr { [$pin_box yCenter] - $row_height / 2 }]
      incr moved
    }
  }
}
puts "Step table read registers placed at their pins: $moved"
