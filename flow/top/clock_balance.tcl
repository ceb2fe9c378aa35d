# TOP BRANCH AGAINST THE SITES
# The top's registers and step tables are to see the clock when the sites' registers
# do: at a site pin's arrival plus the site's own insertion, which its timing view gives
# (midway between its min and max clock tree paths). Trunk buffers ahead of the top's
# branch delay it for as long as that brings the two means closer at the slow corner.
source [file join [file dirname [info script]] clock_common.tcl]

set scene [clock_slow_scene]
set top_root [get_cells clk_core_top*]
if { [llength $top_root] != 1 } {
  utl::error FLW 67 "expected one root buffer of the top's branch, found [llength $top_root]"
}
set root_pin [get_pins -of_objects $top_root -filter "direction == input"]
set root_box [[[ord::get_db_block] findInst [get_name $top_root]] getBBox]

# CLOCK GATES AT THE BRANCH ROOT
# A gate's own tree sat below a leaf of the branch, and its registers (the step tables' read
# registers) saw the clock 0.4 to 0.6 ns after the rest. Fed from the branch's root, the gate
# and its tree stand in parallel with the branch's levels instead.
# Gates on hclk (the command FIFO's entries) stay where the tree builder put them.
set block [ord::get_db_block]
set root_net [$block findNet [clock_output_net $top_root]]
set branch_nets [list $root_net]
for { set index 0 } { $index < [llength $branch_nets] } { incr index } {
  foreach iterm [[lindex $branch_nets $index] getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [regexp {_(buf|inv)_} [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend branch_nets [$output getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated eq "NULL" } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { [lsearch -exact $branch_nets [$clock_pin getNet]] < 0 } {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $root_net
  puts "Clock balance: [$inst getName] fed from [$root_net getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sites' registers: the mean over the four sites
set site_sum 0.0
set site_pins [lsearch -all -inline -glob [lmap pin [get_pins u_site*/*] { get_full_name $pin }] */clk_core]
foreach name $site_pins {
  set pin [get_pins $name]
  set site_cell [get_name [get_property [get_property $pin instance] liberty_cell]]
  set inside [clock_internal_latency [clock_liberty_of $site_cell $scene] $site_cell clk_core \
    [get_property $pin slew_max_rise]]
  if { ![llength $inside] } {
    utl::error FLW 65 "the timing view of $site_cell has no clock tree path at clk_core"
  }
  lassign $inside early late
  set site_sum [expr { $site_sum + [clock_arrival $pin $scene] + ($early + $late) / 2 }]
}
set site_mean [expr { $site_sum / [llength $site_pins] }]

# The top's sinks: every clock pin of a register or step table below the branch
proc ::top_branch_sinks { } {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if { ![string match u_site* [get_full_name $pin]] } {
      lappend sinks $pin
    }
  }
  return $sinks
}
proc ::top_branch_mean { scene } {
  set sinks [top_branch_sinks]
  set sum 0.0
  foreach pin $sinks {
    set sum [expr { $sum + [clock_arrival $pin $scene] }]
  }
  return [expr { $sum / [llength $sinks] }]
}

# The tree below the root buffer does not change, so the root's input stands for it
set below_root [expr { [top_branch_mean $scene] - [clock_arrival $root_pin $scene] }]
proc ::top_branch_gap { root_pin below_root site_mean scene } {
  return [expr { abs([clock_arrival $root_pin $scene] + $below_root - $site_mean) }]
}
set ::clock_delay_insts {}
while { [clock_delay_pin $root_pin [micron [$root_box xMin]] [micron [$root_box yMin]] clk_core_delay \
          [list top_branch_gap $root_pin $below_root $site_mean $scene]] } {
}

# KEEP THE TRUNK
# Later repairs leave the trunk and the branch's root as built; the router takes the
# trunk's nets on Metal5 (global_route.tcl)
foreach inst [get_cells {clk_core_root* clk_core_west_* clk_core_east_* clk_core_match* clk_core_delay* clk_core_top*}] {
  set_dont_touch $inst
  if { ![string match clk_core_top* [get_name $inst]] } {
    set_dont_touch [get_nets [clock_output_net $inst]]
  }
}
puts [format "Clock balance: sites' registers %.3f ns, top's sinks %.3f ns (%s), %d delaying buffers" \
  $site_mean [top_branch_mean $scene] $scene [llength $::clock_delay_insts]]
