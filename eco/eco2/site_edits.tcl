# ECO 2: TRIGGER STOP ON THE SITE'S SPARE CELLS
# Each edit finds its place from the registers and nets around it and stops if the netlist is not
# the one it was written for. Decodes and selects are checked by what they compute, not only by
# the cells that form them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used {}

proc fail { message } {
  error "eco2: $message"
}

# Registers by source name, without escapes and suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] } continue
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$_[A-Z0-9_]+$} $name "" name
  dict set registers $name $inst
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    fail "no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "[$inst getName]/$pin is open"
  }
  return [$iterm getNet]
}

proc q_net { name } {
  return [pin_net [register $name] Q]
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    fail "no port $name"
  }
  return [$bterm getNet]
}

# Inputs other than scan data
proc functional_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" } continue
    lappend loads $iterm
  }
  return $loads
}

# Source of a net's buffer tree, as eco_net_with_room climbs it
proc buffer_root { net } {
  while { 1 } {
    set driver [eco_driver $net]
    if { $driver eq "" || ![eco_is_buffer [$driver getInst]] } { return $net }
    set net [pin_net [$driver getInst] A]
  }
}

proc take { master x y use { clock "" } } {
  set inst [eco_take $master $x $y $clock]
  lappend ::used $inst $use
  return $inst
}

proc gate { master x y inputs output net_name use } {
  set net [eco_gate $master $x $y $inputs $output $net_name]
  lappend ::used [[eco_driver $net] getInst] $use
  return $net
}

# LOGIC OF THE KIT'S GATES
# Three values, 0, 1 and x. Register outputs and ports are x unless given, and a kind of cell
# that is not listed computes x, so that a check through it fails rather than passes.
proc l_not { a } { expr { $a eq "x" ? "x" : !$a } }
proc l_and { args } {
  set value 1
  foreach a $args {
    if { $a eq "0" } { return 0 }
    if { $a eq "x" } { set value x }
  }
  return $value
}
proc l_or { args } {
  set value 0
  foreach a $args {
    if { $a eq "1" } { return 1 }
    if { $a eq "x" } { set value x }
  }
  return $value
}
proc l_xor { a b } { expr { $a eq "x" || $b eq "x" ? "x" : $a ^ $b } }
proc l_mux { s a0 a1 } {
  if { $s eq "x" } { return [expr { $a0 eq $a1 ? $a0 : "x" }] }
  expr { $s ? $a1 : $a0 }
}

set gate_logic {
  inv         {l_not $A}
  buf         {set A}
  dlygate4sd1 {set A}
  dlygate4sd2 {set A}
  dlygate4sd3 {set A}
  and2        {l_and $A $B}
  and3        {l_and $A $B $C}
  and4        {l_and $A $B $C $D}
  or2         {l_or $A $B}
  or3         {l_or $A $B $C}
  or4         {l_or $A $B $C $D}
  nand2       {l_not [l_and $A $B]}
  nand3       {l_not [l_and $A $B $C]}
  nand4       {l_not [l_and $A $B $C $D]}
  nor2        {l_not [l_or $A $B]}
  nor3        {l_not [l_or $A $B $C]}
  nor4        {l_not [l_or $A $B $C $D]}
  nand2b      {l_not [l_and [l_not $A_N] $B]}
  nand3b      {l_not [l_and [l_not $A_N] $B $C]}
  nor2b       {l_not [l_or $A [l_not $B_N]]}
  a21o        {l_or [l_and $A1 $A2] $B1}
  a21oi       {l_not [l_or [l_and $A1 $A2] $B1]}
  a22oi       {l_not [l_or [l_and $A1 $A2] [l_and $B1 $B2]]}
  a221oi      {l_not [l_or [l_and $A1 $A2] [l_and $B1 $B2] $C1]}
  o21ai       {l_not [l_and [l_or $A1 $A2] $B1]}
  xor2        {l_xor $A $B}
  xnor2       {l_not [l_xor $A $B]}
  mux2        {l_mux $S $A0 $A1}
  tiehi       {set one 1}
  tielo       {set zero 0}
}

proc gate_value { kind pins } {
  dict with pins {}
  return [eval [dict get $::gate_logic $kind]]
}

# Value of a net, the nets in 'known' given
proc net_value { net known { depth 16 } } {
  set ::values $known
  return [net_eval $net $depth]
}

proc net_eval { net depth } {
  set name [$net getName]
  if { [dict exists $::values $name] } { return [dict get $::values $name] }
  if { $depth == 0 } { return x }
  set driver [eco_driver $net]
  if { $driver eq "" } { return x }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_([a-z0-9]+)(_[0-9]+)?$} $master -> kind] || ![dict exists $::gate_logic $kind] } {
    dict set ::values $name x
    return x
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } continue
    set input [$iterm getNet]
    set value x
    if { $input ne "NULL" } { set value [net_eval $input [expr { $depth - 1 }]] }
    dict set pins [[$iterm getMTerm] getName] $value
  }
  set value [gate_value $kind $pins]
  dict set ::values $name $value
  return $value
}

# Values over every count of some nets, bit k on the k-th net
proc truth_table { net inputs { fixed {} } } {
  set table {}
  for { set count 0 } { $count < (1 << [llength $inputs]) } { incr count } {
    set known $fixed
    set bit 0
    foreach input $inputs {
      dict set known [$input getName] [expr { ($count >> $bit) & 1 }]
      incr bit
    }
    lappend table [net_value $net $known]
  }
  return $table
}

proc one_hot { size position } {
  set table {}
  for { set count 0 } { $count < $size } { incr count } {
    lappend table [expr { $count == $position }]
  }
  return $table
}

# Input cone of a net, nearest first
proc cone_nets { net depth } {
  set found {}
  set front [list $net]
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach current $front {
      set driver [eco_driver $current]
      if { $driver eq "" } continue
      foreach iterm [[$driver getInst] getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } continue
        set input [$iterm getNet]
        if { [lsearch -exact $found $input] < 0 } {
          lappend found $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $found
}

# Output cone of some nets
proc fanout_nets { nets depth } {
  set found {}
  set front $nets
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach current $front {
      foreach iterm [functional_loads $current] {
        foreach output [[$iterm getInst] getITerms] {
          if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } continue
          set net [$output getNet]
          if { [lsearch -exact $found $net] < 0 } {
            lappend found $net
            lappend next $net
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# REGISTERS AND NETS OF THE CHANGE
# The register index is dn_addr_q[5:0] of the bus; SRC_CFG is index 8 and SRC_STATUS index 12.
set index {}
for { set bit 0 } { $bit < 6 } { incr bit } {
  lappend index [q_net "u_ctl_bus.dn_addr_q\[$bit\]"]
}
set state {}
for { set bit 0 } { $bit < 3 } { incr bit } {
  lappend state [q_net "u_ser_issue.state_q\[$bit\]"]
}
set width_0 [register {u_ctl_regs.width_q[0]}]
set trigger_mode_net [q_net u_ctl_regs.trigger_mode_q]
set answer_8 [register {u_ctl_bus.answer_data_q[8]}]
set answer_9 [register {u_ctl_bus.answer_data_q[9]}]
set answer_0 [register {u_ctl_bus.answer_data_q[0]}]
set wdata_0 [q_net {u_ctl_bus.dn_wdata_q[0]}]
set wdata_9 [q_net {u_ctl_bus.dn_wdata_q[9]}]

# SRC_CFG write select
# The net S of width_q[0]'s D cone with D = S ? width_q : wdata[0], or its complement. It must be
# the hold value at every index but 8.
set width_q [pin_net $width_0 Q]
set width_d [pin_net $width_0 D]
set write_hold ""
foreach candidate [cone_nets $width_d 4] {
  if { $candidate eq $width_q || $candidate eq $wdata_0 } continue
  set table [truth_table $width_d [list $wdata_0 $width_q $candidate]]
  if { $table eq {0 1 0 1 0 0 1 1} } {
    set write_hold 1
  } elseif { $table eq {0 0 1 1 0 1 0 1} } {
    set write_hold 0
  } else {
    continue
  }
  set write_select $candidate
  break
}
if { $write_hold eq "" } {
  fail "no select of width_q\[0\] between the register and wdata\[0\]"
}
set table [truth_table $write_select $index]
for { set count 0 } { $count < 64 } { incr count } {
  set value [lindex $table $count]
  if { ($count == 8 && $value ne "x") || ($count != 8 && $value ne $write_hold) } {
    fail "[$write_select getName] is $value at index $count, not an SRC_CFG write select"
  }
}
puts "eco2: SRC_CFG write select [$write_select getName], [expr { $write_hold ? {high} : {low} }] to hold"

# Index 8 decode of the SRC_CFG read
# The gate where trigger_mode_q joins the read data takes a net that is 1 at index 8 alone.
set decode_8 ""
foreach iterm [functional_loads $trigger_mode_net] {
  foreach other [[$iterm getInst] getITerms] {
    if { ![$other isInputSignal] || [$other getNet] eq "NULL" || [$other getNet] eq $trigger_mode_net } continue
    if { [truth_table [$other getNet] $index] eq [one_hot 64 8] } {
      set decode_8 [$other getNet]
    }
  }
}
if { $decode_8 eq "" } {
  fail "no load of trigger_mode_q takes an index 8 decode"
}

# Read data at index 8: bit 8 is trigger_mode_q, bit 9 is 0 whatever else holds
set fixed [dict create]
foreach net $index value {0 0 0 1 0 0} {
  dict set fixed [$net getName] $value
}
foreach value {0 1} {
  if { [net_value [pin_net $answer_8 D] [dict merge $fixed [list [$trigger_mode_net getName] $value]]] ne $value } {
    fail "bit 8 of the read at index 8 is not trigger_mode_q"
  }
}
set read_9 [pin_net $answer_9 D]
if { [net_value $read_9 $fixed] ne "0" } {
  fail "bit 9 of the read at index 8 is not 0"
}
if { [llength [functional_loads $read_9]] != 1 } {
  fail "read data bit 9 ([$read_9 getName]) has other loads than answer_data_q\[9\]"
}
puts "eco2: index 8 decode [$decode_8 getName]; read data bit 9 [$read_9 getName] is 0 at index 8"

# Accepted start: the enable of the range's clock gate, never set outside PENDING (1)
set range_gate [eco_inst u_ser_issue.u_range_cg.u_cell]
if { ![string match sg13g2_slgcp_* [[$range_gate getMaster] getName]] } {
  fail "u_ser_issue.u_range_cg.u_cell is [[$range_gate getMaster] getName], not a clock gate"
}
set accept [pin_net $range_gate GATE]
set table [truth_table $accept $state]
foreach count {0 2 3 4} {
  if { [lindex $table $count] ne "0" } {
    fail "[$accept getName] is [lindex $table $count] in state $count"
  }
}

# Playing: ISSUE (3) or DRAIN (4), the net that SRC_STATUS bit 0 reads
set playing ""
set fixed [dict create]
foreach net $index value {0 0 1 1 0 0} {
  dict set fixed [$net getName] $value
}
foreach candidate [fanout_nets $state 4] {
  if { [truth_table $candidate $state] ne {0 0 0 1 1 0 0 0} } continue
  set read [list [net_value [pin_net $answer_0 D] [dict merge $fixed [list [$candidate getName] 0]]] \
              [net_value [pin_net $answer_0 D] [dict merge $fixed [list [$candidate getName] 1]]]]
  if { $read eq {0 1} } {
    set playing $candidate
    break
  }
}
if { $playing eq "" } {
  fail "no net of ser_issue's state is read as SRC_STATUS bit 0"
}
puts "eco2: accepted start [$accept getName]; playing [$playing getName]"

# Source stop and trigger
# strobe[k] is site_outer ? strobe_here[k] : strobe_late_q[k]; synthesis forms both selects low
# active. The gate that takes strobe_late_q[k] drives the strobe as the units see it.
set outer [port_net site_outer]
proc low_strobe { bit } {
  set late [q_net "u_ctl_bus.strobe_late_q\[$bit\]"]
  set loads [functional_loads $late]
  if { [llength $loads] != 1 } {
    fail "strobe_late_q\[$bit\] has [llength $loads] loads, not one select"
  }
  set select [[lindex $loads 0] getInst]
  set net ""
  foreach iterm [$select getITerms] {
    if { [$iterm isOutputSignal] } { set net [$iterm getNet] }
  }
  if { $net eq "" || [truth_table $net [list $late] [list [$::outer getName] 0]] ne {1 0} } {
    fail "[$select getName] does not give strobe\[$bit\] low active at an inner site"
  }
  return $net
}
set stop_n [low_strobe 3]
set trigger_n [low_strobe 4]
set stop_driver [[eco_driver $stop_n] getInst]
puts "eco2: source stop [$stop_n getName] ([llength [functional_loads $stop_n]] loads), trigger [$trigger_n getName]"

# NEW REGISTER: TRIG_STOP
# A spare scan flop on the free clock near width_q, loaded by the SRC_CFG write select from
# wdata[9]. Its reset and scan enable come from copies with room of width_q's own.
if { [eco_clock_root [pin_net $width_0 CLK]] ne "clk_core" } {
  fail "width_q\[0\] is not on the free clock clk_core"
}
lassign [eco_centre $width_0] x y
set trig_stop [take sg13g2_sdfrbpq_1 $x $y trig_stop_q clk_core]
set trig_stop_q [eco_net u_ctl_regs.trig_stop_q]
eco_connect $trig_stop Q $trig_stop_q
lassign [eco_centre $trig_stop] fx fy
eco_connect $trig_stop RESET_B [eco_net_with_room [pin_net $width_0 RESET_B] $fx $fy]
eco_connect $trig_stop SCE [eco_net_with_room [pin_net $width_0 SCE] $fx $fy]
eco_insert_in_chain $trig_stop $trig_stop_q clk_core

set select [eco_net_with_room $write_select $fx $fy]
set wdata [eco_net_with_room $wdata_9 $fx $fy]
if { $write_hold } {
  set inputs [list A0 $wdata A1 $trig_stop_q S $select]
} else {
  set inputs [list A0 $trig_stop_q A1 $wdata S $select]
}
set trig_stop_d [gate sg13g2_mux2_1 $fx $fy $inputs X u_ctl_regs.trig_stop_d "trig_stop_q write"]
eco_connect $trig_stop D $trig_stop_d

# NEW REGISTER: TRIG_STOP TAKEN
# A spare scan flop near the stop's select, loaded from trig_stop_q when a start is accepted
lassign [eco_centre $stop_driver] x y
set taken [take sg13g2_sdfrbpq_1 $x $y trig_stop_taken_q clk_core]
set taken_q [eco_net u_ctl_regs.trig_stop_taken_q]
eco_connect $taken Q $taken_q
lassign [eco_centre $taken] tx ty
eco_connect $taken RESET_B [eco_net_with_room [pin_net $width_0 RESET_B] $tx $ty]
eco_connect $taken SCE [eco_net_with_room [pin_net $width_0 SCE] $tx $ty]
eco_insert_in_chain $taken $taken_q clk_core

set taken_d [gate sg13g2_mux2_1 $tx $ty [list A0 $taken_q A1 $trig_stop_q S [eco_net_with_room $accept $tx $ty]] \
  X u_ctl_regs.trig_stop_taken_d "trig_stop_taken_q load"]
eco_connect $taken D $taken_d

# SRC_CFG READ, BIT 9
# trig_stop_q through the index 8 decode, ORed into answer_data_q[9]'s D, which takes only the
# read data. Bit 9 read 0 at index 8, and the term is 0 at every other index, so the OR is exact.
lassign [eco_centre $answer_9] x y
set read_term [gate sg13g2_and2_1 $x $y [list A $trig_stop_q B [eco_net_with_room $decode_8 $x $y]] \
  X u_ctl_regs.trig_stop_read "SRC_CFG bit 9 read"]
set read_new [gate sg13g2_or2_1 $x $y [list A $read_9 B $read_term] X u_ctl_regs.rdata_9 "SRC_CFG bit 9 read"]
eco_connect $answer_9 D $read_new

# STOP TERM
# stop | (trigger & taken & playing), formed on the low-active strobes:
# ~stop & (~trigger | ~(taken & playing)). The AND2 stands at the stop select's output and takes
# every load of it, so each unit that sees a source stop sees the trigger's stop alike.
set stop_loads {}
foreach iterm [$stop_n getITerms] {
  if { [$iterm isInputSignal] } { lappend stop_loads $iterm }
}
lassign [eco_centre $stop_driver] x y
set armed_n [gate sg13g2_nand2_1 $x $y [list A $taken_q B [eco_net_with_room $playing $x $y]] \
  Y u_ser_issue.trig_stop_armed_n "stop term"]
set trigger_stop_n [gate sg13g2_or2_1 $x $y [list A $trigger_n B $armed_n] X u_ser_issue.trigger_stop_n "stop term"]
set source_stop_n [eco_net u_ser_issue.source_stop_n]
foreach iterm $stop_loads {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $source_stop_n
}
set stop_gate [take sg13g2_and2_1 $x $y "stop term, on the stop's loads"]
eco_connect $stop_gate A $stop_n
eco_connect $stop_gate B $trigger_stop_n
eco_connect $stop_gate X $source_stop_n
puts "eco2: [llength $stop_loads] loads of the source stop moved to [$source_stop_n getName]"

# CHECKS OF THE RESULT
# Copies with room hang on the buffer trees of the nets found above, so the new logic is checked
# from the trees' sources.
proc expect { what table wanted } {
  if { $table ne $wanted } {
    fail "$what: $table, not $wanted"
  }
}
expect "trig_stop_q D over wdata\[9\], trig_stop_q, write select" \
  [truth_table $trig_stop_d [list $wdata_9 $trig_stop_q [buffer_root $write_select]]] \
  [expr { $write_hold ? {0 1 0 1 0 0 1 1} : {0 0 1 1 0 1 0 1} }]
expect "trig_stop_taken_q D over trig_stop_q, trig_stop_taken_q, accept" \
  [truth_table $taken_d [list $trig_stop_q $taken_q [buffer_root $accept]]] {0 0 1 1 0 1 0 1}
set table [truth_table $read_term $index]
for { set count 0 } { $count < 64 } { incr count } {
  if { $count != 8 && [lindex $table $count] ne "0" } {
    fail "the bit 9 read term is [lindex $table $count] at index $count"
  }
}
set fixed [dict create]
foreach net $index value {0 0 0 1 0 0} {
  dict set fixed [$net getName] $value
}
expect "bit 9 at index 8 over trig_stop_q" [truth_table [pin_net $answer_9 D] [list $trig_stop_q] $fixed] {0 1}
# Inner site: the stop over strobe_late_q[3] and [4], with trig_stop taken and playing, then
# with either of them 0
set late_3 [q_net {u_ctl_bus.strobe_late_q[3]}]
set late_4 [q_net {u_ctl_bus.strobe_late_q[4]}]
set inner [list [$outer getName] 0]
expect "source stop, taken and playing" \
  [truth_table $source_stop_n [list $late_3 $late_4] [concat $inner [list [$taken_q getName] 1 [$playing getName] 1]]] {1 0 0 0}
expect "source stop, not taken" \
  [truth_table $source_stop_n [list $late_3 $late_4] [concat $inner [list [$taken_q getName] 0]]] {1 0 1 0}
expect "source stop, not playing" \
  [truth_table $source_stop_n [list $late_3 $late_4] [concat $inner [list [$playing getName] 0]]] {1 0 1 0}

# RECORD
foreach { inst use } $used {
  lassign [$inst getLocation] x y
  puts [format "eco2: spare %s %s at %.2f %.2f um: %s" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $use]
}
