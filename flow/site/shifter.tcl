# ALIGNER SHIFTER
# The shifter from the window to the aligned register is about 2,000 cells whose outputs each
# reach across 128 window bits. At the placer's target density it made the hottest gcells of the
# global route, so its cells get padding in global placement. Buffers are left out, since
# timing-driven placement removes them first.
set block [ord::get_db_block]

# Cells whose every load is in the shifter or is the D pin of an aligned register
proc aligned_register { inst } {
  return [expr { [[$inst getMaster] isSequential] && [string match u_aln_select.aligned_q* [$inst getName]] }]
}

set shifter [dict create]
set queue {}
foreach inst [$block getInsts] {
  if { ![aligned_register $inst] } continue
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if { [$iterm isOutputSignal] } { lappend queue [$iterm getInst] }
  }
}
while { $queue ne {} } {
  set queue [lassign $queue inst]
  set master [$inst getMaster]
  if { [dict exists $shifter $inst] || [$master isSequential] || [$master isBlock] } continue
  set inside 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } continue
    set net [$iterm getNet]
    if { [llength [$net getBTerms]] } { set inside 0 }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if { $other eq $inst || [$load isOutputSignal] || [dict exists $shifter $other] } continue
      if { [aligned_register $other] && [[$load getMTerm] getName] eq "D" } continue
      set inside 0
    }
  }
  if { !$inside } continue
  dict set shifter $inst 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } continue
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] } { lappend queue [$driver getInst] }
    }
  }
}
if { [dict size $shifter] < 1000 } {
  error "shifter.tcl: found [dict size $shifter] shifter cells before the aligned register, expected about 2,000"
}

# PADDING
set padded {}
foreach inst [dict keys $shifter] {
  set name [[$inst getMaster] getName]
  if { ![string match *buf* $name] && ![string match *tie* $name] } { lappend padded $inst }
}
set sites $::env(SHIFTER_PADDING)
set_placement_padding -instances $padded -left $sites -right $sites
puts "Shifter: [dict size $shifter] cells, [llength $padded] padded by $sites sites on each side"
