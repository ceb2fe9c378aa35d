# SCREENS OFF
# The placement screens (screens.tcl) serve global placement alone; legalisation must not find the
# fixed read registers under them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

# SPARE CELLS
# Groups over the logic part and the band, created after the scan chains are stitched and before
# the clock tree, so that the spare flops hang on the tree.
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# AREAS
# The logic part runs from the upper banks' top edge to the core's north edge, less the waveform
# SRAM's corner: the gap's mouth between the upper banks' keep-outs holds cells too. The band is
# cut by the gap between the lower banks.
set banks {}
set upper_tops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } continue
  if { [string match *2P_512x32* [$master getName]] } {
    lappend banks [spare_keepout $block $inst]
    lappend upper_tops [[$inst getBBox] yMax]
  } else {
    set wave [spare_keepout $block $inst]
  }
}
set banks [lsort -integer -index 1 $banks]
set upper [lsort -integer -index 0 [lrange $banks 2 3]]
set upper_top [tcl::mathfunc::max {*}$upper_tops]
set band [lindex [[$block findRegion band] getBoundaries] 0]
set areas [list \
  [list [$core xMin] $upper_top [$core xMax] [lindex $wave 1]] \
  [list [lindex $wave 2] [lindex $wave 1] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$band yMin] [lindex $upper 0 2] [$band yMax]] \
  [list [lindex $upper 1 0] [$band yMin] [$core xMax] [$band yMax]]]

proc site_clock { x y } {
  return [[[ord::get_db_block] findBTerm clk_core] getNet]
}
spare_build $block $areas $::env(SPARE_RADIUS) site_clock
