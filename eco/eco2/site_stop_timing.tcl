# TIMING OF THE SOURCE STOP
# Worst setup and hold of the paths through the loads of the source stop, which are ser_issue's
# state and the packer's flush, on one layout at one corner in the functional mode, with the
# layout's extracted parasitics. The loads are the same pins before and after the change. On a
# layout with the trigger's stop term, the paths from the trigger strobe through it are given too.
# Inputs by environment: STOP_LAYOUT (a label), STOP_DB, STOP_SPEF, STOP_SDC, STOP_CORNER.
proc fail { message } {
  puts "stop_timing: FAIL $message"
  exit 1
}

foreach name {STOP_LAYOUT STOP_DB STOP_SPEF STOP_SDC STOP_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { fail "$name is not set" }
}
foreach file [list $::env(STOP_DB) $::env(STOP_SPEF) $::env(STOP_SDC)] {
  if { ![file exists $file] } { fail "no file $file" }
}
set layout $::env(STOP_LAYOUT)
set corner $::env(STOP_CORNER)

# LOAD
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STOP_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(STOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STOP_SPEF)
set block [ord::get_db_block]

# STOP AND TRIGGER
# Each strobe's select is the one load of strobe_late_q[k] other than scan data. After the change,
# the stop's loads hang on u_ser_issue.source_stop_n.
proc select_output { bit } {
  foreach inst [$::block getInsts] {
    if { [string map {\\ ""} [$inst getName]] ne "u_ctl_bus.strobe_late_q\[$bit\]\$_DFF_PP0_" } continue
    set late [[$inst findITerm Q] getNet]
    foreach iterm [$late getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" } continue
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] } { return [list [$iterm getInst] [$output getNet]] }
      }
    }
  }
  fail "no select of strobe_late_q\[$bit\]"
}
lassign [select_output 3] stop_select stop_net
lassign [select_output 4] trigger_select trigger_net
set changed [expr { [$block findNet u_ser_issue.source_stop_n] ne "NULL" }]
if { $changed } {
  set stop_net [$block findNet u_ser_issue.source_stop_n]
}
set loads [get_pins -of_objects [get_nets [$stop_net getName]] -filter "direction == input"]
if { [llength $loads] == 0 } {
  fail "the source stop [$stop_net getName] has no load"
}
puts "stop_timing: $layout $corner: source stop [$stop_net getName], [llength $loads] loads"

# REPORT
# One line a kind and delay: worst slack, its endpoint and the number of endpoints
proc worst { label delay args } {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 {*}$args]
  if { [llength $ends] == 0 } {
    fail "$label: no path"
  }
  set best ""
  foreach end $ends {
    set slack [get_property $end slack]
    if { $best eq "" || $slack < $best } {
      set best $slack
      set pin [get_full_name [get_property $end endpoint]]
    }
  }
  set kind [expr { $delay eq "max" ? "setup" : "hold" }]
  puts [format "stop_timing: %s %s %s %s %+.3f ns at %s, %d endpoints" $::layout $::corner $label $kind \
    $best $pin [llength $ends]]
}

foreach delay {max min} {
  worst stop $delay -through $loads
}
if { $changed } {
  set trigger [get_pins -of_objects [get_nets [$trigger_net getName]] -filter "direction == output"]
  foreach delay {max min} {
    worst trigger $delay -through $trigger -through $loads
  }
}
report_checks -path_delay max -through $loads -format full_clock_expanded -digits 3
report_checks -path_delay min -through $loads -format full_clock_expanded -digits 3
