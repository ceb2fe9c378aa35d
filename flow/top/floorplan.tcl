set block [ord::get_db_block]

# SITES
# On the outline of outline.tcl (Architecture of roscoelite-dss, section First
# floorplan), west to east; sites 2 and 3 mirrored so that their inner edge faces the centre
foreach {name x orient} [list \
    u_site0 $::outline::x_site0 R0 \
    u_site1 $::outline::x_site1 R0 \
    u_site2 $::outline::x_site2 MY \
    u_site3 $::outline::x_site3 MY] {
  place_macro -macro_name $name -location [list $x $::outline::south_height] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# STEP TABLES
# The two tables by query, in name order: the first under the north row, pins down,
# the second on the south row, flipped, pins up
set tables {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match u_site* [$inst getName]] } {
    lappend tables [$inst getName]
  }
}
set tables [lsort $tables]
if { [llength $tables] != 2 } {
  utl::error FLW 20 "expected two step tables, found: $tables"
}
place_macro -macro_name [lindex $tables 0] -location [list $::outline::x_table $::outline::y_table_north] -orientation R0 -exact
place_macro -macro_name [lindex $tables 1] -location [list $::outline::x_table $::outline::y_table_south] -orientation MX -exact
foreach name $tables {
  [$block findInst $name] setPlacementStatus FIRM
}

# PORTS ABOVE AND BELOW THEIR SITE
# Sides as in Interface of roscoelite-dss, section Ports of dss_top.
# A port whose net reaches one site pin, directly or through one buffer, is placed on
# the die edge straight above or below that pin, on the pin's own vertical layer.
proc site_iterms_of { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [string match u_site* [[$iterm getInst] getName]] } {
      lappend found $iterm
    }
  }
  if { [llength $found] } {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [llength [$inst getITerms]] > 4 } {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if { $other_net eq "NULL" || $other_net eq $net || [$other_net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach far [$other_net getITerms] {
        if { [string match u_site* [[$far getInst] getName]] } {
          lappend found $far
        }
      }
    }
  }
  return $found
}

set die_height $::outline::die_height
set placed {}
set centre_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" } {
    continue
  }
  set iterms [site_iterms_of $net]
  set name [$bterm getName]
  # Inputs shared by all sites (clocks, reset, test controls) enter at the centre
  if { [llength $iterms] != 1 } {
    lappend centre_ports $name
    continue
  }
  set iterm [lindex $iterms 0]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set box [lindex [$mpin getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set box [$iterm getBBox]
  set x [expr { ([micron [$box xMin]] + [micron [$box xMax]]) / 2 }]
  if { [micron [$box yMin]] > $die_height / 2 } {
    set y $die_height
  } else {
    set y 0
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend placed $name
}
puts "Ports placed against their site pins: [llength $placed]"

# PORTS OF THE CENTRE
# South edge of the centre, west to east: trigger, AHB inputs, the top's scan ports,
# clocks, reset and test controls, AHB outputs. Their nets cross the south step table
# on TopMetal1, the only vertical layer over it, so they are spread evenly over the
# table's width, two row heights inside its ends: the gaps beside the table hold no
# vertical track.
proc rank_centre_port { name } {
  foreach {rank pattern} {
    0 trig_in   1 hsel  1 haddr*  1 htrans*  1 hwrite  1 hsize*  1 hready  1 hwdata*
    2 scan_in*  2 scan_out*
    3 clk_core  3 hclk  3 rst_n  3 scan_en  3 test_mode
    5 hreadyout 5 hresp  5 hrdata*
  } {
    if { [string match $pattern $name] } {
      return $rank
    }
  }
  return 4
}
set ranked {}
foreach name $centre_ports {
  lappend ranked [list [rank_centre_port $name] $name]
}
set ranked [lsort -dictionary -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
set count [llength $ranked]
set end_clearance [expr { 2 * [micron [[[lindex [$block getRows] 0] getSite] getHeight]] }]
set x_first [expr { $::outline::x_table + $end_clearance }]
set step [expr { ($::outline::table_width - 2 * $end_clearance) / max(1, $count - 1) }]
set index 0
foreach item $ranked {
  set x [expr { $x_first + $index * $step }]
  place_pin -pin_name [lindex $item 1] -layer Metal2 -location [list $x 0] -force_to_die_boundary
  incr index
}
puts "Ports placed on the south edge of the centre: $count"
