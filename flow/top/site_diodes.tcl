# DIODES AT THE SITES' SOUTH INPUTS
# A site's south inputs (scan, reset and test controls) come from the centre along the south
# edge row, up to 2.6 mm of wire, and a site's abstract gives the router its own wiring inside
# the pin: sign-off found scan_in[2] of u_site0 and u_site3 at antenna ratios of 575 and 621
# (top-15). A diode in the edge row right below each such pin protects the gate behind it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set band [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set placed 0
foreach site [$block getInsts] {
  if { [[$site getMaster] getName] ne "dss_site" } {
    continue
  }
  set site_box [$site getBBox]
  foreach pin [$site getITerms] {
    set net [$pin getNet]
    # the clock pin takes no diode: its trunk is kept as built
    if { ![$pin isInputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [[$pin getMTerm] getName] eq "clk_core" } {
      continue
    }
    lassign [$pin getAvgXY] found x y
    # south edge pins only
    if { !$found || $y > [$site_box yMin] + $band } {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "[$site getName]_diode_$placed"]
    [$diode findITerm A] connect $net
    $diode setLocation $x [expr { [$site_box yMin] - $band }]
    $diode setPlacementStatus PLACED
    incr placed
  }
}
global_connect
detailed_placement
puts "Site diodes: $placed below the sites' south inputs"
