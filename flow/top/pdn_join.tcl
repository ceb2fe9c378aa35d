# JOIN THE SITES' STRAPS
# Each TopMetal1 strap of a site is continued through the empty row beside the site's
# north and south edges, over the Metal5 pair of that edge row, and joined to the strap
# of its own net by the via that the grid uses where its centre straps cross the pair.
source [file join [file dirname [info script]] lattice.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round([micron [[find_core_site $::env(PLACE_SITE)] getHeight]] * $dbu) }]
set top_metal [[$block getTech] findLayer TopMetal1]
set metal5 [[$block getTech] findLayer Metal5]
set edge_vias {}
set site_box [[$block findInst u_site1] getBBox]
set bands [list [expr { [$site_box yMin] - $reach }] [$site_box yMin] [$site_box yMax] [expr { [$site_box yMax] + $reach }]]

# One grid via on each edge pair strap, for each net
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] eq "NULL" } {
        continue
      }
      set via [$box getBlockVia]
      if { [$via getTopLayer] ne $top_metal } {
        continue
      }
      foreach {low high} $bands {
        set y [$box yCenter]
        if { $y > $low && $y < $high } {
          set edge_via($net_name,$low) [list $via $y $swire]
        }
      }
    }
  }
}

set joined 0
set overlaid 0
foreach inst [$block getInsts] {
  if { ![string match u_site* [$inst getName]] } {
    continue
  }
  set transform [$inst getTransform]
  set box_of_site [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$net isSpecial] } {
      continue
    }
    set net_name [$net getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne $top_metal } {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        # A full-height pin piece is drawn again as the top's own strap, over the pin and on
        # through both edge rows to the die's edges: the chip grid lands on it there, and the
        # top's grid then feeds the site and the edge rows' cells (the clock trunk's buffers
        # among them) straight down rather than through the edge rows' Metal5 alone. The
        # short pieces at the site's edges are joined to the edge rows below.
        if { [$rect dy] >= [$box_of_site dy] } {
          set die [$block getDieArea]
          set x [expr { ([$rect xMin] + [$rect xMax]) / 2 }]
          odb::dbSBox_create [lindex [$net getSWires] 0] $top_metal [$rect xMin] [$die yMin] [$rect xMax] [$die yMax] STRIPE
          # and a grid via onto every Metal5 strap of its net that it crosses in the edge
          # rows, which feed those rows' rails (the band's own pair lies further in)
          lassign $edge_via($net_name,[lindex $bands 0]) via
          foreach strap [$net getSWires] {
            foreach wire [$strap getWires] {
              if { [$wire isVia] || [$wire getTechLayer] ne $metal5 || [$wire xMin] > $x || [$wire xMax] < $x } {
                continue
              }
              set y [$wire yCenter]
              if { $y < [$box_of_site yMin] || $y > [$box_of_site yMax] } {
                lappend edge_vias [list $strap $via $x $y]
              }
            }
          }
          incr overlaid
          continue
        }
        if { [$rect yMin] == [$box_of_site yMin] } {
          lassign [lrange $bands 0 1] low high
          set bottom $low
          set top [$rect yMax]
        } elseif { [$rect yMax] == [$box_of_site yMax] } {
          lassign [lrange $bands 2 3] low high
          set bottom [$rect yMin]
          set top $high
        } else {
          continue
        }
        if { ![info exists edge_via($net_name,$low)] } {
          utl::error FLW 30 "no grid via of $net_name on the edge row Metal5 at [micron $low] um"
        }
        lassign $edge_via($net_name,$low) via y swire
        odb::dbSBox_create $swire $top_metal [$rect xMin] $bottom [$rect xMax] $top STRIPE
        odb::dbSBox_create $swire $via [expr { ([$rect xMin] + [$rect xMax]) / 2 }] $y STRIPE
        incr joined
      }
    }
  }
}
# The vias onto the edge rows' straps, made once every strap has been read
foreach edge $edge_vias {
  lassign $edge strap via x y
  odb::dbSBox_create $strap $via $x $y STRIPE
}
puts "Site straps joined to the edge rows: $joined; drawn over the sites: $overlaid, with [llength $edge_vias] vias onto edge-row straps"
