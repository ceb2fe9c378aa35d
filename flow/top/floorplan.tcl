set block [ord::get_db_block]

# SITES
# On the outline of outline.tcl, west to east;
# sites 2 and 3 mirrored so that their inner edge faces the centre
foreach {name x orient} [list \
    u_site0 $::outline::x_site0 R0 \
    u_site1 $::outline::x_site1 R0 \
    u_site2 $::outline::x_site2 MY \
    u_site3 $::outline::x_site3 MY] {
  place_macro -macro_name $name -location [list $x $::outline::south_height] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# CHANNELS
# A channel takes no supply strap: the grid's Metal5 pieces there would reach no
# strap of their own net, and its wires are straight Metal3 between facing pins
set tech [ord::get_db_tech]
foreach west {u_site0 u_site2} east {u_site1 u_site3} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  odb::dbObstruction_create $block [$tech findLayer Metal5] [$west_box xMax] [$west_box yMin] \
    [$east_box xMin] [$west_box yMax]
}

# STEP TABLES
# The two tables by query, in name order: the first west with its pins east (R90),
# the second east with its pins west (MXR90), so that both face the band between them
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
lassign $tables table_west table_east
place_macro -macro_name $table_west -location [list $::outline::x_table_west $::outline::y_table] -orientation R90 -exact
place_macro -macro_name $table_east -location [list $::outline::x_table_east $::outline::y_table] -orientation MXR90 -exact

# Both tables' read data must leave on the band's side
foreach name $tables side {east west} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set pin_box [[$inst findITerm {A_DOUT[0]}] getBBox]
  set edge [expr { $side eq "east" ? [$box xMax] : [$box xMin] }]
  if { abs([$pin_box xCenter] - $edge) > [$pin_box dx] } {
    utl::error FLW 21 "$name has its read data off its $side edge"
  }
}

# PORTS ABOVE AND BELOW THEIR SITE
# Capture and source ports north, trigger, record, AHB, clock, reset and test ports south.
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
# South edge of the centre, west to east: the chains of u_site0 and u_site1, trigger,
# AHB inputs, the top's own chains, clocks, reset and test controls, AHB outputs, the
# chains of u_site2 and u_site3, spread evenly between the tables' outer edges. The AHB
# slave and the bridges lie right above them. Each site's scan ports thus sit at the
# end nearest the site, and the port row keeps off the centre's corners, where the
# south edge row takes the nets to the sites.
proc rank_centre_port { name } {
  if { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 16 } {
    return [expr { $chain < 8 ? 0 : 7 }]
  }
  foreach {rank pattern} {
    1 trig_in   2 hsel  2 haddr*  2 htrans*  2 hwrite  2 hsize*  2 hready  2 hwdata*
    3 scan_in*  3 scan_out*
    4 clk_core  4 hclk  4 rst_n  4 scan_en  4 test_mode
    6 hreadyout 6 hresp  6 hrdata*
  } {
    if { [string match $pattern $name] } {
      return $rank
    }
  }
  return 5
}
set ranked {}
foreach name $centre_ports {
  lappend ranked [list [rank_centre_port $name] $name]
}
set ranked [lsort -dictionary -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
set count [llength $ranked]
set x_first $::outline::x_table_west
set step [expr { ($::outline::x_table_east + $::outline::table_width - $x_first) / max(1, $count - 1) }]
set index 0
foreach item $ranked {
  set x [expr { $x_first + $index * $step }]
  place_pin -pin_name [lindex $item 1] -layer Metal2 -location [list $x 0] -force_to_die_boundary
  incr index
}
puts "Ports placed on the south edge of the centre: $count"
