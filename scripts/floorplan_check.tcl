# FLOORPLAN AND SCAN CHECK OF DSS_SITE
set check_name floorplan_check
source [file join [file dirname [info script]] floorplan_common.tcl]

# The core keeps one site from the east and west edges and one row from the north and south edges
# (the site's outline); a DEF carries no core area, so it is taken from the die.
set site [[lindex [$block getRows] 0] getSite]
set core [rect [expr { [$die xMin] + [$site getWidth] }] [expr { [$die yMin] + [$site getHeight] }] \
  [expr { [$die xMax] - [$site getWidth] }] [expr { [$die yMax] - [$site getHeight] }]]
# places may differ from the target by the grid of the rows and sites
set tolerance [expr { round(0.5 * $dbu) }]

# MACROS
# Four capture banks FS (pins up): banks 0 and 1 (west, east) in the upper row, banks 2 and 3 in
# the lower row on the core's south edge, each row with SITE_BANK_GAP between its banks, SITE_BAND
# between the rows. The waveform SRAM N, against the north edge of the core on the outer (west) side.
set banks {}
set waves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } continue
  if { [string match *2P_512x32* [$master getName]] } {
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    lappend banks [list [lindex $numbers end] $inst]
  } elseif { [string match *1P_512x64* [$master getName]] } {
    lappend waves $inst
  } else {
    violation "macro [$inst getName] of [$master getName] is no site macro"
  }
}
if { [llength $banks] != 4 || [llength $waves] != 1 } {
  violation "[llength $banks] capture banks and [llength $waves] waveform SRAMs, not 4 and 1"
} else {
  set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
  lassign [lmap bank $banks { $bank getBBox }] box0 box1 box2 box3
  foreach bank $banks {
    # FS is MX in the database
    if { [$bank getOrient] ne "MX" } {
      violation "[$bank getName] is [$bank getOrient], not FS (MX)"
    }
    if { ![$bank isFixed] } {
      violation "[$bank getName] is [$bank getPlacementStatus], not fixed"
    }
  }
  set gap [expr { round($::env(SITE_BANK_GAP) * $dbu) }]
  set band [expr { round($::env(SITE_BAND) * $dbu) }]
  if { abs([$box2 yMin] - [$core yMin]) > $tolerance || [$box3 yMin] != [$box2 yMin] } {
    violation "banks 2 and 3 not both on the core's south edge"
  }
  if { [$box0 yMin] != [$box1 yMin] || abs([$box0 yMin] - [$box2 yMax] - $band) > $tolerance } {
    violation [format "banks 0 and 1 not one row %.2f um above banks 2 and 3 (found %.2f)" \
      [um $band] [um [expr { [$box0 yMin] - [$box2 yMax] }]]]
  }
  foreach { west east } [list $box0 $box1 $box2 $box3] row { upper lower } {
    set found [expr { [$east xMin] - [$west xMax] }]
    if { abs($found - $gap) > $tolerance } {
      violation [format "gap of the %s bank row %.2f um, not %.2f" $row [um $found] [um $gap]]
    }
  }
  if { abs([$box0 xMin] - [$core xMin]) > $tolerance || abs([$box1 xMax] - [$core xMax]) > $tolerance } {
    violation "the upper bank row does not span the core from edge to edge"
  }
  set wave [lindex $waves 0]
  set wave_box [$wave getBBox]
  if { [$wave getOrient] ne "R0" } {
    violation "[$wave getName] is [$wave getOrient], not N (R0)"
  }
  if { abs([$wave_box yMax] - [$core yMax]) > $tolerance || abs([$wave_box xMin] - [$core xMin]) > $tolerance } {
    violation "[$wave getName] not in the north-west (outer) corner of the core"
  }
  fact [format "macros: banks FS, rows %.2f um apart, gaps %.2f and %.2f um; waveform %s at (%.2f, %.2f) um" \
    [um [expr { [$box0 yMin] - [$box2 yMax] }]] [um [expr { [$box1 xMin] - [$box0 xMax] }]] \
    [um [expr { [$box3 xMin] - [$box2 xMax] }]] [$wave getOrient] [um [$wave_box xMin]] [um [$wave_box yMin]]]

  # KEEP-OUT
  # The gaps and the band between them form the corridor that carries the lower banks' wires:
  # no cell in the gaps.
  set in_gaps 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } continue
    set box [$inst getBBox]
    foreach { west east } [list $box0 $box1 $box2 $box3] {
      if { [$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] \
           && [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax] } {
        incr in_gaps
        if { $in_gaps <= 5 } { violation "cell [$inst getName] in a gap between banks" }
      }
    }
  }
  fact "keep-out: $in_gaps cells in the gaps between banks"
}

# UTILIZATION
# Cells (fill and tap cells aside) over the rows' area less hard blockages. Target: the
# starting figure of 62%, within 10 points: below 52% the site is larger than its
# logic needs; above 72% lies the density that the design review expects after tree and repair.
set target 62.0
set band_points 10.0
set placeable [placeable_area $die]
set utilization [expr { 100 * [cell_area $die] / $placeable }]

# The logic part alone, above the upper bank row (the design review's figure after repair)
if { [info exists box0] } {
  set logic [rect [$die xMin] [$box0 yMax] [$die xMax] [$die yMax]]
  set logic_rows [placeable_area $logic]
  fact [format "logic part: %.1f%% of %.4f mm2 of rows above the upper bank row" \
    [expr { 100 * [cell_area $logic] / max($logic_rows, 1) }] [expr { $logic_rows / 1e6 }]]
}
fact [format "utilization %.1f%% of %.4f mm2 placeable (target %.0f%% within %.0f points)" $utilization \
  [expr { $placeable / 1e6 }] $target $band_points]
if { abs($utilization - $target) > $band_points } {
  violation [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization \
    [expr { $target - $band_points }] [expr { $target + $band_points }]]
}

# PIN EDGES
# The inner edge is east.
set edges {
  north { cap_data cap_valid src_data src_valid }
  east { dn_valid dn_write dn_bcast dn_site dn_space dn_addr dn_wdata dn_stb dn_mask up_valid up_site
    up_err up_rdata }
  west { dnx_valid dnx_write dnx_bcast dnx_site dnx_space dnx_addr dnx_wdata dnx_stb dnx_mask upx_valid
    upx_site upx_err upx_rdata }
  south { clk_core rst_n scan_en test_mode scan_in scan_out rec_done rec_code site_id site_outer }
}
set counts [dict create north 0 east 0 west 0 south 0]
foreach bterm [signal_bterms] {
  set bus [regsub {\[[0-9]+\]$} [$bterm getName] ""]
  set wanted ""
  dict for { edge names } $edges {
    if { $bus in $names } { set wanted $edge }
  }
  foreach box [shapes_on_edge $bterm $wanted] {
    dict incr counts $wanted
  }
  foreach box [pin_shapes $bterm] {
    set layer [[$box getTechLayer] getName]
    if { ![regexp {^Metal[1-5]$} $layer] } {
      violation "pin [$bterm getName] on $layer, above Metal5"
    }
  }
}
fact "pins: [dict get $counts north] north, [dict get $counts east] east, [dict get $counts west] west, [dict get $counts south] south"

# ROUTING LAYERS
# Signals on Metal1 to Metal5: the flow's setting, and every signal wire already drawn.
set highest $::env(MAX_ROUTING_LAYER)
if { ![regexp {^Metal[1-5]$} $highest] } {
  violation "MAX_ROUTING_LAYER is $highest, above Metal5"
}
set wired [signal_wire_layers {^Metal[1-5]$}]
fact "routing: signals up to $highest; wired layers [expr { $wired eq {} ? {none yet} : [lsort [dict keys $wired]] }]"

# SCAN CHAINS
# Four chains, every scan flop in one, every flop clocked from clk_core, none a synchroniser's
# register, no chain ending on a synchroniser
set synchronisers $::env(SITE_SCAN_EXCLUDE)
set scan_flops [scan_flop_count]
set chained 0
set chains 0
for { set k 0 } { [$block findBTerm "scan_in\[$k\]"] ne "NULL" } { incr k } {
  incr chains
  lassign [hold_chain $k $scan_flops] flops clocks
  dict for { clock count } $clocks {
    if { $clock ne "clk_core" } { violation "chain $k: $count flops clocked from $clock, not clk_core" }
  }
  incr chained [llength $flops]
}
if { $chains != 4 } {
  violation "$chains scan chains, not 4"
}
if { $chained != $scan_flops } {
  violation "$chained flops in the chains, of $scan_flops scan flops"
}

# SPARE CELLS
# Every function cell of the site stands in the logic part or the band, so the whole die is held.
hold_spares [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] { clk_core }

verdict
