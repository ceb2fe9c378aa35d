# PLACEMENT SCREENS
# Two places crowded the global route in most placements: the corner east of the waveform SRAM's
# pin edge, where its 64 read registers' nets turn east towards the packer past the wires that
# come down from the north pins, and the mouth of the corridor between the upper banks, where the
# banks' read registers and every wire to the lower banks meet. Global placement fills each to 40%
# at most; the screens go once it ends (spares.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wave ""
set upper {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match *1P_512x64* $master] } {
    set wave [$inst getBBox]
  } elseif { [string match *2P_512x32* $master] } {
    lappend upper [$inst getBBox]
  }
}
set top_row [tcl::mathfunc::max {*}[lmap box $upper { $box yMax }]]
set upper [lmap box $upper { expr { [$box yMax] == $top_row ? $box : [continue] } }]
if { $wave eq "" || [llength $upper] != 2 } {
  error "screens.tcl: expected the waveform SRAM and two banks in the upper row"
}
lassign [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $upper] west east
proc um { value } { return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }] }
set screens [list \
  [list [um [$wave xMax]] [expr { [um [$wave yMin]] - 60 }] [expr { [um [$wave xMax]] + 50 }] [expr { [um [$wave yMin]] + 20 }]] \
  [list [expr { [um [$west xMax]] - 60 }] [um $top_row] [expr { [um [$east xMin]] + 60 }] [expr { [um $top_row] + 50 }]]]
foreach box $screens {
  create_blockage -region $box -max_density 40
}
puts "Screens: [llength $screens] placement screens at 40%: $screens"
