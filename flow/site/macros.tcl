# MACRO PLACEMENT
# Bank block in the south: banks 0 and 1 in the upper row, banks
# 2 and 3 in the lower row, all FS so that their pins (on the abstract's bottom edge) face up; the
# band between the rows holds the lower banks' registers. The waveform SRAM sits against the north
# edge on the outer (west) side, N, with its pins facing the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [$core dx]
set core_height [$core dy]

set banks {}
set waves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } continue
  if { [string match *2P_512x32* [$master getName]] } {
    # Bank number: the last index in the instance's name
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    lappend banks [list [lindex $numbers end] $inst]
  } elseif { [string match *1P_512x64* [$master getName]] } {
    lappend waves $inst
  }
}
if { [llength $banks] != 4 || [llength $waves] != 1 } {
  error "macros.tcl: expected 4 capture banks and 1 waveform SRAM, found [llength $banks] and [llength $waves]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]

set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set band [expr { round($::env(SITE_BAND) * $dbu) }]

# lower row: banks 2 (west) and 3 (east) on the core's south edge
# upper row: banks 0 (west) and 1 (east) above the band
set east [expr { $core_x + $core_width - $bank_width }]
set upper [expr { $core_y + $bank_height + $band }]
set places [list \
  [list $core_x $upper] [list $east $upper] [list $core_x $core_y] [list $east $core_y]]
foreach inst $banks place $places {
  $inst setOrient MX
  $inst setLocation {*}$place
  $inst setPlacementStatus FIRM
}

set wave [lindex $waves 0]
set wave_height [[$wave getMaster] getHeight]
$wave setOrient R0
$wave setLocation $core_x [expr { $core_y + $core_height - $wave_height }]
$wave setPlacementStatus FIRM

# HALOS
# Pin side: four rows keep the Metal2 pins' escape onto Metal3 free of cells, and leave the first
# register row within 30 um of DOUT. Other sides: one row, so no cell abuts the macro's
# obstruction. Core edges need none.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_halo [expr { 4 * $row_height }]
set side_halo $row_height
proc halo_blockage { block x1 y1 x2 y2 } {
  set die [$block getCoreArea]
  set x1 [expr { max($x1, [$die xMin]) }]
  set y1 [expr { max($y1, [$die yMin]) }]
  set x2 [expr { min($x2, [$die xMax]) }]
  set y2 [expr { min($y2, [$die yMax]) }]
  if { $x2 > $x1 && $y2 > $y1 } {
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  }
}
foreach inst [concat $banks [list $wave]] {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set pins_up [expr { [$inst getOrient] eq "MX" }]
  set below [expr { $pins_up ? $side_halo : $pin_halo }]
  set above [expr { $pins_up ? $pin_halo : $side_halo }]
  halo_blockage $block [expr { $x1 - $side_halo }] [expr { $y1 - $below }] [expr { $x2 + $side_halo }] $y1
  halo_blockage $block [expr { $x1 - $side_halo }] $y2 [expr { $x2 + $side_halo }] [expr { $y2 + $above }]
  halo_blockage $block [expr { $x1 - $side_halo }] $y1 $x1 $y2
  halo_blockage $block $x2 $y1 [expr { $x2 + $side_halo }] $y2
}

# CORRIDOR
# The gaps between banks 0 and 1 and between banks 2 and 3, with the band between them, form one
# corridor from the south edge to the logic. It carries the lower banks' lanes and readback and the
# south pins, and is kept free of cells, repair and clock buffers too, so that all its tracks serve
# the wires through it.
set gap_x1 [[[lindex $banks 0] getBBox] xMax]
set gap_x2 [[[lindex $banks 1] getBBox] xMin]
odb::dbBlockage_create $block [expr { $gap_x1 + $side_halo }] $core_y [expr { $gap_x2 - $side_halo }] \
  [[[lindex $banks 0] getBBox] yMax]

foreach inst [concat $banks [list $wave]] {
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
