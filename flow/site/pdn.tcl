# ROWS UNDER BLOCKAGES
# Where hard blockages cover a row's full height (the corridor between the banks, the macros'
# halos) the row holds no cells. It is cut there, so that no Metal1 rail and no via stack from the
# straps takes the Metal2 to Metal4 tracks of the corridor, which carries every wire between the
# logic and the lower banks.
set block [ord::get_db_block]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set spans {}
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } continue
    set cover [$blockage getBBox]
    if { [$cover yMin] <= [$box yMin] && [$cover yMax] >= [$box yMax] \
         && [$cover xMax] > [$box xMin] && [$cover xMin] < [$box xMax] } {
      lappend spans [list [$cover xMin] [$cover xMax]]
    }
  }
  if { $spans eq {} } continue

  # free stretches of whole sites between the covered spans
  set free {}
  set from [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    set end [expr { [$box xMin] + (($x1 - [$box xMin]) / $site_width) * $site_width }]
    if { $end > $from } { lappend free [list $from $end] }
    set next [expr { [$box xMin] + (($x2 - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
    set from [expr { max($from, $next) }]
  }
  if { $from < [$box xMax] } { lappend free [list $from [$box xMax]] }

  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  set part 0
  foreach stretch $free {
    lassign $stretch x1 x2
    odb::dbRow_create $block ${name}_$part $site $x1 $y $orient HORIZONTAL \
      [expr { ($x2 - $x1) / $site_width }] $site_width
    incr part
  }
}
puts "Rows: $cut cut or removed under blockages, [llength [$block getRows]] left"

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUDGET
# Static drop: 2% of 1.2 V on each rail, the site's share of the 3% limit. Half goes to the
# Metal1 rails between straps, half to the TopMetal1 straps and the SRAM stripes.
set supply 1.2
set share [expr { 0.02 * $supply / 2 }]
set logic_current [expr { $::env(SITE_LOGIC_MW) * 1e-3 / $supply }]

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr { [$core dx] / double($dbu) }]
set height [expr { [$core dy] / double($dbu) }]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [$box dx] * [$box dy] / double($dbu) / $dbu }]
  }
}
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]

# STRAP PITCH
# Logic current spreads over the area free of macros; one rail feeds one row height. A rail between
# two straps p apart, or from a strap to the edge p/2 away, drops j h (R/w) p^2 / 8.
set rail_width 0.44       ;# the cells' own rail width
set metal1_sheet 0.135    ;# ohm per square, technology LEF
set rail_load [expr { $logic_current / ($width * $height - $macro_area) * $row_height }]
set longest [expr { sqrt(8 * $share * $rail_width / ($metal1_sheet * $rail_load)) }]
# An odd count puts one strap on the centre line, over the gaps between the banks; the gaps hold no
# rows, so it makes no via stack there.
set straps [expr { int(ceil($width / $longest)) }]
if { $straps % 2 == 0 } { incr straps }
set pitch [expr { $width / $straps }]

# STRAP WIDTH
# Each strap carries its share of the logic current along the site's height, fed at both ends by
# the top: a drop of I (R/w) H / 8.
set top_sheet 0.021       ;# TopMetal1, ohm per square
set strap_current [expr { $logic_current / $straps }]
set strap_width [expr { ceil(10 * $strap_current * $top_sheet * $height / (8 * $share)) / 10.0 }]
set strap_width [expr { max($strap_width, 1.64) }]
puts [format "Grid: %d TopMetal1 straps of %.1f um at %.2f um, for %.1f mA of logic current, rails up to %.0f um" \
  $straps $strap_width $pitch [expr { $logic_current * 1e3 }] $longest]

# CORE GRID
# Supply pins on TopMetal1, run to the north and south edges, where the top's straps continue them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Each VDD strap pairs with a VSS strap one strap width away, the pair centred on the strap's place,
# so both nets cross the gaps between the banks.
set pair_spacing $strap_width
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch [format %.3f $pitch] \
  -spacing $pair_spacing -offset [format %.3f [expr { $pitch / 2 - $strap_width - $pair_spacing / 2 }]] \
  -extend_to_boundary
# The stacks from the rails to the straps stand at every row along six strap columns, one of
# them through the compare array. Two columns of cuts, on the routing tracks, leave the
# Metal2 and Metal4 tracks under the rest of each strap free; six columns of cuts took them
# all and made each strap column a line of global-route overflow.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 -ongrid {Metal2 Metal3 Metal4 Metal5}

# SRAM GRIDS
# Metal5 stripes across each macro's upright Metal4 supply pins, joined to the TopMetal1 straps over
# it. The grid spans the supply pins only: one over the whole outline cuts the core's rails off
# their straps in the band. A stripe carries its share of the macro's current from the macro's farthest point to the
# nearest strap: a drop of (I/N/W) (R/w) L^2 / 2, which sets the number N of stripes of each net.
# One grid serves all instances of a master, sized for the one farthest from a strap.
set stripe_width 2.0       ;# room for a 2 x 2 array of TopVia1 cuts
set metal5_sheet 0.103
set masters {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x1 [expr { ([$box xMin] - [$core xMin]) / double($dbu) }]
  set x2 [expr { ([$box xMax] - [$core xMin]) / double($dbu) }]
  set over {}
  for { set x [expr { $pitch / 2 }] } { $x < $width } { set x [expr { $x + $pitch }] } {
    if { $x > $x1 && $x < $x2 } { lappend over $x }
  }
  if { $over eq {} } {
    error "pdn.tcl: no TopMetal1 strap crosses [$inst getName]"
  }
  set reach [expr { max([lindex $over 0] - $x1, $x2 - [lindex $over end]) }]
  for { set k 1 } { $k < [llength $over] } { incr k } {
    set reach [expr { max($reach, ([lindex $over $k] - [lindex $over $k-1]) / 2) }]
  }
  if { ![dict exists $masters $name] || [dict get $masters $name] < $reach } {
    dict set masters $name $reach
  }
}
dict for { name reach } $masters {
  set master [[ord::get_db] findMaster $name]
  set macro_width [expr { [$master getWidth] / double($dbu) }]
  set macro_height [expr { [$master getHeight] / double($dbu) }]
  set macro_current [expr { $::env(SITE_SRAM_MW_$name) * 1e-3 / $supply }]
  set stripes [expr { int(ceil($macro_current / $macro_width * $metal5_sheet / $stripe_width \
    * $reach * $reach / 2 / $share)) }]
  # two stripes of each net at least
  set stripes [expr { max($stripes, 2) }]
  set stripe_pitch [expr { floor(10 * $macro_height / $stripes) / 10.0 }]
  define_pdn_grid -name $name -macro -cells $name -voltage_domains CORE -grid_over_pg_pins
  add_pdn_stripe -grid $name -layer Metal5 -width $stripe_width -pitch $stripe_pitch \
    -offset [expr { $stripe_pitch / 4 }]
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  puts [format "Grid: %s, %d Metal5 stripes of each net at %.1f um, %.1f mA, %.0f um to a strap" $name \
    $stripes $stripe_pitch [expr { $macro_current * 1e3 }] $reach]
}

# The flow runs pdngen next.
