# SCAN CHAINS
# The top's own four chains, stitched by place after global placement. Each chain
# holds the scan flops of one clock: 16 and 17 on clk_core, 18 and 19 on hclk, as the
# SDC constrains their ports. A clock's flops are walked in bands of two rows,
# alternating direction, from south to north, and cut into its chains by count.
set chains_of_clock {clk_core {16 17} hclk {18 19}}

set block [ord::get_db_block]
set band [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        if { [[$input getMTerm] getName] in {A CLK} } {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
# Port buffering has moved scan_en behind a buffer by now: the flops' own enable net
# also opens the output gates
set flops [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { $enable eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$enable getNet] eq "NULL" } {
    continue
  }
  set scan_enable [$enable getNet]
  set clock [clock_port_of [$inst findITerm CLK]]
  if { ![dict exists $chains_of_clock $clock] } {
    utl::error FLW 50 "scan flop [$inst getName] is clocked from '$clock', which owns no chain"
  }
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  dict lappend flops $clock [list $row [expr { $row % 2 ? -$x : $x }] $inst]
}

set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
# port buffers of the top's own chain ends
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
dict for {clock chains} $chains_of_clock {
  if { ![dict exists $flops $clock] } {
    utl::error FLW 51 "no scan flops on $clock"
  }
  set walk [lsort -integer -index 1 [dict get $flops $clock]]
  set walk [lsort -integer -index 0 $walk]
  set count [llength $walk]
  set index 0
  foreach chain $chains {
    set part [lrange $walk [expr { $index * $count / [llength $chains] }] \
      [expr { ($index + 1) * $count / [llength $chains] - 1 }]]
    incr index

    # scan_in reaches the first flop through a gate that scan_en opens, as at the site, so the
    # functional mode has no path from the port: its 8 ns budget is one of the shift period
    # The port's own buffer: synthesis left these ports unread, so the flow's port buffering
    # passed them by; kept, since the placer's buffer removal would take it out again
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect [port_net $block "scan_in\[$chain\]"]
    set buffered [odb::dbNet_create $block "scan_chain_${chain}_port"]
    [$in_buffer findITerm X] connect $buffered
    $in_buffer setLocation {*}[[lindex $part 0 2] getLocation]
    $in_buffer setPlacementStatus PLACED
    $in_buffer setDoNotTouch 1
    set in_gate [odb::dbInst_create $block $gate_master "scan_in_gate_$chain"]
    [$in_gate findITerm A] connect $buffered
    [$in_gate findITerm B] connect $scan_enable
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_gate findITerm X] connect $previous
    $in_gate setLocation {*}[[lindex $part 0 2] getLocation]
    $in_gate setPlacementStatus PLACED

    # Each Q to the next flop's SCD
    foreach step $part {
      set inst [lindex $step 2]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if { [$q getNet] eq "NULL" } {
        $q connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      }
      set previous [$q getNet]
    }

    # The last Q reaches scan_out through a gate that scan_en opens, so the
    # functional mode, which holds scan_en low, has no path to the port
    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_chain_${chain}_out"]
    [$gate findITerm X] connect $gated
    set last [lindex $part end 2]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    # and the port's own buffer, kept as above
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $gated
    [$out_buffer findITerm X] connect $out_net
    $out_buffer setLocation {*}[$last getLocation]
    $out_buffer setPlacementStatus PLACED
    $out_buffer setDoNotTouch 1
    puts "Scan chain $chain on $clock: [llength $part] flops, [[lindex $part 0 2] getName] to [$last getName]"
  }
}

