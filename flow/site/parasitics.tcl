# SLOW CORNER ESTIMATES
# Sign-off times the slow corner on the maximum RC rules, about 11% over nominal. On the first
# routed site the detailed routes also carried 17% more wire capacitance than the global routes'
# estimate on nets over 20 fF, and sign-off missed setup by 0.65 ns where the flow met by 0.03 ns.
# The repairs' estimate at the slow corner is scaled to what sign-off reads: capacitance by
# 1.11 x 1.17 = 1.30, resistance by 1.11. The platform's own values are read from its file.
set capacitance_scale 1.30
set resistance_scale 1.11

# A session of one corner (the views of abstract.tcl) keeps the platform's values.
if { [sta::find_corner slow] eq "NULL" } {
  puts "Slow corner estimates: no corner named slow, values left as the platform sets them"
  return
}

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
set scaled 0
foreach line $rc_lines {
  if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
        -> layer resistance capacitance] } {
    set_layer_rc -layer $layer -corner slow -resistance [expr { $resistance * $resistance_scale }] \
      -capacitance [expr { $capacitance * $capacitance_scale }]
    incr scaled
  } elseif { [regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
        -> kind resistance capacitance] } {
    set_wire_rc $kind -corner slow -resistance [expr { $resistance * $resistance_scale }] \
      -capacitance [expr { $capacitance * $capacitance_scale }]
    incr scaled
  }
}
if { $scaled == 0 } {
  error "parasitics.tcl: no layer values in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "Slow corner estimates: $scaled layer and wire values scaled by $capacitance_scale (C) and $resistance_scale (R)"
