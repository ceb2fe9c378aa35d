# CLOCK ARRIVAL REPORT
# Clock arrival at every register and macro clock pin of a database, at one corner, one line a
# figure. Inputs by environment:
#   CLOCK_DB                 database (default: the flow's 4_cts.odb)
#   CLOCK_SDC                constraints read with it (default: the flow's SITE_SDC, read as after the tree)
#   CLOCK_CORNER             slow, typ or fast (default slow); its Liberty is the flow's <CORNER>_LIB_FILES
#   CLOCK_SPEF               parasitics to read; without it they are estimated from the placement
#   CLOCK_MAX_SPREAD_NS      limit on the spread of the arrivals, registers and macros together
#   CLOCK_MAX_INSERTION_NS   limit on the latest arrival
#   CLOCK_MAX_MACRO_OFFSET_NS limit on how far the macros' mean arrival lies from the registers'
# A limit that is exceeded, a missing input or a clock with no sinks ends the run with exit 1.
proc fail { message } {
  puts "clock_report: FAIL $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}

set corner [setting CLOCK_CORNER slow]
set database [setting CLOCK_DB $::env(RESULTS_DIR)/4_cts.odb]
set constraints [setting CLOCK_SDC [setting SITE_SDC ""]]
foreach file [list $database $constraints] {
  if { ![file exists $file] } { fail "no file $file" }
}
set libraries [string toupper $corner]_LIB_FILES
if { ![info exists ::env($libraries)] } { fail "no $libraries for corner $corner" }

# LOAD
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $database
# The flow's own SDC after the tree names the slow library, which other corners lack.
set ::clock_tree_built 1
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [setting CLOCK_SPEF ""] ne "" } {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# SINKS
# Registers' clock pins, and macros' input pins on the clock network; clock gates drive the clock
# on and are no sinks. Antenna diodes on a clock net load it but are clocked by nothing.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isSequential] } continue
  set cell [get_cells -quiet [$inst getName]]
  if { $cell eq "" } continue
  set clocked {}
  set drives_clock 0
  foreach pin [get_pins -of_objects $cell] {
    if { ![sta::is_clock $pin] } continue
    if { [get_property $pin direction] eq "output" } {
      set drives_clock 1
    } else {
      lappend clocked $pin
    }
  }
  if { $drives_clock || $clocked eq {} } continue
  set kind [expr { [[$inst getMaster] isBlock] ? "macro" : "register" }]
  foreach pin $clocked {
    lappend sinks [list $kind $pin]
  }
}
if { $sinks eq {} } { fail "no clock sinks in $database" }

# ARRIVALS
# Rising edge, midway between the early and the late arrival, so that the derates do not count as
# spread; the insertion is the late arrival.
set counts [dict create register 0 macro 0]
set sums [dict create register 0.0 macro 0.0]
set earliest ""
set latest ""
set insertion ""
foreach sink $sinks {
  lassign $sink kind pin
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" } { fail "no arrival at [get_full_name $pin]" }
  set arrival [expr { ($early + $late) / 2 }]
  dict incr counts $kind
  dict set sums $kind [expr { [dict get $sums $kind] + $arrival }]
  if { $earliest eq "" || $arrival < [lindex $earliest 0] } { set earliest [list $arrival [get_full_name $pin]] }
  if { $latest eq "" || $arrival > [lindex $latest 0] } { set latest [list $arrival [get_full_name $pin]] }
  if { $insertion eq "" || $late > [lindex $insertion 0] } { set insertion [list $late [get_full_name $pin]] }
}
set spread [expr { [lindex $latest 0] - [lindex $earliest 0] }]
set register_mean [expr { [dict get $sums register] / max(1, [dict get $counts register]) }]

puts "clock_report: database $database"
puts "clock_report: corner $corner"
puts [format "clock_report: sinks %d registers, %d macro clock pins" [dict get $counts register] [dict get $counts macro]]
puts [format "clock_report: arrival_min_ns %.3f at %s" {*}$earliest]
puts [format "clock_report: arrival_max_ns %.3f at %s" {*}$latest]
puts [format "clock_report: spread_ns %.3f" $spread]
puts [format "clock_report: insertion_ns %.3f at %s" {*}$insertion]
puts [format "clock_report: register_mean_ns %.3f" $register_mean]
set macro_offset 0.0
if { [dict get $counts macro] > 0 } {
  set macro_offset [expr { [dict get $sums macro] / [dict get $counts macro] - $register_mean }]
  puts [format "clock_report: macro_offset_ns %.3f (macros' mean less the registers')" $macro_offset]
}

# LIMITS
set failures 0
foreach { name figure } [list CLOCK_MAX_SPREAD_NS $spread CLOCK_MAX_INSERTION_NS [lindex $insertion 0] \
    CLOCK_MAX_MACRO_OFFSET_NS [expr { abs($macro_offset) }]] {
  set limit [setting $name ""]
  if { $limit eq "" } continue
  if { $figure > $limit } {
    puts [format "clock_report: FAIL %s: %.3f ns over the limit of %s ns" $name $figure $limit]
    incr failures
  } else {
    puts [format "clock_report: pass %s: %.3f ns within %s ns" $name $figure $limit]
  }
}
if { $failures > 0 } { exit 1 }
exit 0
