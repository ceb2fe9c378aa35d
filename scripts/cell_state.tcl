# CLOCK NETS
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

# SPARE CELLS
# A free spare is told by its state, not its name: every input but the clock on a tie net, a
# flop's clock pin on a net that buffers and clock gates bring from a port, and nothing on its
# outputs. A spare taken by a change loses that state and no longer counts.
proc tie_masters {} {
  set names {}
  foreach setting { TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT } {
    if { ![info exists ::env($setting)] } {
      puts "FAIL no $setting to tell tie cells by"
      continue
    }
    lappend names [lindex $::env($setting) 0]
  }
  return $names
}

# A spare's tie net: driven by a tie cell, and reaching no port or macro pin. The ties of a
# partition's unused inputs also carry the antenna diodes beside its pins, which would otherwise
# pass for spare diodes.
proc is_tie_net { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } { return 0 }
  set tied 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } { return 0 }
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_names } { set tied 1 }
  }
  return $tied
}

# A cell without outputs (an antenna diode) counts only on a tie net that also ties a gate: the
# release's own diodes beside the partitions' pins include some on a tie of their own.
proc ties_a_gate { net inst } {
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $inst || ![$iterm isInputSignal] } continue
    foreach other [[$iterm getInst] getITerms] {
      if { [$other isOutputSignal] } { return 1 }
    }
  }
  return 0
}

proc is_free_spare { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getName] in $::tie_names } { return 0 }
  set inputs 0
  set outputs 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } } continue
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      incr outputs
      if { $net eq "NULL" } continue
      if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } { return 0 }
    } elseif { [$iterm isInputSignal] } {
      incr inputs
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" } {
        if { $net eq "NULL" || [llength [[clock_root $net] getBTerms]] == 0 } { return 0 }
      } elseif { ![is_tie_net $net] } {
        return 0
      } else {
        lappend nets $net
      }
    }
  }
  if { $outputs == 0 && [llength $nets] > 0 && ![ties_a_gate [lindex $nets 0] $inst] } { return 0 }
  return [expr { $inputs > 0 }]
}
