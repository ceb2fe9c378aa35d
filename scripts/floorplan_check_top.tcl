# FLOORPLAN AND SCAN CHECK OF DSS_TOP
set check_name floorplan_check_top
source [file join [file dirname [info script]] floorplan_common.tcl]

set rows [$block getRows]
if { $rows eq {} } {
  violation "the layout has no placement rows"
  verdict
}
set place_site [[lindex $rows 0] getSite]
set row_height [$place_site getHeight]
# places may miss a setting by the grid: one placement site across, one row up or down
set tolerance_x [$place_site getWidth]
set tolerance_y $row_height

proc setting { name } {
  return [expr { [info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : "" }]
}

# A width against its flow setting, where the flow has one
proc hold_width { what found name } {
  set wanted [setting $name]
  if { $wanted eq "" } return
  if { abs($found - round($wanted * $::dbu)) > $::tolerance_x } {
    violation [format "%s %.2f um, not %s = %.2f um" $what [um $found] $name $wanted]
  }
}

# SITES
# West to east on the south edge row, sites 2 and 3 mirrored, plain channels of at most 30 um
set site_boxes {}
foreach name { u_site0 u_site1 u_site2 u_site3 } orient { R0 R0 MY MY } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    violation "no instance $name"
    continue
  }
  if { [$inst getOrient] ne $orient } {
    violation "$name is [$inst getOrient], not $orient"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax] } {
    violation "$name not inside the die"
  }
  lappend site_boxes $box
}
if { [llength $site_boxes] != 4 } {
  verdict
}
lassign $site_boxes site0 site1 site2 site3
foreach west [lrange $site_boxes 0 2] east [lrange $site_boxes 1 3] index { 0 1 2 } {
  if { [$east xMin] < [$west xMax] } {
    violation "u_site[expr { $index + 1 }] is not east of u_site$index"
  }
  if { [$east yMin] != [$west yMin] } {
    violation "u_site[expr { $index + 1 }] not at the y of u_site$index"
  }
}
foreach west [list $site0 $site2] east [list $site1 $site3] pair { 0/1 2/3 } {
  set channel [expr { [$east xMin] - [$west xMax] }]
  if { $channel <= 0 || $channel > round(30 * $dbu) } {
    violation [format "channel between sites %s %.2f um, not over 0 and at most 30 um" $pair [um $channel]]
  }
  hold_width "channel between sites $pair" $channel TOP_CHANNEL
}
set centre [rect [$site1 xMax] [$site1 yMin] [$site2 xMin] [$site1 yMax]]
fact [format "sites at y %.2f um; channels %.2f and %.2f um; centre %.2f x %.2f um" [um [$site0 yMin]] \
  [um [expr { [$site1 xMin] - [$site0 xMax] }]] [um [expr { [$site3 xMin] - [$site2 xMax] }]] \
  [um [$centre dx]] [um [$centre dy]]]

# STEP TABLES
# Upright side by side in the centre, centred on the sites' height, signal pins facing each
# other across the band
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] || [string match u_site* [$inst getName]] } continue
  if { $master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    lappend tables [list [[$inst getBBox] xMin] $inst]
  } else {
    violation "macro [$inst getName] of $master is neither a site nor a step table"
  }
}

# The instance edge nearest to most of the signal pins
proc pin_side { inst } {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } continue
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set nearest [lindex [lsort -integer -index 1 [list \
      [list west [expr { $x - [$box xMin] }]] [list east [expr { [$box xMax] - $x }]] \
      [list south [expr { $y - [$box yMin] }]] [list north [expr { [$box yMax] - $y }]]]] 0 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0]
}

if { [llength $tables] != 2 } {
  violation "[llength $tables] step tables, not 2"
} else {
  lassign [lmap entry [lsort -integer -index 0 $tables] { lindex $entry 1 }] west_table east_table
  set described {}
  foreach table [list $west_table $east_table] orient { R90 MXR90 } facing { east west } {
    set box [$table getBBox]
    set name [$table getName]
    if { [$table getOrient] ne $orient } {
      violation "$name is [$table getOrient], not $orient"
    }
    set side [pin_side $table]
    lappend described "[$table getOrient] pins $side"
    if { $side ne $facing } {
      violation "$name has its signal pins on its $side side, not $facing"
    }
    if { [$box xMin] < [$centre xMin] || [$box xMax] > [$centre xMax] \
         || [$box yMin] < [$centre yMin] || [$box yMax] > [$centre yMax] } {
      violation "$name not inside the centre"
    }
    set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set sites_middle [expr { ([$centre yMin] + [$centre yMax]) / 2 }]
    if { abs($middle - $sites_middle) > $tolerance_y } {
      violation [format "%s centred at y %.2f um, not on the sites' %.2f um" $name [um $middle] [um $sites_middle]]
    }
  }
  set west_box [$west_table getBBox]
  set east_box [$east_table getBBox]
  if { [overlap $west_box $east_box] } {
    violation "the step tables overlap"
  }
  set band [expr { [$east_box xMin] - [$west_box xMax] }]
  if { $band <= 0 } {
    violation [format "the step tables not side by side (band %.2f um)" [um $band]]
  }
  hold_width "band between the step tables" $band TOP_BAND
  set west_strip [expr { [$west_box xMin] - [$centre xMin] }]
  set east_strip [expr { [$centre xMax] - [$east_box xMax] }]
  hold_width "strip west of the step tables" $west_strip TOP_STRIP
  hold_width "strip east of the step tables" $east_strip TOP_STRIP
  fact [format "step tables %s and %s; strips %.2f and %.2f um, band %.2f um" {*}$described \
    [um $west_strip] [um $east_strip] [um $band]]
}

# EDGE ROWS
# Three rows north of the sites and four south, each holding placement rows
if { abs([um $row_height] - 3.78) > 1e-6 } {
  violation [format "row height %.3f um, not 3.78" [um $row_height]]
}
set north_row [rect [$die xMin] [$site0 yMax] [$die xMax] [$die yMax]]
set south_row [rect [$die xMin] [$die yMin] [$die xMax] [$site0 yMin]]
foreach edge { north south } wanted { 3 4 } edge_box [list $north_row $south_row] {
  if { [$edge_box dy] != $wanted * $row_height } {
    violation [format "%s edge row %.2f um high, not %d rows" $edge [um [$edge_box dy]] $wanted]
  }
  set length 0
  foreach row $rows {
    set box [$row getBBox]
    if { [$box yMin] >= [$edge_box yMin] && [$box yMax] <= [$edge_box yMax] } { incr length [$box dx] }
  }
  if { $length == 0 } {
    violation "no placement row in the $edge edge row"
  }
  fact [format "%s edge row %.2f um, %.0f um of placement rows" $edge [um [$edge_box dy]] [um $length]]
}

# PORT EDGES
# Capture and source ports north over their site, rec_done south under it, all others south
# under the centre
set centre_ports { trig_in hsel haddr htrans hwrite hsize hready hwdata hreadyout hresp hrdata clk_core hclk
  rst_n scan_en test_mode scan_in scan_out }
set counts {}
foreach bterm [signal_bterms] {
  set name [$bterm getName]
  if { [regexp {^(cap|src)([0-3])_} $name -> - index] } {
    set wanted north
    set span [lindex $site_boxes $index]
    set place "u_site$index"
  } elseif { [regexp {^rec_done\[([0-3])\]$} $name -> index] } {
    set wanted south
    set span [lindex $site_boxes $index]
    set place "u_site$index"
  } elseif { [regsub {\[[0-9]+\]$} $name ""] in $centre_ports } {
    set wanted south
    set span $centre
    set place "the centre"
  } else {
    set wanted ""
  }
  foreach box [shapes_on_edge $bterm $wanted] {
    if { [$box xMin] < [$span xMin] || [$box xMax] > [$span xMax] } {
      violation [format "pin %s at x %.2f um, outside %s" $name [um [$box xMin]] $place]
    } else {
      dict incr counts "$wanted [expr { $place eq {the centre} ? {centre} : {sites} }]"
    }
  }
}
fact "ports: [join [lmap { group count } $counts { expr { "$count $group" } }] {, }]"

# CENTRE UTILIZATION
# Cells over placement rows inside the centre, against the starting figure of 62% within 5
# points. It is held on a placement only: after the tree and repair the figure has moved on.
set centre_rows [placeable_area $centre]
set utilization [expr { 100 * [cell_area $centre] / max($centre_rows, 1) }]
if { [setting CHECK_UTILIZATION] eq "0" } {
  fact [format "centre utilization %.1f%%, not held on this layout (CHECK_UTILIZATION=0)" $utilization]
} else {
  fact [format "centre utilization %.1f%% of %.4f mm2 of rows" $utilization [expr { $centre_rows / 1e6 }]]
  if { abs($utilization - 62.0) > 5.0 } {
    violation [format "centre utilization %.1f%% outside 57%% to 67%%" $utilization]
  }
}

# ROUTING LAYERS
# Signals up to TopMetal1; TopMetal2 is the chip grid's, so no shape of the top is drawn on it
set highest [setting MAX_ROUTING_LAYER]
if { $highest ne "TopMetal1" } {
  violation "MAX_ROUTING_LAYER is '$highest', not TopMetal1"
}
if { [[[ord::get_db] getTech] findLayer TopMetal2] eq "NULL" } {
  violation "the technology has no layer TopMetal2 to look for"
}
set wired [signal_wire_layers {^(Metal[1-5]|TopMetal1)$}]
set special 0
foreach net [$block getNets] {
  set found 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        set layers [list [$shape getTechLayer]]
      } else {
        set via [$shape getTechVia]
        if { $via eq "NULL" } { set via [$shape getBlockVia] }
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
      }
      if { "TopMetal2" in [lmap layer $layers { $layer getName }] } { incr found }
    }
  }
  if { $found } {
    violation "net [$net getName] has $found special shapes on TopMetal2"
    incr special $found
  }
}
foreach bterm [$block getBTerms] {
  foreach box [pin_shapes $bterm] {
    if { [[$box getTechLayer] getName] eq "TopMetal2" } {
      violation "port [$bterm getName] has a pin shape on TopMetal2"
    }
  }
}
fact "routing: signals up to $highest; wired layers [expr { $wired eq {} ? {none yet} : [lsort [dict keys $wired]] }];\
 $special special shapes on TopMetal2"

# DIE AREA
set area [expr { [um [$die dx]] * [um [$die dy]] / 1e6 }]
fact [format "die %.2f x %.2f um = %.4f mm2" [um [$die dx]] [um [$die dy]] $area]
if { $area > 7.0 } {
  violation [format "die area %.4f mm2 over 7.0 mm2" $area]
}

# SCAN CHAINS
# The top's own chains 16 to 19, two on clk_core and two on hclk, hold every scan flop of the
# top. The sites' chains only pass through the top and are not traced.
set synchronisers [setting TOP_SCAN_EXCLUDE]
set synchroniser_count 0
foreach inst [$block getInsts] {
  if { [is_synchroniser [$inst getName]] } { incr synchroniser_count }
}
if { $synchroniser_count == 0 } {
  violation "no register matches the synchroniser patterns '$synchronisers' (TOP_SCAN_EXCLUDE)"
}
set scan_flops [scan_flop_count]
set chained 0
set chains_of_clock {}
foreach k { 16 17 18 19 } {
  if { [$block findBTerm "scan_in\[$k\]"] eq "NULL" } {
    violation "no port scan_in\[$k\]"
    continue
  }
  lassign [hold_chain $k $scan_flops] flops clocks
  if { [dict size $clocks] != 1 } {
    violation "chain $k holds flops of [dict size $clocks] clocks: $clocks"
  } else {
    dict incr chains_of_clock [lindex [dict keys $clocks] 0]
  }
  incr chained [llength $flops]
}
if { [lsort -stride 2 $chains_of_clock] ne {clk_core 2 hclk 2} } {
  violation "chains by clock: $chains_of_clock, not 2 on clk_core and 2 on hclk"
}
if { $chained != $scan_flops } {
  violation "$chained flops in the chains, of $scan_flops scan flops"
}
fact "scan: $scan_flops scan flops; $synchroniser_count registers match the synchroniser patterns"

# SPARE CELLS
# Held over the centre between u_site1 and u_site2. The port buffers of the edge rows stand under
# their ports, and the ties of the outer sites' unused inputs in the die's end margins, both far
# from the centre by design; a fix there would take a spare from the centre.
hold_spares [list [list [$centre xMin] [$centre yMin] [$centre xMax] [$centre yMax]]] { clk_core hclk }

# CELLS OVER ALL LEVELS
# The top's function cells and four times the site's. The site's are counted in its final DEF as
# the site's own check counts them: every component but fill, taps, decaps and macros, less the
# free spares and the ties of spares. A spare that drives a net with a load is a function cell.
# The site's final netlist must give every spare the same state as the DEF.
set site_cells ""
if { ![info exists ::env(SITE_FINAL_DEF)] || ![file readable $::env(SITE_FINAL_DEF)] } {
  violation "no site DEF to count the site's cells (SITE_FINAL_DEF)"
} else {
  set site_netlist [file join [file dirname $::env(SITE_FINAL_DEF)] 6_final.v]
  if { [info exists ::env(SITE_FINAL_NETLIST)] } { set site_netlist $::env(SITE_FINAL_NETLIST) }
  set counter [file join [file dirname [info script]] spares.py]
  if { [catch { exec python3 $counter dss_site $::env(SITE_FINAL_DEF) $site_netlist 2>@1 } output] } {
    foreach line [split $output "\n"] { if { $line ne "" } { puts "$check_name: $line" } }
    violation "the site's spares could not be counted or their states disagree ($::env(SITE_FINAL_DEF), $site_netlist)"
  } else {
    foreach line [split $output "\n"] { if { $line ne "" } { fact "site spares: [string range $line 8 end]" } }
    if { ![regexp {spares: dss_site DEF: (\d+) function cells \((\d+) of them spares in use\), (\d+) free spares, (\d+) ties of spares} \
           $output -> site_cells site_used site_free site_ties] } {
      set site_cells ""
      violation "no count of the site's cells in: $output"
    }
  }
}
if { $site_cells ne "" && [info exists ::function_cells] } {
  set all_cells [expr { $::function_cells + 4 * $site_cells }]
  fact "cells over all levels: $all_cells ($::function_cells of the top, 4 x $site_cells of the site, spares in use counted)"
  if { [info exists ::env(ALL_LEVELS_CELLS_MAX)] && $all_cells > $::env(ALL_LEVELS_CELLS_MAX) } {
    violation "$all_cells function cells over all levels, over the goal of $::env(ALL_LEVELS_CELLS_MAX)"
  }
}

verdict
