# SCAN CHAINS
# Four chains of the scan flops, stitched by place after the first global placement: the flops are
# cut into four strips of equal count from west to east, and each strip is walked in bands of two
# rows, alternating direction, from south to north. Chain k runs from scan_in[k] to scan_out[k].
set chains 4
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr { 2 * $row_height }]

set flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable eq "NULL" || [$inst findITerm SCD] eq "NULL" } continue
  if { [$enable getNet] ne $scan_enable } continue
  set location [$inst getLocation]
  lappend flops [list [lindex $location 0] [lindex $location 1] $inst]
}
if { [llength $flops] < $chains } {
  error "scan_stitch.tcl: [llength $flops] scan flops for $chains chains"
}

proc output_net { block inst name } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
for { set k 0 } { $k < $chains } { incr k } {
  set strip [lrange $flops [expr { $k * $count / $chains }] [expr { ($k + 1) * $count / $chains - 1 }]]
  set walk {}
  foreach flop $strip {
    lassign $flop x y inst
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend walk [list $row $key $inst]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]

  # Both ends of a chain pass a gate that scan_en opens, so the functional mode, which holds
  # scan_en low, has no path from scan_in or to scan_out: their 8 ns budget is one of the shift period.
  set first [lindex $walk 0 2]
  set in_gate [odb::dbInst_create $block $and_master scan_in_gate_$k]
  [$in_gate findITerm A] connect [[$block findBTerm "scan_in\[$k\]"] getNet]
  [$in_gate findITerm B] connect $scan_enable
  set previous [odb::dbNet_create $block scan_chain_${k}_in]
  [$in_gate findITerm X] connect $previous
  $in_gate setLocation {*}[$first getLocation]
  $in_gate setPlacementStatus PLACED

  # each flop's Q to the next one's SCD
  set position 0
  foreach step $walk {
    set inst [lindex $step 2]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst scan_chain_${k}_$position]
    incr position
  }

  # The last Q to scan_out[k] through its gate, in place of the RTL's tie
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
  }
  set out_gate [odb::dbInst_create $block $and_master scan_out_gate_$k]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block scan_chain_${k}_out]
  [$out_gate findITerm X] connect $gated
  set last [lindex $walk end 2]
  $out_gate setLocation {*}[$last getLocation]
  $out_gate setPlacementStatus PLACED

  # The flow's port buffering passed scan_out by, leaving the gate on the port, so each chain end
  # gets its own port buffer.
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm X] connect $out_net
  $out_buffer setLocation {*}[$last getLocation]
  $out_buffer setPlacementStatus PLACED
  # the placer's buffer removal would take it out again
  $out_buffer setDoNotTouch 1
  puts "Scan chain $k: $position flops, [[lindex $walk 0 2] getName] to [$last getName]"
}
