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
set moved_gates {}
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
  lappend moved_gates $inst
  puts "Clock balance: [$inst getName] fed from [$root_net getName]"
}

# The root drives eight pins at most, the kit's fanout limit. Beyond that the moved gates
# share buffers, seven to a buffer, taken from west to east.
set root_loads [llength [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]]
if { $root_loads > 8 } {
  set others [expr { $root_loads - [llength $moved_gates] }]
  set per_buffer 7
  if { $others + int(ceil([llength $moved_gates] / double($per_buffer))) > 8 } {
    utl::error FLW 68 "[llength $moved_gates] gates and $others other loads do not fit on the branch root"
  }
  set moved_gates [lmap pair [lsort -real -index 0 [lmap inst $moved_gates {
    list [[$inst getBBox] xCenter] $inst
  }]] { lindex $pair 1 }]
  set group 0
  for { set first 0 } { $first < [llength $moved_gates] } { incr first $per_buffer } {
    set members [lrange $moved_gates $first [expr { $first + $per_buffer - 1 }]]
    set x 0.0
    set y 0.0
    foreach inst $members {
      set x [expr { $x + [micron [[$inst getBBox] xCenter]] / [llength $members] }]
      set y [expr { $y + [micron [[$inst getBBox] yCenter]] / [llength $members] }]
    }
    insert_buffer -load_pins [lmap inst $members { get_pins [$inst getName]/CLK }] -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name clk_core_gates_$group -net_name clk_core_gates_$group
    incr group
  }
  puts "Clock balance: [llength $moved_gates] gates on $group buffers below the branch root"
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

# HCLK GATES AGAINST THE FREE REGISTERS
# The command FIFO's entry gates sat below leaves of hclk's tree, so their registers saw the
# clock 0.25 to 0.6 ns (fast corner) after the AHB registers that write them, and hold repair
# put about 190 buffers on those paths. Fed from the hclk port, seven gates to a buffer, their
# trees stand in parallel with the free tree; buffers ahead of the free tree's root then delay
# it for as long as that brings the means of the free and the gated registers closer.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_nets [list $hclk_net]
for { set index 0 } { $index < [llength $hclk_nets] } { incr index } {
  foreach iterm [[lindex $hclk_nets $index] getITerms] {
    if { [$iterm isInputSignal] && [regexp {_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend hclk_nets [$output getNet]
        }
      }
    }
  }
}
set hclk_roots [lmap iterm [$hclk_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
if { [llength $hclk_roots] != 1 } {
  utl::error FLW 69 "expected one root cell on the hclk port's net, found [llength $hclk_roots]"
}
set hclk_root [lindex $hclk_roots 0]
set hclk_gates {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { [$inst findITerm GCLK] eq "NULL" || [lsearch -exact $hclk_nets [$clock_pin getNet]] < 0 } {
    continue
  }
  lappend hclk_gates $inst
}
set hclk_gates [lmap pair [lsort -real -index 0 [lmap inst $hclk_gates {
  list [[$inst getBBox] xCenter] $inst
}]] { lindex $pair 1 }]
set group 0
for { set first 0 } { $first < [llength $hclk_gates] } { incr first 7 } {
  set members [lrange $hclk_gates $first [expr { $first + 6 }]]
  set x 0.0
  set y 0.0
  foreach inst $members {
    set x [expr { $x + [micron [[$inst getBBox] xCenter]] / [llength $members] }]
    set y [expr { $y + [micron [[$inst getBBox] yCenter]] / [llength $members] }]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $hclk_net
  }
  insert_buffer -load_pins [lmap inst $members { get_pins [$inst getName]/CLK }] -buffer_cell sg13g2_buf_8 \
    -location [list $x $y] -buffer_name hclk_gates_$group -net_name hclk_gates_$group
  incr group
}
puts "Clock balance: [llength $hclk_gates] hclk gates on $group buffers from the hclk port"

proc ::hclk_sink_means { scene } {
  set free {}
  set gated {}
  foreach pin [all_registers -clock [get_clocks hclk] -clock_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set behind_gate 0
    for { set depth 0 } { $depth < 12 && [llength $driver] == 1 } { incr depth } {
      set cell [get_property $driver instance]
      if { [string match *lgcp* [get_name [get_property $cell liberty_cell]]] } {
        set behind_gate 1
        break
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects \
        [get_pins -of_objects $cell -filter "direction == input"]] -filter "direction == output"]
    }
    lappend [expr { $behind_gate ? "gated" : "free" }] [clock_arrival $pin $scene]
  }
  if { ![llength $free] || ![llength $gated] } {
    utl::error FLW 70 "hclk registers: [llength $free] free and [llength $gated] behind gates"
  }
  return [list [expr { [tcl::mathop::+ {*}$free] / [llength $free] }] \
    [expr { [tcl::mathop::+ {*}$gated] / [llength $gated] }]]
}
proc ::hclk_gap { scene } {
  lassign [hclk_sink_means $scene] free gated
  return [expr { abs($gated - $free) }]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hclk_root_pin [get_pins "[[$hclk_root getInst] getName]/[[$hclk_root getMTerm] getName]"]
set hclk_root_box [[$hclk_root getInst] getBBox]
set delays_before [llength $::clock_delay_insts]
while { [clock_delay_pin $hclk_root_pin [micron [$hclk_root_box xMin]] [micron [$hclk_root_box yMin]] hclk_delay \
          [list hclk_gap $scene]] } {
}
lassign [hclk_sink_means $scene] free gated
puts [format "Clock balance: hclk free registers %.3f ns, gated %.3f ns (%s), %d delaying buffers" \
  $free $gated $scene [expr { [llength $::clock_delay_insts] - $delays_before }]]

# KEEP THE TRUNK
# Later repairs leave the trunk and the branch's root as built; the router takes the
# trunk's nets on Metal5 (global_route.tcl)
foreach inst [get_cells {clk_core_root* clk_core_west_* clk_core_east_* clk_core_match* clk_core_delay* clk_core_top* hclk_gates_* hclk_delay*}] {
  set_dont_touch $inst
  if { ![string match clk_core_top* [get_name $inst]] } {
    set_dont_touch [get_nets [clock_output_net $inst]]
  }
}
puts [format "Clock balance: sites' registers %.3f ns, top's sinks %.3f ns (%s), %d delaying buffers" \
  $site_mean [top_branch_mean $scene] $scene [llength $::clock_delay_insts]]
