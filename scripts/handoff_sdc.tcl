# STANDALONE CONSTRAINTS OF ONE MODE
# Inputs by environment: HANDOFF_SDC (the project's SDC), HANDOFF_MODE (func or shift),
# HANDOFF_OUT (the file written); the flow gives RESULTS_DIR, CORNERS and the corners' Liberty.
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $::env(HANDOFF_SDC)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]

# LOAD
# Both corners are loaded, so that the port budgets' reference register is the one nearest the
# mean clock arrival at each of them.
read_db $::env(RESULTS_DIR)/6_final.odb
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# REASONS OF THE EXCEPTIONS
# The timer writes no comments. The SDC is sourced with its exception commands wrapped, so that
# each records the objects that it names and the comment above it in the file, which is written
# back above the same exception. Sourced this way, the SDC gives the timer the same constraints
# as read_sdc does.
set exceptions {set_case_analysis set_clock_groups set_disable_timing set_false_path set_max_delay
  set_min_delay set_multicycle_path}
set reasons {}
set channel [open $sdc]
set source_lines [split [read $channel] \n]
close $channel

proc object_names { words } {
  set names {}
  foreach word $words {
    foreach item $word {
      if { ![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] } continue
      if { $type eq "Clock" } {
        lappend names [get_name $item]
      } else {
        lappend names [get_full_name $item]
      }
    }
  }
  return [lsort -unique $names]
}

# The comment block nearest above a line, across the lines of an if block but not a blank line;
# section labels in capitals are left out.
proc comment_above { number } {
  set found {}
  for { set index [expr { $number - 2 }] } { $index >= 0 } { incr index -1 } {
    set text [string trim [lindex $::source_lines $index]]
    if { $text eq "" || ([llength $found] && ![string match #* $text]) } break
    if { [string match #* $text] && $text ne [string toupper $text] } {
      set found [linsert $found 0 $text]
    }
  }
  return $found
}

proc record_exception { command args } {
  set frame [info frame -1]
  set comment {}
  if { [dict exists $frame file] && [file normalize [dict get $frame file]] eq [file normalize $::sdc] } {
    set comment [comment_above [dict get $frame line]]
  }
  lappend ::reasons [list $command [object_names $args] $comment]
  uplevel 1 [list ::timer_$command {*}$args]
}

foreach command $exceptions {
  rename $command ::timer_$command
  interp alias {} $command {} record_exception $command
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc
foreach command $exceptions {
  interp alias {} $command {}
  rename ::timer_$command $command
}
close [file tempfile written .sdc]
write_sdc -no_timestamp $written

# COMMENTS BACK
# A written exception takes the reason of the sourced one with exactly its objects, or else of the
# one with the fewest objects that holds all of them.
proc reason_of { command names } {
  set best {}
  set best_count -1
  foreach entry $::reasons {
    lassign $entry kind objects comment
    if { $kind ne $command } continue
    set missing 0
    foreach name $names {
      if { [lsearch -exact -sorted $objects $name] < 0 } {
        set missing 1
        break
      }
    }
    if { $missing } continue
    if { $best_count < 0 || [llength $objects] < $best_count } {
      set best $comment
      set best_count [llength $objects]
    }
  }
  if { $best_count < 0 || ![llength $best] } {
    error "handoff_sdc: no reason found for $command on [lrange $names 0 2]"
  }
  return $best
}

set relative [string range [file normalize $sdc] [string length $root/] end]
set lines [list \
  "# [file rootname [file tail $relative]], mode $mode: constraints of the routed layout, written by" \
  "# scripts/handoff_sdc.tcl from $relative; do not edit. Port delays count from the clock pin" \
  "# of the register named by -reference_pin, the one nearest the mean clock arrival at the" \
  "# [join $::env(CORNERS) { and }] corners. The comment above each exception is copied from $relative."]
set pending {}
set channel [open $written]
foreach line [split [read $channel] \n] {
  append pending $line
  if { ![info complete $pending] || [string index $line end] eq "\\" } {
    append pending \n
    continue
  }
  set command [lindex [split [string trimleft $pending]] 0]
  if { $command in $exceptions } {
    set names {}
    foreach { match name } [regexp -all -inline {get_(?:cells|clocks|nets|pins|ports) \{([^\}]*)\}} $pending] {
      lappend names $name
    }
    lappend lines {*}[reason_of $command $names]
  }
  lappend lines $pending
  set pending {}
}
close $channel
set channel [open $out w]
puts -nonewline $channel [join $lines \n]
close $channel
file delete $written
puts "handoff_sdc: wrote $out, [llength $reasons] exceptions with their reasons"
