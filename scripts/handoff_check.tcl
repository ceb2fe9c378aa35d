# FRESH READ OF A STANDALONE SDC
# Inputs by environment: CHECK_SDC, CHECK_NETLIST; the flow gives DESIGN_NAME and SLOW_LIB_FILES.
proc fail { message } {
  puts "handoff_check: FAIL $message"
  exit 1
}

set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
foreach file [concat $::env(SLOW_LIB_FILES) [list $netlist $sdc]] {
  if { ![file readable $file] } {
    fail "no file $file"
  }
}

# LOAD
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $netlist
if { ![link_design $::env(DESIGN_NAME)] } {
  fail "link of $::env(DESIGN_NAME)"
}

# READ
# Any warning fails, since an object that the file names and the netlist lacks is only warned of.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set text [sta::redirect_string_end]
puts -nonewline $text
if { $failed } {
  fail "[file tail $sdc]: $message"
}
set warnings [regexp -all -line -inline {^.*(?:Warning|Error).*$} $text]
if { [llength $warnings] } {
  fail "[file tail $sdc]: [llength $warnings] warnings or errors, the first: [lindex $warnings 0]"
}

# WRITTEN BACK
# Each kind of command as often in what this timer holds as in the file
proc file_text { file } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc command_counts { text } {
  set counts {}
  foreach { line command } [regexp -all -line -inline {^([a-z_]+)\s} $text] {
    dict incr counts $command
  }
  return $counts
}

close [file tempfile copy .sdc]
write_sdc -no_timestamp $copy
set held_text [file_text $copy]
file delete $copy
set given [command_counts [file_text $sdc]]
set held [command_counts $held_text]
foreach command [lsort -unique [concat [dict keys $given] [dict keys $held]]] {
  set before [expr { [dict exists $given $command] ? [dict get $given $command] : 0 }]
  set after [expr { [dict exists $held $command] ? [dict get $held $command] : 0 }]
  puts [format "handoff_check: %-22s %5d in the file, %5d held" $command $before $after]
  if { $before != $after } {
    fail "[file tail $sdc]: $command $before times in the file, $after held"
  }
}

# CONSTRAINED PORTS AND CLOCKS
set ports {}
foreach { line port } [regexp -all -line -inline {^set_(?:input|output)_delay .*\[get_ports \{([^\}]*)\}\]$} $held_text] {
  dict set ports $port 1
}
set clocks [lmap clock [all_clocks] { format "%s %.1f ns" [get_name $clock] [get_property $clock period] }]
if { ![dict size $ports] || ![llength $clocks] } {
  fail "[file tail $sdc]: [dict size $ports] ports with a delay and [llength $clocks] clocks"
}
puts "handoff_check: PASS [file tail $sdc]: [dict size $ports] of\
  [llength [concat [all_inputs] [all_outputs]]] ports with a delay, clocks [join $clocks {, }]"
