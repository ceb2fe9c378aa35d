# POWER OF ONE SITE COPY
# Sign-off's power set-up of the site, with the activity of one copy in the top's bench in place
# of sign-off's.
proc fail { message } {
  puts "site_power: FAIL $message"
  exit 1
}

foreach name {POWER_RUN POWER_VCD POWER_SCOPE POWER_PERIOD_NS POWER_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set run $::env(POWER_RUN)
set scope $::env(POWER_SCOPE)
if { ![file readable $::env(POWER_VCD)] } {
  fail "no file $::env(POWER_VCD)"
}

# SIGN-OFF'S INPUTS
# The run's script names the folder it was made in. Its files are read from POWER_RUN, which may
# be a copy of that folder.
set power_tcl [read [open $run/power/power.tcl]]
if { ![regexp {set ::so::here "([^"]+)"} $power_tcl -> here]
     || ![regexp {set ::so::libs \[list ([^\]]+)\]} $power_tcl -> libraries]
     || ![regexp {set ::so::odb "([^"]+)"} $power_tcl -> layout]
     || ![regexp {set ::so::spef "([^"]+)"} $power_tcl -> spef] } {
  fail "cannot read the inputs of $run/power/power.tcl"
}
set made_in [file dirname $here]
proc in_run { path } {
  return [string map [list $::made_in/ $::run/] $path]
}
set libraries [lmap library $libraries { in_run [string trim $library \"] }]
set layout [in_run $layout]
set spef [in_run $spef]
puts "site_power: libraries $libraries"
puts "site_power: layout $layout, parasitics $spef"
foreach file [list {*}$libraries $layout $spef $run/power/ports.sdc] {
  if { ![file readable $file] } {
    fail "no file $file"
  }
}

# LOAD
foreach library $libraries {
  read_liberty $library
}
read_db $layout
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# ACTIVITY
# The VCD reader wants a clock. With the clock left in place, every flop behind a clock gate is
# powered at the clock's full rate whatever its annotated clock pin says, so the clock is removed
# once the VCD is read, as sign-off's run has none.
create_clock -name clk_core -period $::env(POWER_PERIOD_NS) [get_ports clk_core]
if { [catch { read_vcd -scope $scope $::env(POWER_VCD) } message] } {
  fail "read_vcd: $message"
}
delete_clock [get_clocks clk_core]

# ANNOTATED PINS
# Counted as sign-off counts them: every signal pin of a cell with Liberty that is on a net
set pins 0
set annotated 0
foreach instance [sta::network_leaf_instances] {
  if { [$instance liberty_cell] eq "NULL" } continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } continue
    incr pins
    if { [lindex [get_property $pin activity] 2] eq "vcd" } {
      incr annotated
    }
  }
}
if { $pins == 0 } {
  fail "no pins in $layout"
}

# TABLE
file mkdir $::env(POWER_OUT)
set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach instance [sta::network_leaf_instances] {
  set power [sta::instance_power $instance [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$power] \t]
  set total [expr { $total + [lindex $power 3] }]
}
close $table
set share [expr { 100.0 * $annotated / $pins }]
set summary [open $::env(POWER_OUT)/summary.txt w]
puts $summary "scope $scope"
puts $summary "pins $pins"
puts $summary "annotated $annotated"
puts $summary [format "total_mw %.4f" [expr { $total * 1e3 }]]
close $summary

puts [format "site_power: %s %.3f mW, %d of %d pins annotated (%.2f%%)" $scope [expr { $total * 1e3 }] $annotated $pins $share]
if { $share < 95.0 } {
  fail [format "%s annotates %.2f%% of the pins, under 95%%" $scope $share]
}
puts "site_power: pass"
