# SITE OUTLINE
# Two capture banks side by side with the gap between them set the width; two bank rows around the
# band, plus the logic part above them, set the height.
set bank_gap $::env(SITE_BANK_GAP)
set band $::env(SITE_BAND)
set logic_height $::env(SITE_LOGIC_HEIGHT)

set block [ord::get_db_block]
set bank_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match *2P_512x32* [$master getName]] } {
    set bank_master $master
  }
}
if { $bank_master eq "" } {
  error "outline.tcl: no capture bank macro in the netlist"
}

set dbu [$block getDbUnitsPerMicron]
set bank_width [expr { [$bank_master getWidth] / double($dbu) }]
set bank_height [expr { [$bank_master getHeight] / double($dbu) }]

# Whole sites and rows, so that rows fill the core edge to edge
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found ne "NULL" } { set site $found }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set core_width [expr { ceil((2 * $bank_width + $bank_gap) / $site_width) * $site_width }]
set core_height [expr { ceil((2 * $bank_height + $band + $logic_height) / $row_height) * $row_height }]

# No ring: the supply pins are TopMetal1 straps that the top joins. The core keeps one site from the
# east and west edges, so that no rail ends on them, and one row from the north and south edges,
# where the outermost rails would stand half their width outside the die.
set width [expr { $core_width + 2 * $site_width }]
set height [expr { $core_height + 2 * $row_height }]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $site_width $row_height [expr { $width - $site_width }] [expr { $height - $row_height }]]
puts "Site outline [format %.2f $width] x [format %.2f $height] um"
