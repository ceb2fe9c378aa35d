# POWER OF THE FILL
# Sign-off's power run (FILL_RUN, a level's build/signoff folder) reads parasitics without the
# fill. The same layout, libraries, port loads and workload activity are timed here with three
# parasitic files: sign-off's own, which must give its instance powers back within 0.1%, and the
# flow extractor's with and without the fill. The difference of the last two is the fill's power.
# FILL_WITH_SPEF names another file for the fill, such as the one with the fill grounded.
# The four sites of the top count with their own runs' power, so they are left out of its sums and
# each adds the site's difference (FILL_SITE_DELTA_MW).
proc fail { message } {
  puts "fill_power: FAIL $message"
  exit 1
}

foreach name {FILL_RUN FILL_SPEF_DIR FILL_GOAL_MW} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set run $::env(FILL_RUN)
set spef_dir $::env(FILL_SPEF_DIR)
set with_spef with_fill.spef
set with_label "with fill"
if { [info exists ::env(FILL_WITH_SPEF)] && $::env(FILL_WITH_SPEF) ne "" } {
  set with_spef $::env(FILL_WITH_SPEF)
  set with_label "with $with_spef"
}
set site_delta 0.0
if { [info exists ::env(FILL_SITE_DELTA_MW)] && $::env(FILL_SITE_DELTA_MW) ne "" } {
  set site_delta $::env(FILL_SITE_DELTA_MW)
}

# SIGN-OFF'S RUN
package require json
set report [json::json2dict [read [open $run/report.json]]]
if { ![dict exists $report figures power_mw] } {
  fail "$run/report.json holds no power figure"
}
set signoff_mw [dict get $report figures power_mw]
set power_tcl [read [open $run/power/power.tcl]]
if { ![regexp {set ::so::libs \[list ([^\]]+)\]} $power_tcl -> libraries]
     || ![regexp {set ::so::odb "([^"]+)"} $power_tcl -> layout]
     || ![regexp {set ::so::spef "([^"]+)"} $power_tcl -> signoff_spef]
     || ![regexp {set ::so::annotate "([^"]+)"} $power_tcl -> activity] } {
  fail "cannot read the inputs of $run/power/power.tcl"
}
set libraries [lmap library $libraries { string trim $library \" }]

# Sign-off's own figure for each instance, sites aside
set expected 0.0
set table [open $run/power/instances.tsv]
gets $table
while { [gets $table line] >= 0 } {
  lassign [split $line \t] instance cell internal switching leakage total
  if { $cell ne "dss_site" } {
    set expected [expr { $expected + $total }]
  }
}
close $table

# LOAD
foreach library $libraries {
  read_liberty $library
}
read_db $layout

proc instance_sum {} {
  set sum 0.0
  foreach instance [sta::network_leaf_instances] {
    if { [get_property $instance ref_name] ne "dss_site" } {
      set sum [expr { $sum + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3] }]
    }
  }
  return $sum
}

proc power_with { spef run activity } {
  if { ![file readable $spef] } {
    fail "no file $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  set here [pwd]
  cd $run/power
  source ports.sdc
  cd $here
  namespace eval ::so {}
  source $activity
  return [instance_sum]
}

# THREE RUNS
set again [power_with $signoff_spef $run $activity]
if { abs($again - $expected) > 0.001 * $expected } {
  fail [format "sign-off's parasitics give %.4f mW, its run %.4f mW" [expr { $again * 1e3 }] [expr { $expected * 1e3 }]]
}
set without [power_with $spef_dir/without_fill.spef $run $activity]
set with [power_with $spef_dir/$with_spef $run $activity]
set copies [llength [get_cells -quiet -filter "ref_name == dss_site" *]]
set own_delta [expr { ($with - $without) * 1e3 }]
set delta [expr { $own_delta + $copies * $site_delta }]
set total [expr { $signoff_mw + $delta }]

puts [format "fill_power: sign-off %.3f mW (its own instances %.3f mW, again %.3f mW)" $signoff_mw \
  [expr { $expected * 1e3 }] [expr { $again * 1e3 }]]
puts [format "fill_power: flow extraction, own instances: %.3f mW without fill, %.3f mW %s, %+.3f mW" \
  [expr { $without * 1e3 }] [expr { $with * 1e3 }] $with_label $own_delta]
puts [format "fill_power: delta %.4f mW, with %d sites at %+.4f mW" $own_delta $copies $site_delta]
puts [format "fill_power: with the fill %.3f mW against at most %s mW" $total $::env(FILL_GOAL_MW)]
if { $total > $::env(FILL_GOAL_MW) } {
  fail [format "%.3f mW is over the goal" $total]
}
puts "fill_power: pass"
