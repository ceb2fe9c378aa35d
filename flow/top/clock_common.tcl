# SHARED BY THE CLOCK SCRIPTS
source [file join [file dirname [info script]] lattice.tcl]

# The trunk and every buffer that evens out an arrival are the kit's largest buffer
set ::clock_trunk_cell sg13g2_buf_16

# The flow's first corner is the slow one, at which the trunk is balanced
proc clock_slow_scene { } {
  return [lindex $::env(CORNERS) 0]
}

# Rising-edge clock arrival at a pin, early and late, in ns; scene empty in a session of
# one corner
proc clock_arrival_range { pin scene } {
  set command [list report_arrival -digits 6 $pin]
  if { $scene ne "" } {
    lappend command -scene $scene
  }
  set text [with_output_to_variable report $command]
  if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late] } {
    utl::error FLW 61 "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Midway between early and late, so that the derates do not count as skew
proc clock_arrival { pin scene } {
  lassign [clock_arrival_range $pin $scene] early late
  return [expr { ($early + $late) / 2 }]
}

# Name of the net that an inserted buffer drives
proc clock_output_net { inst } {
  set odb_inst [[ord::get_db_block] findInst [get_name $inst]]
  foreach iterm [$odb_inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getNet] getName]
    }
  }
  utl::error FLW 62 "[get_name $inst] drives no net"
}

# One more trunk buffer ahead of a pin, at x and y, kept only if it lowers the cost
# that the command measures. Returns 1 if kept.
proc clock_delay_pin { pin x y name cost } {
  set before [{*}$cost]
  begin_trial
  set inst [insert_buffer -load_pins [list $pin] -buffer_cell $::clock_trunk_cell \
    -location [list $x $y] -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  if { [{*}$cost] >= $before } {
    end_trial -undo
    return 0
  }
  end_trial -keep
  lappend ::clock_delay_insts $inst
  return 1
}

# Clock tree delay inside a hardened block, from the min_clock_tree_path and
# max_clock_tree_path tables of its pin in a Liberty file, at the pin's input slew:
# {early late} in ns, or empty where the pin has no such tables
proc clock_internal_latency { liberty cell pin slew } {
  set stream [open $liberty]
  set text [read $stream]
  close $stream

  # Templates of the file by name
  set templates [dict create]
  foreach {match name index} [regexp -all -inline {lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split [string map {" " ""} $index] ,]
  }

  if { ![regexp -indices [clock_group_pattern cell $cell] $text cell_at] } {
    utl::error FLW 63 "$liberty has no cell $cell"
  }
  if { ![regexp -indices -start [lindex $cell_at 0] [clock_group_pattern pin $pin] $text pin_at] } {
    utl::error FLW 64 "$liberty: cell $cell has no pin $pin"
  }
  set start [lindex $pin_at 0]
  if { ![regexp -indices -start [expr { $start + 1 }] {\spin\s*\(} $text end_at] } {
    set end_at [list [string length $text]]
  }
  set group [string range $text $start [lindex $end_at 0]]
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if { ![regexp $pattern $group -> template values] } {
      return {}
    }
    set index [dict get $templates $template]
    set values [split [string map {" " ""} $values] ,]
    lappend found [clock_table_lookup $index $values $slew]
  }
  return $found
}

# Linear interpolation in a one-dimensional table, held at its ends
proc clock_table_lookup { index values x } {
  if { $x <= [lindex $index 0] } {
    return [lindex $values 0]
  }
  for { set i 1 } { $i < [llength $index] } { incr i } {
    if { $x <= [lindex $index $i] } {
      set x0 [lindex $index [expr { $i - 1 }]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr { $i - 1 }]]
      set y1 [lindex $values $i]
      return [expr { $y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0) }]
    }
  }
  return [lindex $values end]
}

# Liberty file of a corner that holds a cell
proc clock_liberty_of { cell corner } {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    if { [regexp [clock_group_pattern cell $cell] $text] } {
      return $liberty
    }
  }
  utl::error FLW 66 "no $corner Liberty file holds $cell"
}


# A Liberty group header such as cell ("name") or cell(name)
proc clock_group_pattern { group name } {
  return "\\m$group\\s*\\(\\s*\"?[regsub -all {\W} $name {\\&}]\"?\\s*\\)"
}

# The trunk's nets run along the south edge row on Metal5, with their short rises to
# buffer and site pins on Metal4
proc clock_trunk_layers { } {
  set trunk_nets {}
  foreach inst [get_cells -quiet {clk_core_root* clk_core_west_* clk_core_east_* clk_core_match* clk_core_delay*}] {
    lappend trunk_nets [get_nets [clock_output_net $inst]]
  }
  if { ![llength $trunk_nets] } {
    utl::error FLW 68 "no clock trunk nets found"
  }
  set_net_routing -layers Metal4-Metal5 $trunk_nets
  puts "Clock trunk: [llength $trunk_nets] nets on Metal4 and Metal5"
}
