# SPARE CELLS ON A ROUTED DATABASE
# Procedures for a metal-only change: spares are found by their state, not by their names, so a
# later change finds what an earlier one left free.
set ::eco_taken {}
set ::eco_touched {}

# A tie cell has an output and no signal input
proc eco_is_tie { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } continue
    if { [$mterm getIoType] eq "INPUT" } { incr inputs }
    if { [$mterm getIoType] eq "OUTPUT" } { incr outputs }
  }
  return [expr { $inputs == 0 && $outputs > 0 }]
}

proc eco_is_tie_net { net } {
  if { $net eq "NULL" } { return 0 }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [eco_is_tie [$iterm getInst]] } { return 1 }
  }
  return 0
}

# Free spare: every input on a tie net (a clock pin on a clock net), every output unloaded
proc eco_is_free_spare { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [eco_is_tie $inst] } { return 0 }
  set inputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" } continue
    set net [$iterm getNet]
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
      if { [$iterm isClocked] } {
        if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } { return 0 }
      } elseif { ![eco_is_tie_net $net] } {
        return 0
      }
    } elseif { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      return 0
    }
  }
  return [expr { $inputs > 0 }]
}

proc eco_free_spares { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } continue
    if { [lsearch -exact $::eco_taken [$inst getName]] >= 0 } continue
    if { [eco_is_free_spare $inst] } { lappend found $inst }
  }
  return $found
}

proc eco_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock port at the root of a clock net, through the tree's buffers and clock gates
proc eco_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [eco_driver $net]
    if { $driver eq "" } { return "" }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend inputs $iterm }
    }
    if { [llength $inputs] != 1 } {
      set clocked {}
      foreach iterm $inputs {
        if { [$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK" } { lappend clocked $iterm }
      }
      set inputs $clocked
    }
    if { [llength $inputs] != 1 } { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Nearest of some instances to a point in DBU, with its Manhattan distance
proc eco_nearest { insts x y } {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [eco_centre $inst] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Nearest free spare of a master to a point in DBU; a flop may be asked for on one clock
proc eco_take { master_name x y { clock "" } } {
  set candidates {}
  foreach inst [eco_free_spares $master_name] {
    if { $clock ne "" } {
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isClocked] && [$iterm getNet] ne "NULL" && [eco_clock_root [$iterm getNet]] eq $clock } {
          set on_clock 1
        }
      }
      if { !$on_clock } continue
    }
    lappend candidates $inst
  }
  lassign [eco_nearest $candidates $x $y] best best_distance
  if { $best eq "" } {
    error "eco: no free spare $master_name"
  }
  lappend ::eco_taken [$best getName]
  # Spare gates are held against repair; a used one is ordinary logic
  $best setDoNotTouch 0
  puts [format "eco: %s %s at %.1f um from the point asked" [$best getName] $master_name \
          [expr { $best_distance / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
  return $best
}

# A spare gate near a point with its inputs on the nets given and its output on a new net
proc eco_gate { master_name x y inputs output net_name } {
  set gate [eco_take $master_name $x $y]
  foreach { pin net } $inputs {
    eco_connect $gate $pin $net
  }
  set net [eco_net $net_name]
  eco_connect $gate $output $net
  return $net
}

proc eco_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_touch { net } {
  if { [lsearch -exact $::eco_touched [$net getName]] < 0 } {
    lappend ::eco_touched [$net getName]
  }
}

# Moves one pin to a net; both the net it leaves and the net it joins are rerouted. An input may
# not take a net past the kit's fanout limit.
set ::eco_max_fanout 8
proc eco_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old eq $net } {
    return
  }
  if { [$iterm isInputSignal] && [eco_loads $net] >= $::eco_max_fanout } {
    error "eco: [$net getName] already drives [eco_loads $net] loads, no room for [$inst getName]/$pin"
  }
  if { $old ne "NULL" } {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_output_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# Loads on a net, so that a change can keep the fanout limit
proc eco_loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr count }
  }
  return $count
}

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

# Pin of an instance that drives a net, for naming the driver in reports
proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

# A net of the same signal with room for one more load, nearest to a point: the buffer tree of a
# high-fanout net (reset, scan enable) is climbed to its source and searched down
proc eco_is_buffer { inst } {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } { return 0 }
  return [string match *_buf_* [$master getName]]
}

proc eco_net_with_room { net x y } {
  set root $net
  while { 1 } {
    set driver [eco_driver $root]
    if { $driver eq "" || ![eco_is_buffer [$driver getInst]] } break
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  set best_distance 0
  set queue [list $root]
  while { [llength $queue] } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [eco_loads $current] < $::eco_max_fanout } {
      set driver [eco_driver $current]
      if { $driver ne "" } {
        lassign [eco_centre [$driver getInst]] dx dy
        set distance [expr { abs($dx - $x) + abs($dy - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $current
          set best_distance $distance
        }
      }
    }
    foreach iterm [$current getITerms] {
      if { [$iterm isInputSignal] && [eco_is_buffer [$iterm getInst]] } {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if { $best eq "" } {
    error "eco: no copy of [$net getName] has room for a load"
  }
  return $best
}

# Puts a spare flop into the scan link nearest to it between two flops of one clock: the flop
# that took the link's data now takes the spare's output
proc eco_insert_in_chain { flop q_net clock } {
  lassign [eco_centre $flop] x y
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { $inst eq $flop } continue
    set scd [$inst findITerm SCD]
    if { $scd eq "NULL" || [$scd getNet] eq "NULL" } continue
    set driver [eco_driver [$scd getNet]]
    if { $driver eq "" || [[$driver getMTerm] getName] ne "Q" } continue
    if { [eco_clock_root [[$inst findITerm CLK] getNet]] ne $clock } continue
    lappend links $inst
  }
  set best [lindex [eco_nearest $links $x $y] 0]
  if { $best eq "" } {
    error "eco: no scan link on $clock"
  }
  set link [[$best findITerm SCD] getNet]
  set from [[eco_driver $link] getInst]
  eco_connect $flop SCD $link
  eco_connect $best SCD $q_net
  puts "eco: scan chain [$from getName] -> [$flop getName] -> [$best getName]"
}
