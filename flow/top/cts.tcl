# CLOCK TRUNK OF CLK_CORE
# The core clock enters at the south centre and runs along the south edge row to each
# site's clock pin through large buffers about every 500 um, to keep insertion under
# 5.1 ns on the 2.6 mm runs to the outer sites. Every site pin gets the same arrival; the
# sites' own insertion is in their timing view. The top's registers and step tables
# hang on a branch of their own, which clock_balance.tcl delays to the sites'
# registers once the tree builder has built it.
source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
set trunk_step 500.0 ;# large buffers about every 500 um, Timing intent

# Buffers stand in the lowest row of the south edge row, which rows.tcl leaves one row
# height above the die edge
set trunk_y $row_height

# SITE CLOCK PINS BY QUERY
set port [$block findBTerm clk_core]
set root_x [micron [[$port getBBox] xCenter]]
set site_pins {}
foreach iterm [[$port getNet] getITerms] {
  if { [string match u_site* [[$iterm getInst] getName]] } {
    lappend site_pins [list [micron [[$iterm getBBox] xCenter]] [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
if { [llength $site_pins] != 4 } {
  utl::error FLW 60 "expected four site clock pins on clk_core, found [llength $site_pins]"
}
set site_pins [lsort -real -index 0 $site_pins]

# ROOT BUFFER AT THE PORT
set root [insert_buffer -net clk_core -buffer_cell $::clock_trunk_cell \
  -location [list $root_x $trunk_y] -buffer_name clk_core_root -net_name clk_core_trunk]

# BRANCH OF THE TOP'S OWN SINKS
set top_loads {}
foreach pin [get_pins -of_objects [get_nets [clock_output_net $root]] -filter "direction == input"] {
  if { ![string match u_site* [get_name [get_property $pin instance]]] } {
    lappend top_loads $pin
  }
}
set top_root [insert_buffer -load_pins $top_loads -buffer_cell $::clock_trunk_cell \
  -location [list $root_x [expr { 2 * $trunk_y }]] -buffer_name clk_core_top -net_name clk_core_top]

# ONE CHAIN EACH SIDE
# Both sides get the stage count of the longer one, so that their arrivals differ
# only by wire. The inner site is taken off the chain at the buffer nearest its pin.
set reach [expr { max($root_x - [lindex $site_pins 0 0], [lindex $site_pins end 0] - $root_x) }]
set stages [expr { int(ceil($reach / $trunk_step)) }]
foreach side {west east} {
  if { $side eq "west" } {
    lassign [lrange $site_pins 0 1] outer inner
  } else {
    lassign [lreverse [lrange $site_pins 2 3]] outer inner
  }
  set outer_pin "[[lindex $outer 1] getName]/[lindex $outer 2]"
  set inner_pin "[[lindex $inner 1] getName]/[lindex $inner 2]"
  set segment [expr { ([lindex $outer 0] - $root_x) / $stages }]
  set inner_stage [expr { max(1, round(([lindex $inner 0] - $root_x) / $segment)) }]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set loads [list [get_pins $outer_pin]]
    if { $stage <= $inner_stage } {
      lappend loads [get_pins $inner_pin]
    }
    insert_buffer -load_pins $loads -buffer_cell $::clock_trunk_cell \
      -location [list [expr { $root_x + $stage * $segment }] $trunk_y] \
      -buffer_name clk_core_${side}_$stage -net_name clk_core_${side}_$stage
  }
}
puts [format "Clock trunk: %d stages a side, %.0f um apart at most" $stages [expr { $reach / $stages }]]

# The estimates that balance the trunk price it on the layers it is routed on; matching
# buffers pass the layers on to the nets behind them
clock_trunk_layers

# EQUAL ARRIVAL AT THE SITE PINS
# The earliest site pin gets one more buffer beside it for as long as that narrows the
# spread of the four arrivals at the slow corner, taken as their standard deviation so
# that two pins level with each other can rise one at a time
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement
set scene [clock_slow_scene]
set pins [lmap item $site_pins { get_pins "[[lindex $item 1] getName]/[lindex $item 2]" }]
proc ::site_pin_arrivals { pins scene } {
  return [lmap pin $pins { clock_arrival $pin $scene }]
}
proc ::site_pin_spread { pins scene } {
  set arrivals [site_pin_arrivals $pins $scene]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set squares [lmap arrival $arrivals { expr { ($arrival - $mean) ** 2 } }]
  return [expr { sqrt([tcl::mathop::+ {*}$squares] / [llength $arrivals]) }]
}
set ::clock_delay_insts {}
while { 1 } {
  set arrivals [site_pin_arrivals $pins $scene]
  set earliest [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]
  if { ![clock_delay_pin [lindex $pins $earliest] [lindex $site_pins $earliest 0] $trunk_y clk_core_match \
         [list site_pin_spread $pins $scene]] } {
    break
  }
}
foreach pin $pins arrival [site_pin_arrivals $pins $scene] {
  puts [format "Clock trunk: %s at %.3f ns (%s)" [get_full_name $pin] $arrival $scene]
}
puts "Clock trunk: [llength $::clock_delay_insts] matching buffers"

# TREES BELOW THE TRUNK
# The tree builder works on the top's branch and on hclk only, and leaves the trunk as
# it is; CTS_ARGS keeps its settings
# A net behind a clock gate gets a tree only when it is listed: the step tables' read registers
# hang on two gates, 64 registers each, over the fanout limit of 8 without one.
set gated_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated ne "NULL" && [$gated getNet] ne "NULL" } {
    lappend gated_nets [[$gated getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[clock_output_net $top_root] hclk $gated_nets}"
