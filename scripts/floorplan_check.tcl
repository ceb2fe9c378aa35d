# FLOORPLAN AND SCAN CHECK
# Holds a placed site to its floorplan and scan targets and exits 1, with one line a violation,
# where it misses one. Reads CHECK_DB (a database) or CHECK_DEF (a DEF, with the flow's LEFs);
# default: the flow's 3_place.odb. Flow settings read: SITE_BANK_GAP, SITE_BAND, MAX_ROUTING_LAYER,
# SITE_SCAN_EXCLUDE.
# Targets: architecture, section 6 (macros, gaps, band); Interface of roscoelite-dss, section Ports
# of dss_site (pin edges); specification, sections Floorplan, Layers and power, Scan.
set violations 0
proc violation { message } {
  puts "floorplan_check: FAIL $message"
  incr ::violations
}
proc fact { message } {
  puts "floorplan_check: $message"
}

# LOAD
if { [info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne "" } {
  if { ![file exists $::env(CHECK_DEF)] } {
    puts "floorplan_check: FAIL no file $::env(CHECK_DEF)"
    exit 1
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  set source $::env(RESULTS_DIR)/3_place.odb
  if { [info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" } { set source $::env(CHECK_DB) }
  if { ![file exists $source] } {
    puts "floorplan_check: FAIL no file $source"
    exit 1
  }
  read_db $source
}
fact "layout $source"
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } { return [expr { $value / $::dbu }] }
set die [$block getDieArea]
# The core keeps one site from the east and west edges and one row from the north and south edges
# (the site's outline); a DEF carries no core area, so it is taken from the die.
set site [[lindex [$block getRows] 0] getSite]
set core [odb::Rect]
$core init [expr { [$die xMin] + [$site getWidth] }] [expr { [$die yMin] + [$site getHeight] }] \
  [expr { [$die xMax] - [$site getWidth] }] [expr { [$die yMax] - [$site getHeight] }]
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
# specification's starting figure of 62%, within 10 points: below 52% the site is larger than its
# logic needs; above 72% lies the density that the design review expects after tree and repair.
set target 62.0
set band_points 10.0
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [um [$box dx]] * [um [$box dy]] }]
}
set blocked 0.0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set dx [expr { min([$box xMax], [$rbox xMax]) - max([$box xMin], [$rbox xMin]) }]
    set dy [expr { min([$box yMax], [$rbox yMax]) - max([$box yMin], [$rbox yMin]) }]
    if { $dx > 0 && $dy > 0 } { set blocked [expr { $blocked + [um $dx] * [um $dy] }] }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] in { CORE_WELLTAP CORE_SPACER ENDCAP } } continue
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set placeable [expr { $row_area - $blocked }]
set utilization [expr { 100 * $cell_area / $placeable }]

# The logic part alone, above the upper bank row (the design review's figure after repair)
if { [info exists box0] } {
  set logic_rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [$box0 yMax] } { set logic_rows [expr { $logic_rows + [um [$box dx]] * [um [$box dy]] }] }
  }
  set logic_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] || [lindex [$inst getLocation] 1] < [$box0 yMax] } continue
    set logic_cells [expr { $logic_cells + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  fact [format "logic part: %.1f%% of %.4f mm2 of rows above the upper bank row" \
    [expr { 100 * $logic_cells / max($logic_rows, 1) }] [expr { $logic_rows / 1e6 }]]
}
fact [format "utilization %.1f%% of %.4f mm2 placeable (target %.0f%% within %.0f points)" $utilization \
  [expr { $placeable / 1e6 }] $target $band_points]
if { abs($utilization - $target) > $band_points } {
  violation [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization \
    [expr { $target - $band_points }] [expr { $target + $band_points }]]
}

# PIN EDGES
# Interface of roscoelite-dss, section Ports of dss_site; the inner edge is east.
set edges {
  north { cap_data cap_valid src_data src_valid }
  east { dn_valid dn_write dn_bcast dn_site dn_space dn_addr dn_wdata dn_stb dn_mask up_valid up_site
    up_err up_rdata }
  west { dnx_valid dnx_write dnx_bcast dnx_site dnx_space dnx_addr dnx_wdata dnx_stb dnx_mask upx_valid
    upx_site upx_err upx_rdata }
  south { clk_core rst_n scan_en test_mode scan_in scan_out rec_done rec_code site_id site_outer }
}
set counts [dict create north 0 east 0 west 0 south 0]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in { POWER GROUND } } continue
  set bus [regsub {\[[0-9]+\]$} [$bterm getName] ""]
  set wanted ""
  dict for { edge names } $edges {
    if { $bus in $names } { set wanted $edge }
  }
  if { $wanted eq "" } {
    violation "pin [$bterm getName] has no edge in the interface"
    continue
  }
  set pins [$bterm getBPins]
  if { $pins eq {} } {
    violation "pin [$bterm getName] is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set edge ""
      if { [$box yMax] >= [$die yMax] } { set edge north }
      if { [$box yMin] <= [$die yMin] } { set edge south }
      if { [$box xMax] >= [$die xMax] } { set edge east }
      if { [$box xMin] <= [$die xMin] } { set edge west }
      if { $edge ne $wanted } {
        violation "pin [$bterm getName] on the [expr { $edge eq {} ? {inside} : $edge }] edge, not $wanted"
      } else {
        dict incr counts $edge
      }
      set layer [[$box getTechLayer] getName]
      if { ![regexp {^Metal[1-5]$} $layer] } {
        violation "pin [$bterm getName] on $layer, above Metal5"
      }
    }
  }
}
fact "pins: [dict get $counts north] north, [dict get $counts east] east, [dict get $counts west] west, [dict get $counts south] south"

# ROUTING LAYERS
# Signals on Metal1 to Metal5: the flow's setting, and every signal wire already drawn.
set tech [[ord::get_db] getTech]
set highest $::env(MAX_ROUTING_LAYER)
if { ![regexp {^Metal[1-5]$} $highest] } {
  violation "MAX_ROUTING_LAYER is $highest, above Metal5"
}
set wired {}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } continue
  set wire [$net getWire]
  if { $wire eq "NULL" } continue
  # each step of the wire leaves the decoder on the layer it reached
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    set layer [[$decoder getLayer] getName]
    dict incr wired $layer
    if { ![regexp {^Metal[1-5]$} $layer] } {
      violation "net [$net getName] wired on $layer"
      break
    }
  }
}
fact "routing: signals up to $highest; wired layers [expr { $wired eq {} ? {none yet} : [lsort [dict keys $wired]] }]"

# SCAN CHAINS
# Traced from each scan_in port through the scan flops' SCD pins, buffers and delay cells, and the
# gates that scan_en opens, to a scan_out port. Four chains, every scan flop in one, every flop
# clocked from clk_core, none a synchroniser's register, no chain ending on a synchroniser.
set scan_enable [$block findNet scan_en]
set clock_net [[$block findBTerm clk_core] getNet]
set synchronisers $::env(SITE_SCAN_EXCLUDE)

# The driver of a net, traced back through buffers and clock gates to a port's net
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } { return $net }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return $net }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
           && [[$iterm getMTerm] getName] in { A CLK GATE_CLK } } {
        set next [$iterm getNet]
      }
    }
    if { $next eq "" } { return $net }
    set net $next
  }
  return $net
}

# The net that drives this one through buffers alone
proc buffered_from { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return $net }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } { lappend inputs $iterm }
    }
    if { [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL" } { return $net }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

proc is_synchroniser { name } {
  foreach pattern $::synchronisers {
    if { [string match $pattern $name] } { return 1 }
  }
  return 0
}

# The next link of a chain after a net: the nearest SCD pin or scan_out port, searched through
# buffers, delay cells and the gates that scan_en opens (breadth first, so that a buffer on the
# functional loads of a register is not taken for the chain)
proc next_link { net } {
  set front [list $net]
  for { set depth 0 } { $depth < 16 && $front ne {} } { incr depth } {
    set later {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if { [string match {scan_out*} [$bterm getName]] } { return [list port $bterm] }
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" } { return [list flop [$iterm getInst]] }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } continue
        set inst [$iterm getInst]
        if { [$inst findITerm SCD] ne "NULL" || [[$inst getMaster] isBlock] } continue
        set outputs {}
        set others {}
        foreach term [$inst getITerms] {
          if { [$term isOutputSignal] } { lappend outputs $term }
          if { [$term isInputSignal] && $term ne $iterm && [buffered_from [$term getNet]] ne $::scan_enable } {
            lappend others $term
          }
        }
        if { [llength $outputs] == 1 && $others eq {} && [[lindex $outputs 0] getNet] ne "NULL" } {
          lappend later [[lindex $outputs 0] getNet]
        }
      }
    }
    set front $later
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable ne "NULL" && [$inst findITerm SCD] ne "NULL" && [$enable getNet] ne "NULL" \
       && [buffered_from [$enable getNet]] eq $scan_enable } {
    incr scan_flops
  }
}
set chained 0
set chains 0
for { set k 0 } { [$block findBTerm "scan_in\[$k\]"] ne "NULL" } { incr k } {
  incr chains
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops {}
  set ended 0
  while { [llength $flops] <= $scan_flops } {
    set link [next_link $net]
    if { $link eq {} } break
    lassign $link kind object
    if { $kind eq "port" } {
      set ended [expr { [$object getName] eq "scan_out\[$k\]" }]
      break
    }
    lappend flops $object
    set net [[$object findITerm Q] getNet]
  }
  if { !$ended } {
    violation "chain $k from scan_in\[$k\] does not reach scan_out\[$k\] (broken after [llength $flops] flops)"
  }
  set foreign 0
  foreach flop $flops {
    if { [clock_root [[$flop findITerm CLK] getNet]] ne $clock_net } {
      incr foreign
      if { $foreign <= 3 } { violation "chain $k: [$flop getName] is not clocked from clk_core" }
    }
    if { [is_synchroniser [$flop getName]] } {
      violation "chain $k runs through synchroniser register [$flop getName]"
    }
  }
  if { $flops ne {} && [is_synchroniser [[lindex $flops end] getName]] } {
    violation "chain $k ends on synchroniser register [[lindex $flops end] getName]"
  }
  incr chained [llength $flops]
  set last [expr { $flops eq {} ? "none" : [[lindex $flops end] getName] }]
  fact "scan chain $k: [llength $flops] flops, last $last"
}
if { $chains != 4 } {
  violation "$chains scan chains, not 4"
}
if { $chained != $scan_flops } {
  violation "$chained flops in the chains, of $scan_flops scan flops"
}

if { $violations > 0 } {
  puts "floorplan_check: $violations violations"
  exit 1
}
puts "floorplan_check: pass"
exit 0
